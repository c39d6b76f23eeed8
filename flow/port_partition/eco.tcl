# Port partition ECO

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/port_partition/setup.tcl
load_design
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Clear the rows of fillers for the new cells, and hold the released cells where they are
remove_fillers
lock_released_cells
set before [net_signatures]

# Bring in the fan-in cones of the changed registers, then remove what drove only the replaced inputs
source $::env(ECO_EDITS)
sweep_dead_logic $eco_old_nets
set released [protect_locked_cells]
puts "eco: [llength $eco_cells] cells added, [llength $eco_registers] of them registers"

# Spread clusters of spare cells over the standard-cell area: three columns between the exchange SRAMs, four rows
# over the core height. Each cluster holds what a metal fix of a few gates needs.
set spare_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie sg13g2_tielo
set spare_columns 3
set spare_rows 4
set way0 [$block findInst u_exchange.u_way0.u_macro]
set way1 [$block findInst u_exchange.u_way1.u_macro]
set column_west [expr {[to_um [[$way0 getBBox] xMax]] + $halo_pin_side}]
set column_east [expr {[to_um [[$way1 getBBox] xMin]] - $halo_pin_side}]
set core [$block getCoreArea]
set core_south [to_um [$core yMin]]
set core_height [expr {[to_um [$core yMax]] - $core_south}]
set spares {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$column_west + ($column + 0.5) * ($column_east - $column_west) / $spare_columns}]
    set y [expr {$core_south + ($row + 0.5) * $core_height / $spare_rows}]
    lappend spares {*}[add_spare_cluster "r${row}c$column" $x $y $spare_masters $spare_tie]
  }
}
puts "eco: [llength $spares] spare and tie cells in [expr {$spare_rows * $spare_columns}] clusters"

# Place the new cells by their pins and legalize them alone
set eco_place_rounds 20
place_near_pins $eco_cells
detailed_placement
foreach inst $spares { $inst setDoNotTouch 1 }
check_placement -verbose

# Clock the new registers from the nearest leaf of their tree
attach_to_nearest_leaf $eco_registers 8

# Route the changed nets globally and repair the ECO's logic on the global routes. Sign-off's slow corner takes
# 1.12 times the extracted capacitance, which put a cone path with long wires 0.58 ns below this flow's figure, so
# the ECO's paths are repaired to a margin that covers it.
set eco_setup_margin 0.6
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
if {[info exists ::env(PNR_ECO_REPAIR_HOOK)]} { source $::env(PNR_ECO_REPAIR_HOOK) }
unlock_cells $released
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/eco_antennas.rpt
detailed_route -check_only -output_drc $build_dir/eco_drc_final.rpt

# Describe the chains with the new registers in them
describe_scan_chains scan_in scan_out $build_dir/scan_chains.txt

save_stage eco
