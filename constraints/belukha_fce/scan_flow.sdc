# Scan pins in the layout flow

source /opt/signoff/sdc.tcl

# Time the scan pins on their shift phases, as in shift mode. On the core clock, the falling-edge tdo flop at the
# end of a chain would get half a period to its scan output.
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
