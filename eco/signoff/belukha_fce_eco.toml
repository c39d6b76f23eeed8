# Top ECO sign-off

include = ["signoff/belukha_fce.limits.toml", "signoff/belukha_fce.common.toml", "signoff/decks/$decks.toml",
           "signoff/decks/density_$density.toml"]
design = "build/eco/source/design.eco.json"

# The DRC rule set, and the density rules with -D density=on
[vars]
decks = "release_rules"
density = "off"

[files]
synth = "build/belukha_fce_eco/synth.v"
def = "build/belukha_fce_eco/final.def"
gds = "build/belukha_fce_eco/belukha_fce.gds"

# The views of the partition after its ECO
[[macro]]
name = "port_partition"
lef = "build/port_partition_eco/port_partition.lef"
gds = "build/port_partition_eco/port_partition.gds"
lib = { slow = "build/port_partition_eco/port_partition_slow.lib", typical = "build/port_partition_eco/port_partition_typ.lib", fast = "build/port_partition_eco/port_partition_fast.lib" }

# The signed-off 1.0 layout, which the ECO edits in place
[frozen]
start = "build/belukha_fce/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the top's RTL is unchanged; its ECO adds spare cells and the repair that the partitions' new views ask for in free rows, and the eight spare flops, whose clock pins are tied low, count as changes of the clock tree; released cells keep their places, and pins, pin order and outline stay those of release 1.0"

# ECO size, derived in doc/flow.rst from the spare set and the repair allowance
[[goal]]
figure = "cells_added"
max = 192

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 256
