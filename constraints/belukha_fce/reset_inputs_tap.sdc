# Reset pin on TCK

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# The set_max_delay in reset.sdc bounds trst_n from the pin on, so its delay outside counts as zero.
set_input_delay {*}$outside 0.0 [get_ports trst_n]
