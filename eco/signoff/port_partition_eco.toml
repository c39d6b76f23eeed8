# Port partition ECO sign-off

include = ["signoff/port_partition.limits.toml", "signoff/port_partition.common.toml",
           "signoff/decks/density_$density.toml"]
design = "build/eco/source/designs/port_partition.eco.json"

# The density rules run with -D density=on
[vars]
density = "off"

[files]
synth = "build/port_partition_eco/synth.v"
def = "build/port_partition_eco/final.def"
gds = "build/port_partition_eco/port_partition.gds"

# The signed-off 1.0 layout, which the ECO edits in place
[frozen]
start = "build/port_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_10944_", "_10945_", "_10946_", "_11028_", "_11258_", "_11259_", "_11260_", "_11261_", "_11342_",
          "_12402_", "_12403_", "_12404_", "remap3522",
          "u_buffer.context_closes*", "u_buffer.context_last_sequence*", "u_buffer.context_terminates*",
          "u_exchange.u_pending.slot_close*", "u_parser.lookup_last_sequence*", "spare_*"]
reason = "the functional ECO of release 1.1 adds its cones, registers, repair buffers and spare cells in free rows, and removes the 13 released gates that drove only the six replaced register inputs; the eight new registers and the twelve spare flops join the clock tree's leaf nets; released cells keep their places, and the pins and outline stay those of the 1.0 partition that the top holds"

# ECO size, derived in doc/flow.rst from the synthesized cones and the spare set
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 13

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 608
