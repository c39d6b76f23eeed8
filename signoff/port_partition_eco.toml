# Port partition ECO sign-off

include = ["signoff/port_partition.limits.toml", "signoff/port_partition.common.toml"]
design = "build/eco/source/designs/port_partition.eco.json"

[files]
synth = "build/port_partition_eco/synth.v"
def = "build/port_partition_eco/final.def"
gds = "build/port_partition_eco/port_partition.gds"
