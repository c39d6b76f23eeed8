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

# Delay the top's own tree by one cell ahead of its root buffer, the one load of the top's clock mux. Every top flop,
# the top's SRAMs and the TAP's clock mux lie below that root and no partition does, so the top's flops are clocked
# within the partitions' spread. The cell is sized in doc/flow.rst from the insertion delays of both levels.
set block [ord::get_db_block]
set mux [$block findInst $top_clock_mux]
if {$mux eq "NULL"} { error "clock: no clock mux $top_clock_mux" }
set root_net [[$mux findITerm X] getNet]
set loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 1} { error "clock: [$root_net getName] has [llength $loads] loads, the root buffer alone expected" }
set root [[lindex $loads 0] getInst]
if {![string match sg13g2_buf* [[$root getMaster] getName]]} { error "clock: [$root getName] is no buffer" }
insert_buffer -buffer_cell $top_clock_delay_cell -load_pins [get_pins [$root getName]/A] \
  -buffer_name top_clock_delay -net_name top_clock_delay
set added [lmap inst [$block getInsts] { expr {[string match top_clock_delay* [$inst getName]] ? $inst : [continue]} }]
if {[llength $added] != 1} { error "clock: [llength $added] top delay cells inserted, 1 expected" }
[lindex $added 0] setLocation {*}[$root getLocation]
puts "clock: [[lindex $added 0] getName] ahead of root buffer [$root getName] on [$root_net getName]"

# In shift, phase 0 clocks the top's flops and port 0's. The top's delay cell sets the top's flops within all four
# partitions' spread, late against port 0, the partition clocked earliest, so port 0's phase input gets a delay
# cell of its own, which moves its shift clock alone.
set phase_mux [$block findInst $port0_phase_mux]
if {$phase_mux eq "NULL"} { error "clock: no clock mux $port0_phase_mux" }
insert_buffer -buffer_cell $port0_phase_delay_cell -load_pins [get_pins $port0_phase_mux/A1] \
  -buffer_name port0_phase_delay -net_name port0_phase_delay
set added [lmap inst [$block getInsts] { expr {[string match port0_phase_delay* [$inst getName]] ? $inst : [continue]} }]
if {[llength $added] != 1} { error "clock: [llength $added] port 0 phase delay cells inserted, 1 expected" }
[lindex $added 0] setLocation {*}[$phase_mux getLocation]
puts "clock: [[lindex $added 0] getName] ahead of $port0_phase_mux/A1"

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
