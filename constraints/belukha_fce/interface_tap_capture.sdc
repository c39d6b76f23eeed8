# TAP port budgets on the core clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In test modes the TAP registers run on the top clock, so their pins are timed on it, at 40% of the period.
set_input_delay {*}$outside -max 3.35 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 3.35 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# The set_max_delay in reset.sdc bounds trst_n from the pin on, so its delay outside counts as zero.
set_input_delay {*}$outside 0.0 [get_ports trst_n]
