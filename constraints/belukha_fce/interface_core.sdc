# Top port budgets on the core clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PCS receive
set_input_delay {*}$outside -max 3.3 [get_ports {rx*_data* rx*_ctrl* rx*_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx*_data* rx*_ctrl* rx*_valid}]

# back-end queues
set_input_delay {*}$outside -max 4.2 [get_ports queue*_ready]
set_input_delay {*}$outside -min 0.0 [get_ports queue*_ready]
set_output_delay {*}$outside -max 4.2 [get_ports {queue*_data* queue*_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {queue*_data* queue*_valid}]

# configuration stream
set_input_delay {*}$outside -max 3.75 [get_ports {config_data* config_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {config_data* config_valid}]
set_output_delay {*}$outside -max 3.75 [get_ports config_ready]
set_output_delay {*}$outside -min 0.0 [get_ports config_ready]

# test controls and scan pins, 40% of the period
set_input_delay {*}$outside -max 3.35 [get_ports {test_mode scan_enable scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_enable scan_in*}]
set_output_delay {*}$outside -max 3.35 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# phase marker, launched by the shift-phase ring on test_clk, at 40% of the test_clk period
set ring [at_mean_arrival test_clk]
set_output_delay {*}$ring -max 2.0 [get_ports scan_phase]
set_output_delay {*}$ring -min 0.0 [get_ports scan_phase]
