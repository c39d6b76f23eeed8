# Top sign-off

include = "signoff/belukha_fce.limits.toml"
design = "$design_file"

# The testbench's design.json, which a run can replace with -D design_file=PATH
[vars]
design_file = "design.json"

[files]
synth = "build/belukha_fce/synth.v"
def = "build/belukha_fce/place.def"

[[mode]]
name = "func"
sdc = ["constraints/belukha_fce/clocks_core.sdc", "constraints/belukha_fce/mode_func.sdc",
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_core.sdc",
       "constraints/belukha_fce/interface_tap.sdc", "constraints/belukha_fce/reset_inputs_core.sdc",
       "constraints/belukha_fce/reset_inputs_tap.sdc", "constraints/belukha_fce/reset.sdc",
       "constraints/belukha_fce/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/belukha_fce/clocks_shift.sdc", "constraints/belukha_fce/mode_shift.sdc",
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_shift.sdc",
       "constraints/belukha_fce/reset.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/belukha_fce/clocks_core.sdc", "constraints/belukha_fce/mode_capture.sdc",
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_core.sdc",
       "constraints/belukha_fce/interface_tap_capture.sdc", "constraints/belukha_fce/reset_inputs_core.sdc",
       "constraints/belukha_fce/reset.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/belukha_fce/clocks_core.sdc", "constraints/belukha_fce/mode_bist.sdc",
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_core.sdc",
       "constraints/belukha_fce/interface_tap.sdc", "constraints/belukha_fce/reset_inputs_core.sdc",
       "constraints/belukha_fce/reset_inputs_tap.sdc", "constraints/belukha_fce/reset.sdc",
       "constraints/belukha_fce/crossings.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The views come from the placed partition until a routed one exists.
[[macro]]
name = "port_partition"
lef = "build/port_partition/port_partition.lef"
lib = { slow = "build/port_partition/port_partition_slow.lib", typical = "build/port_partition/port_partition_typ.lib", fast = "build/port_partition/port_partition_fast.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top's chains are stitched by placement"

# Two TopMetal2 taps a rail on each of the north, east and west edges
[power]
sources.VDD = [["TopMetal2", 2.0, 527.56], ["TopMetal2", 2.0, 1047.56],
               ["TopMetal2", 3167.92, 527.56], ["TopMetal2", 3167.92, 1047.56],
               ["TopMetal2", 1056.0, 1567.56], ["TopMetal2", 2112.0, 1567.56]]
sources.VSS = [["TopMetal2", 2.0, 507.56], ["TopMetal2", 2.0, 1027.56],
               ["TopMetal2", 3167.92, 507.56], ["TopMetal2", 3167.92, 1027.56],
               ["TopMetal2", 1056.0, 1547.56], ["TopMetal2", 2112.0, 1547.56]]
