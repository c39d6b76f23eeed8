# Top ECO of release 1.2

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/eco_dft.tcl
source $::env(FLOW_DIR)/signoff_parasitics.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Clear the rows of fillers for the new cells, and hold the released cells and the spares where they are
remove_fillers
lock_released_cells
set before [net_signatures]

# Bring in the fan-in cones of the changed registers, then remove what drove only the replaced inputs
source $::env(ECO_EDITS)
sweep_dead_logic_by_name $eco_old_nets
set released [protect_locked_cells]
puts "eco: [llength $eco_cells] cells added, [llength $eco_registers] of them registers"

# Delay tdo ahead of its port buffer. In capture mode its hold counts from a clock pin inside a partition, and the
# partition's ECO made that insertion 35 ps longer.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: [$net getName] has no driver"
}
set port_buffer [net_driver [[$block findBTerm tdo] getNet]]
set port_input [[$port_buffer findITerm A] getNet]
unset_dont_touch [list [$port_buffer getName] [$port_input getName]]
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [$port_buffer getName]/A] \
  -buffer_name dft_tdo_hold -net_name dft_tdo_hold
set_dont_touch [list [$port_buffer getName] [$port_input getName]]
lappend eco_cells [net_driver [[$port_buffer findITerm A] getNet]]

# Place the new cells by their pins and legalize them alone
set eco_place_rounds 20
place_near_pins $eco_cells
detailed_placement
check_placement -verbose

# Clock the new registers from the nearest leaf of their tree
attach_within_fanout $eco_registers 8

# Route the changed nets globally and repair the ECO's logic on the global routes. The routed repair then times
# the late side with sign-off's capacitance, so no setup margin is added here.
set eco_setup_margin 0
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental
estimate_parasitics -global_routing
report_stage eco_placed
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set changed [unwire_changed_nets $before]
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_repaired
puts "eco: [llength $changed] nets to route again"

# Route in detail, repair on the extracted wires, and fill
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
repair_on_signoff_parasitics $::platform/rcx_patterns.rules {slow 1.12 fast 0.88} 4
unlock_cells $released
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/eco_antennas.rpt
detailed_route -check_only -output_drc $build_dir/eco_drc_final.rpt

# Describe the top's own chains with the new registers in them
describe_first_chains scan_in scan_out $scan_chains $build_dir/scan_chains.txt

save_stage eco
