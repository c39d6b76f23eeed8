# Top port budgets on the shift phases

source /opt/signoff/sdc.tcl

# scan pins on the phase of their chain: the top's chains 0 to 7 and u_port0's 8 to 15 on phase 0, and u_portN's
# 8N+8 to 8N+15 on phase N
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
set other_inputs [get_ports {queue*_ready config_data* config_valid test_mode scan_enable tms tdi}]
set_input_delay {*}$outside -max 8.0 $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set other_outputs [get_ports {queue*_data* queue*_valid config_ready tdo}]
set_output_delay {*}$outside -max 8.0 $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs

# phase marker, launched by the shift-phase ring on test_clk, at 40% of the test_clk period
set ring [at_mean_arrival test_clk]
set_output_delay {*}$ring -max 2.0 [get_ports scan_phase]
set_output_delay {*}$ring -min 0.0 [get_ports scan_phase]

# The set_max_delay in reset.sdc bounds trst_n from the pin on, so its delay outside counts as zero. rst_n, held by
# case analysis in shift, gets the same delay.
set_input_delay {*}$outside 0.0 [get_ports {rst_n trst_n}]

# The receive buses carry no data in shift, where every partition flop takes its scan input, so they are bounded
# like asynchronous inputs. Timed on their phase, the hold check counted the whole phase tree against an ideal
# edge, because no register of phases 1 to 3 stands at this level to give the mean arrival.
set receive [get_ports {rx*_data* rx*_ctrl* rx*_valid}]
set_max_delay 8.33 -ignore_clock_latency -from $receive
set_false_path -hold -from $receive
