# TAP port budgets on TCK

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# TAP pins, 40% of the TCK period
set_input_delay {*}$outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 20.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]
