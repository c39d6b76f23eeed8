# Partition port budgets on the core clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# receive words, one cycle from the PCS pins through the top
set_input_delay {*}$outside -max 4.8 [get_ports {rx_data* rx_ctrl* rx_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_data* rx_ctrl* rx_valid}]

# allow from a top register, into the pop logic
set_input_delay {*}$outside -max 2.5 [get_ports egress_allow*]
set_input_delay {*}$outside -min 0.0 [get_ports egress_allow*]

# admission replies from the LUN mask output register through its 64:1 mux
set_input_delay {*}$outside -max 4.2 [get_ports admit_reply_*]
set_input_delay {*}$outside -min 0.0 [get_ports admit_reply_*]

# admission requests into the top arbiter
set_output_delay {*}$outside -max 4.2 [get_ports {admit_login_* admit_lun*}]
set_output_delay {*}$outside -min 0.0 [get_ports {admit_login_* admit_lun*}]

# register bus, BIST steps and test controls, from and to top registers
set_input_delay {*}$outside -max 3.35 [get_ports {reg_valid reg_write reg_address* reg_write_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_valid reg_write reg_address* reg_write_data*}]
set_input_delay {*}$outside -max 3.35 [get_ports {bist_enable bist_write bist_read bist_address* bist_data bist_compare bist_expect bist_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_enable bist_write bist_read bist_address* bist_data bist_compare bist_expect bist_clear}]
set_input_delay {*}$outside -max 3.35 [get_ports {test_mode scan_enable scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_enable scan_in*}]

# reset, from the top's synchronizer register
set_input_delay {*}$outside -max 3.35 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# steering queues, register bus replies, fail flags and scan outputs
set_output_delay {*}$outside -max 3.35 [get_ports {egress_request* egress_valid egress_data* reg_done reg_read_data* bist_fail* scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {egress_request* egress_valid egress_data* reg_done reg_read_data* bist_fail* scan_out*}]
