# Port partition clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_partition/setup.tcl
load_design
set_routing_layers -signal $signal_layers -clock $signal_layers

# Build the tree: the kit's fanout limit of 8 binds the leaves too, and the skew bound keeps the tree from spending
# skew on timing beyond the 0.6 ns target
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none -max_skew $clock_skew_bound
set_propagated_clock [all_clocks]

# Time the ports against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_stage clock
report_checks -path_delay max -sort_by_slack -group_path_count 5 -corner slow > $build_dir/clock_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -corner fast > $build_dir/clock_hold.rpt

write_verilog $build_dir/clock.v
save_stage clock
