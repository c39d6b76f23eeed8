# Top clocks in shift mode

create_clock -name test_clk -period 5.0 -waveform {0.0 2.5} [get_ports test_clk]

# Each phase gate passes one test_clk pulse in four: phase N rises at 5N ns and falls 2.5 ns later.
create_generated_clock -name shift_phase0 -source [get_ports test_clk] -master_clock test_clk -edges {1 2 9} \
  [get_pins u_clock_control.u_gate_phase0.u_cell/GCLK]
create_generated_clock -name shift_phase1 -source [get_ports test_clk] -master_clock test_clk -edges {3 4 11} \
  [get_pins u_clock_control.u_gate_phase1.u_cell/GCLK]
create_generated_clock -name shift_phase2 -source [get_ports test_clk] -master_clock test_clk -edges {5 6 13} \
  [get_pins u_clock_control.u_gate_phase2.u_cell/GCLK]
create_generated_clock -name shift_phase3 -source [get_ports test_clk] -master_clock test_clk -edges {7 8 15} \
  [get_pins u_clock_control.u_gate_phase3.u_cell/GCLK]

# TCK runs in every mode, though in shift its mux passes the top clock instead.
create_clock -name tck -period 50.0 [get_ports tck]

# Cut the functional paths from the top's phase-0 registers into the partitions on phases 1 to 3 (allows, admission
# replies, register bus, BIST steps). No scan chain leaves its phase, and in shift scan_enable puts every flop on its
# scan input and opens every clock gate through its test enable, so these paths carry nothing.
set_false_path -from [get_clocks shift_phase0] -to [get_clocks {shift_phase1 shift_phase2 shift_phase3}]

# Cut the way back for the same reason: requests, queue words, admission requests, register replies and fail flags
# from the partitions on phases 1 to 3 into the top's phase-0 registers.
set_false_path -from [get_clocks {shift_phase1 shift_phase2 shift_phase3}] -to [get_clocks shift_phase0]
