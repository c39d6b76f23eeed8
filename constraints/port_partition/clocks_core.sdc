# Partition core clock

create_clock -name clk -period 8.33 [get_ports clk]
