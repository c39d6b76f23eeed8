# Functional mode

# Hold the test controls, and with them the clock muxes, at their func values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
