# Hand-off SDC with a stale reference pin

current_design port_partition
create_clock -name clk -period 8.3300 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]

# No register of the partition has this name, so the check must refuse it
set_input_delay 4.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_parser.stale_word[0]$_DFF_PN0_/CLK}] [get_ports {rx_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_parser.stale_word[0]$_DFF_PN0_/CLK}] [get_ports {rx_valid}]
