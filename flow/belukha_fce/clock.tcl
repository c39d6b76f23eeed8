# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design
set_routing_layers -signal $signal_layers -clock $signal_layers

# Build the tree: the kit's fanout limit of 8 binds the leaves too. The tree takes each partition's own latency from
# its timing view. Its skew bound is tighter than in the partition, because the derates on the 2.3 ns of latency
# spread the registers by another 0.2 ns against the 0.6 ns target.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none -max_skew $clock_skew_bound
set_propagated_clock [all_clocks]

# Delay each partition's clock pin by a buffer. The tree balances the pin against the latest register inside the
# partition, which leaves the partition's earliest registers 0.2 ns ahead of the top's earliest ones.
foreach name $partitions {
  insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $name/clk] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
}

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
