# Scan capture mode

# Hold the test controls, and with them the clock muxes, at their capture values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Hold rst_n released. In test modes it skips its synchronizer and reaches every flop straight from the pin, and the
# tester moves it only with the clocks stopped and at least one core period before the next clk pulse, as it moves
# test_mode and scan_enable. Func and bist keep rst_n free and bounded by reset.sdc.
set_case_analysis 1 [get_ports rst_n]
