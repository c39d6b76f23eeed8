# Top clocks in functional, capture and BIST modes

create_clock -name clk -period 8.33 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]

# The test clock is stopped outside shift, but the phase ring on it still needs a clock to be timed.
create_clock -name test_clk -period 5.0 -waveform {0.0 2.5} [get_ports test_clk]
