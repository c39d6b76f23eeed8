# Top sign-off of the release 1.2 ECO

include = ["signoff/belukha_fce.limits.toml", "signoff/belukha_fce.common.toml", "signoff/decks/$decks.toml",
           "signoff/decks/density_$density.toml", "signoff/belukha_fce_dft.frozen.toml"]
design = "build/eco_dft/source/design.dft.json"

# The DRC rule set, and the density rules with -D density=on
[vars]
decks = "release_rules"
density = "off"

[files]
synth = "build/belukha_fce_dft/synth.v"
def = "build/belukha_fce_dft/final.def"
gds = "build/belukha_fce_dft/belukha_fce.gds"

# The views of the partition after this ECO
[[macro]]
name = "port_partition"
lef = "build/port_partition_dft/port_partition.lef"
gds = "build/port_partition_dft/port_partition.gds"
lib = { slow = "build/port_partition_dft/port_partition_slow.lib", typical = "build/port_partition_dft/port_partition_typ.lib", fast = "build/port_partition_dft/port_partition_fast.lib" }

# The signed-off 1.1 layout, which this ECO edits in place; the cells that it removes are listed in the included
# file, which scripts/frozen_except.py writes from both layouts
[frozen]
start = "build/belukha_fce_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the test-mode ECO of release 1.2 adds eight shadow registers at each of the top's four SRAMs with the cones that fold the SRAM's inputs into them and the read-data selects behind it, with their repair buffers, in free rows; it removes the released gates that drove only the replaced read-data register inputs; the 32 new registers join the clock tree's leaf nets, and the eight spare flops, whose clock pins are tied low, count as changes of the clock tree as in release 1.1; released cells and spares keep their places, and pins, pin order and outline stay those of release 1.0"

# ECO size, derived in doc/flow.rst from the synthesized cones
[[goal]]
figure = "cells_added"
max = 535

[[goal]]
figure = "cells_removed"
max = 167

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1486
