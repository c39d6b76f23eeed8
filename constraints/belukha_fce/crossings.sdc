# TCK and core clock crossings

# TCK and the core clock are asynchronous, and every crossing between them goes through a synchronizer or a
# handshake held stable by one. Bound each crossing to one core period and leave hold out.
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
