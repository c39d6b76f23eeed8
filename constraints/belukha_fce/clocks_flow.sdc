# Top clocks for the layout flow

create_clock -name clk -period 8.33 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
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

# The clock muxes stay free in the flow, so clk and the phases share every register behind them. They never run
# together, so they are physically exclusive.
set_clock_groups -physically_exclusive -group {clk tck} -group {test_clk shift_phase0 shift_phase1 shift_phase2 shift_phase3}

# The free TAP mux also hands TCK and the core clock to the same TAP registers, which would make every TAP path a
# crossing. The flow leaves the two apart, and the functional modes bound the real crossings by crossings.sdc.
set_clock_groups -asynchronous -group clk -group tck

# Between the phases there are only functional paths, which no shift captures, as scan_enable holds every flop
# on its scan input then. The flow leaves them out, so repair spends nothing on them.
set_clock_groups -logically_exclusive -group shift_phase0 -group shift_phase1 -group shift_phase2 -group shift_phase3
