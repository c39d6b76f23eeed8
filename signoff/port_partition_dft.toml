# Port partition sign-off of the release 1.2 ECO

include = ["signoff/port_partition.limits.toml", "signoff/port_partition.common.toml",
           "signoff/decks/density_$density.toml", "signoff/port_partition_dft.frozen.toml"]
design = "build/eco_dft/source/designs/port_partition.dft.json"

# The density rules run with -D density=on
[vars]
density = "off"

[files]
synth = "build/port_partition_dft/synth.v"
def = "build/port_partition_dft/final.def"
gds = "build/port_partition_dft/port_partition.gds"

# The signed-off 1.1 layout, which this ECO edits in place; the cells that it removes are listed in the included
# file, which scripts/frozen_except.py writes from both layouts
[frozen]
start = "build/port_partition_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the test-mode ECO of release 1.2 adds eight shadow registers at each SRAM with the cones that fold the SRAM's inputs into them, the read-data selects behind it and the comparator's test-mode selects, with their repair buffers, in free rows; it removes the released gates that drove only the replaced read-data register and fail-flag inputs; the 24 new registers join the clock tree's leaf nets; released cells and spares keep their places, and the pins and outline stay those of the partition that the top holds"

# ECO size, derived in doc/flow.rst from the synthesized cones
[[goal]]
figure = "cells_added"
max = 1611

[[goal]]
figure = "cells_removed"
max = 410

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4554
