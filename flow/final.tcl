# Final database, netlist and parasitics

source $::env(FLOW_DIR)/common.tcl
load_design
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Save the layout before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Extract the routed wires and time them at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 5 -corner slow > $build_dir/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -corner fast > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
