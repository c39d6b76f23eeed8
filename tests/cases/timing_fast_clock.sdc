# Top clocks with the core clock at twice its rate

create_clock -name clk -period 4.0 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
create_clock -name test_clk -period 5.0 -waveform {0.0 2.5} [get_ports test_clk]
