# Port partition sign-off

include = ["signoff/port_partition.limits.toml", "signoff/port_partition.common.toml"]
design = "designs/port_partition.json"

[files]
synth = "build/port_partition/synth.v"
def = "build/port_partition/final.def"
gds = "build/port_partition/port_partition.gds"
