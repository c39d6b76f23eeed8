# Top clock-balance ECO

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Clear the rows of fillers, and hold the released cells where they are
remove_fillers
set released [lmap inst [$block getInsts] { expr {[$inst isFixed] ? [continue] : $inst} }]
lock_released_cells
set before [net_signatures]
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental

# Find the root buffer of the top's own tree: the one load of the top's clock mux. Every top flop, the top's SRAMs
# and the TAP's clock mux lie below it, and no partition does.
set top_clock_mux u_clock_control.u_mux_top.u_cell
set mux [$block findInst $top_clock_mux]
if {$mux eq "NULL"} { error "eco_clock: no clock mux $top_clock_mux" }
set root_net [[$mux findITerm X] getNet]
set loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 1} { error "eco_clock: [$root_net getName] has [llength $loads] loads, the root buffer alone expected" }
set root [[lindex $loads 0] getInst]
if {![string match sg13g2_buf* [[$root getMaster] getName]]} { error "eco_clock: [$root getName] is no buffer" }
puts "eco_clock: root buffer [$root getName] on [$root_net getName]"

# Delay the whole top tree by one cell ahead of its root buffer, placed next to it. The cell is sized in
# doc/flow.rst from the insertion delays of both levels.
set top_clock_delay_cell sg13g2_buf_1
insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins [$root getName]/A] \
  -buffer_name top_clock_delay -net_name top_clock_delay
set added [lmap inst [$block getInsts] { expr {[string match top_clock_delay* [$inst getName]] ? $inst : [continue]} }]
if {[llength $added] != 1} { error "eco_clock: [llength $added] delay cells inserted, 1 expected" }
set delay [lindex $added 0]
lassign [$root getLocation] root_x root_y
$delay setLocation $root_x $root_y
$delay setPlacementStatus PLACED
detailed_placement
lassign [$delay getLocation] x y
puts [format "eco_clock: %s (%s) at (%.2f, %.2f), %.1f um from %s" [$delay getName] [[$delay getMaster] getName] \
  [to_um $x] [to_um $y] [to_um [expr {abs($x - $root_x) + abs($y - $root_y)}]] [$root getName]]
check_placement -verbose

# Route the changed nets again
set changed [unwire_changed_nets $before]
global_route -end_incremental
puts "eco_clock: [llength $changed] nets to route again: [lsort $changed]"
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

# Fill, and check what was routed
foreach inst $released { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/eco_antennas.rpt
detailed_route -check_only -output_drc $build_dir/eco_drc_final.rpt

save_stage eco
