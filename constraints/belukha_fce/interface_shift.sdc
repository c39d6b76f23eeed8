# Top port budgets on the shift phases

source /opt/signoff/sdc.tcl

# scan pins on the phase of their chain: chains 0 to 15 on phase 0 (the top and u_port0), then 8 chains a phase
for {set phase 0} {$phase < 4} {incr phase} {
  set outside [at_mean_arrival shift_phase$phase]
  set first [expr {$phase == 0 ? 0 : 8 * $phase + 8}]
  set last [expr {8 * $phase + 15}]
  set scan_inputs {}
  set scan_outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_inputs "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
  }
  set_input_delay {*}$outside -max 8.0 [get_ports $scan_inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
  set_output_delay {*}$outside -max 8.0 [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
}

# every other port on phase 0, which clocks the top's own registers, at 40% of the phase period
set outside [at_mean_arrival shift_phase0]
set other_inputs [get_ports {rx*_data* rx*_ctrl* rx*_valid queue*_ready config_data* config_valid test_mode scan_enable tms tdi}]
set_input_delay {*}$outside -max 8.0 $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set other_outputs [get_ports {queue*_data* queue*_valid config_ready tdo}]
set_output_delay {*}$outside -max 8.0 $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs

# The set_max_delay in reset.sdc bounds the resets from their pins on, so their delay outside counts as zero.
set_input_delay {*}$outside 0.0 [get_ports {rst_n trst_n}]
