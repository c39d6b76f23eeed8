# Scan inputs outside shift

# Scan inputs carry data only in shift. In the other modes scan_enable is low and every scan multiplexer in the
# partitions takes its functional input, which the partitions' timing views cannot show, because they keep the
# scan arcs for shift. The cut names the core clock, so that the layout flow, which reads this file too, still
# repairs hold on the same paths on their shift phases, and it goes through the partitions' scan pins, so that
# it also holds in flat timing, where the path ends at a scan flop inside the partition.
set_false_path -from [get_clocks clk] -through [get_pins u_port*/scan_in*]
