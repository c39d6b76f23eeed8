# Top sign-off with fill

include = ["signoff/belukha_fce.limits.toml", "signoff/belukha_fce.common.toml", "signoff/decks/$decks.toml"]
design = "$design_file"

# The DRC rule set, and the testbench's design.json
[vars]
design_file = "design.json"
decks = "release_rules"

[files]
synth = "build/belukha_fce/synth.v"
def = "build/belukha_fce_fill/final.def"
gds = "build/belukha_fce_fill/belukha_fce.gds"

# The kit's density rules, on the filled layout with the filled partitions
[decks]
density = true

# The partition's views with fill
[[macro]]
name = "port_partition"
lef = "build/port_partition_fill/port_partition.lef"
gds = "build/port_partition_fill/port_partition.gds"
lib = { slow = "build/port_partition_fill/port_partition_slow.lib", typical = "build/port_partition_fill/port_partition_typ.lib", fast = "build/port_partition_fill/port_partition_fast.lib" }

# The routed layout, to which the fill stage adds only fill. The fill counts as one net named "fill" in the
# wire comparison, and every other wire must stay as it was on every layer.
[frozen]
start = "build/belukha_fce/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
except = ["fill"]
reason = "the fill stage adds metal fill on Metal1 to TopMetal1 in the routed database, off the partitions, and base-layer fill in the GDS, off every cell and partition, and changes no cell, pin or wire of the routed layout"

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
