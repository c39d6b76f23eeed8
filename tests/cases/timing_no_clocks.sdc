# Functional mode without clocks

# Hold the test controls at their func values and declare no clock, so that no path is timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
