# Port partition sign-off with fill

include = ["signoff/port_partition.limits.toml", "signoff/port_partition.common.toml", "signoff/decks/density_on.toml"]
design = "designs/port_partition.json"

[files]
synth = "build/port_partition/synth.v"
def = "build/port_partition_fill/final.def"
gds = "build/port_partition_fill/port_partition.gds"

# The routed layout, to which the fill stage adds only fill. The fill counts as one net named "fill" in the
# wire comparison, and every other wire must stay as it was on every layer.
[frozen]
start = "build/port_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
except = ["fill"]
reason = "the fill stage adds metal fill on Metal1 to TopMetal1 in the routed database and base-layer fill in the GDS, and changes no cell, pin or wire of the routed layout"

# No cell or signal wire may change; the one net rerouted is the fill
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1
