# Scan shift mode

# Hold the test controls at their shift values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
