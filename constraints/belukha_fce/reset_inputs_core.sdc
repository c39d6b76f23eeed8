# Reset pin on the core clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The set_max_delay in reset.sdc bounds rst_n from the pin on, so its delay outside counts as zero.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
