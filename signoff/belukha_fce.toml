# Top sign-off

# The DRC rule set comes from signoff/decks/, chosen by the variable decks
include = ["signoff/belukha_fce.limits.toml", "signoff/belukha_fce.common.toml", "signoff/decks/$decks.toml"]
design = "$design_file"

# The testbench's design.json, which a run can replace with -D design_file=PATH
[vars]
design_file = "design.json"
decks = "release_rules"

[files]
synth = "build/belukha_fce/synth.v"
def = "build/belukha_fce/final.def"
gds = "build/belukha_fce/belukha_fce.gds"

# The views of the routed partition
[[macro]]
name = "port_partition"
lef = "build/port_partition/port_partition.lef"
gds = "build/port_partition/port_partition.gds"
lib = { slow = "build/port_partition/port_partition_slow.lib", typical = "build/port_partition/port_partition_typ.lib", fast = "build/port_partition/port_partition_fast.lib" }
