# Top resets

# rst_n and trst_n are asynchronous: each is asserted at once and released through its reset synchronizer, and in
# test modes drives the registers straight. Bound their spread to one core period and leave hold out.
set_max_delay 8.33 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
