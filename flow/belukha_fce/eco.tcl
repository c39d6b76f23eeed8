# Top ECO

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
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
set released [protect_locked_cells]

# Put a cluster of spare cells in the south band and in the north band above each partition, where the top's
# logic lies. Each cluster holds what a metal fix of a few gates needs.
set spare_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie sg13g2_tielo
set north_srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in [list $login_sram $lun_sram] ? $inst : [continue]}
}]
set north_band_top [tcl::mathfunc::min {*}[lmap inst $north_srams { to_um [[$inst getBBox] yMin] }]]
set core_south [to_um [[$block getCoreArea] yMin]]
set spares {}
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
  set south_y [expr {($core_south + [to_um [$box yMin]]) / 2.0}]
  set north_y [expr {([to_um [$box yMax]] + $north_band_top) / 2.0}]
  lappend spares {*}[add_spare_cluster "south_$name" $x $south_y $spare_masters $spare_tie]
  lappend spares {*}[add_spare_cluster "north_$name" $x $north_y $spare_masters $spare_tie]
}
puts "eco: [llength $spares] spare and tie cells in [expr {2 * [llength $partitions]}] clusters"
detailed_placement
foreach inst $spares { $inst setDoNotTouch 1 }
check_placement -verbose

# Time against the partitions' new views and repair on the global routes, released cells held, with the margin
# that the partition's ECO takes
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

save_stage eco
