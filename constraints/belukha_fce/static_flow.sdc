# Static test controls in the layout flow

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# test_mode and scan_enable change only while the clocks are stopped, and every sign-off mode holds them by case
# analysis. The flow, which leaves them free, times them from the clock edge so that their paths stay short
# without repair spending anything on a budget that never applies.
set_input_delay {*}$outside 0.0 [get_ports {test_mode scan_enable}]
