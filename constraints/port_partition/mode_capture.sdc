# Scan capture mode

# Hold the test controls at their capture values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
