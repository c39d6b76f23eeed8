# Port partition routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_partition/setup.tcl
load_design
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# Route globally and judge congestion and timing before going on
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global
report_checks -path_delay max -sort_by_slack -group_path_count 5 -corner slow > $build_dir/global_setup.rpt

# Repair what the global routes break, then route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repaired

# Cure antenna ratios with diodes while the routes are still global
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/global_antennas.rpt

# Route in detail, then repair on the extracted wires with the router's own step, where the tools give one
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
if {[info exists ::env(PNR_ROUTED_REPAIR_HOOK)]} { source $::env(PNR_ROUTED_REPAIR_HOOK) }

# Fill the rows with plain fillers, because decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/route_antennas.rpt
detailed_route -check_only -output_drc $build_dir/route_drc_final.rpt

save_stage route
