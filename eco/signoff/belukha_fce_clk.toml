# Top clock-balance ECO sign-off

include = ["signoff/belukha_fce.limits.toml", "signoff/belukha_fce.common.toml", "signoff/decks/$decks.toml",
           "signoff/decks/density_$density.toml"]
design = "build/eco/source/design.eco.json"

# The DRC rule set, and the density rules with -D density=on
[vars]
decks = "release_rules"
density = "off"

[files]
synth = "build/belukha_fce_eco/synth.v"
def = "build/belukha_fce_clk/final.def"
gds = "build/belukha_fce_clk/belukha_fce.gds"

# The partition's views after its ECO, which the clock ECO keeps
[[macro]]
name = "port_partition"
lef = "build/port_partition_eco/port_partition.lef"
gds = "build/port_partition_eco/port_partition.gds"
lib = { slow = "build/port_partition_eco/port_partition_slow.lib", typical = "build/port_partition_eco/port_partition_typ.lib", fast = "build/port_partition_eco/port_partition_fast.lib" }

# The signed-off 1.1 top, to which the ECO adds one delay cell ahead of the root buffer of the top's own clock tree
[frozen]
start = "build/belukha_fce_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["top_clock_delay*", "clkbuf_0__00649_"]
reason = "the clock ECO inserts one buffer (top_clock_delay) between the top's clock mux and the root buffer of the top's own tree, so that the top's flops are clocked within the partitions' spread; the root buffer clkbuf_0__00649_ keeps its place and now takes its input from the new buffer, and every other cell, pin and net keeps its 1.1 place, connection and wiring"

# ECO size: one cell, and the two nets at its pins
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
