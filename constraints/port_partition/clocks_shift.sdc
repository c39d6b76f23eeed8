# Partition shift clock

# The clock port carries this partition's shift phase, a 2.5 ns pulse every 20 ns.
create_clock -name clk -period 20.0 -waveform {0.0 2.5} [get_ports clk]
