# Port partition fill, main rules and LVS

# The top's DRC and LVS take the partition's GDS as clean from a run in which drc and lvs passed on it. The full
# fill sign-off cannot be that run while the global TopMetal2 minimum stays open in the partition, since it is
# judged at the top, so this run checks the same GDS without the density rules.
include = ["signoff/port_partition.limits.toml", "signoff/port_partition.common.toml", "signoff/decks/density_off.toml"]
design = "designs/port_partition.json"

[files]
synth = "build/port_partition/synth.v"
def = "build/port_partition_fill/final.def"
gds = "build/port_partition_fill/port_partition.gds"

