# Scan pins in the layout flow

source /opt/signoff/sdc.tcl

# Time the scan pins on their shift phases as well, as in shift mode. The core clock's budgets from
# interface_core.sdc stay, because sign-off holds the scan pins to them in the other modes.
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
  set_input_delay {*}$outside -max 8.0 -add_delay [get_ports $scan_inputs]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports $scan_inputs]
  set_output_delay {*}$outside -max 8.0 -add_delay [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0.0 -add_delay [get_ports $scan_outputs]
}
