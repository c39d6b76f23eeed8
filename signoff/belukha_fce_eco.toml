# Top ECO sign-off

include = ["signoff/belukha_fce.limits.toml", "signoff/belukha_fce.common.toml", "signoff/decks/$decks.toml"]
design = "build/eco/source/design.eco.json"

[vars]
decks = "release_rules"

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
