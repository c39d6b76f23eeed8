# Port partition placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/port_partition/setup.tcl
load_design

set_routing_layers -signal $signal_layers -clock $signal_layers

# Place once to learn where the flops lie
global_placement -density $place_density -skip_io

# Stitch the chains by location and place again with them
set scan_chain_numbers [lsort -integer [lmap index [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 0 $scan_chains-1] { set index }]]
stitch_scan_chains $scan_chains scan_enable scan_in scan_out $build_dir/scan_chains.txt
global_placement -density $place_density -skip_io -timing_driven -incremental

# Put a buffer on every port, because sign-off wants one between each port and the logic
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# Report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 5 > $build_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt

write_verilog $build_dir/gate.v
save_stage place
