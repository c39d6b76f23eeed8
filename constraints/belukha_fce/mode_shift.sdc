# Scan shift mode

# Hold the test controls, and with them the clock muxes, at their shift values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# Hold rst_n released, as the tester does while the chains shift, because a reset would clear them. In test modes
# it skips its synchronizer and drives every flop's reset straight from the pin.
set_case_analysis 1 [get_ports rst_n]
