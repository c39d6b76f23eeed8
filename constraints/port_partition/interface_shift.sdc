# Partition port budgets on the shift phase

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan pins, 8 ns outside the top and 1.5 ns across it
set_input_delay {*}$outside -max 9.5 [get_ports {scan_in* scan_enable}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_enable}]
set_output_delay {*}$outside -max 9.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# other ports come from and go to top registers on phase 0, taken at 40% of the phase period
set_input_delay {*}$outside -max 8.0 [get_ports {rst_n test_mode rx_* egress_allow* admit_reply_* reg_valid reg_write reg_address* reg_write_data* bist_enable bist_write bist_read bist_address* bist_data bist_compare bist_expect bist_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode rx_* egress_allow* admit_reply_* reg_valid reg_write reg_address* reg_write_data* bist_enable bist_write bist_read bist_address* bist_data bist_compare bist_expect bist_clear}]
set_output_delay {*}$outside -max 8.0 [get_ports {egress_request* egress_valid egress_data* admit_login_* admit_lun* reg_done reg_read_data* bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {egress_request* egress_valid egress_data* admit_login_* admit_lun* reg_done reg_read_data* bist_fail*}]
