# Top sign-off

include = "signoff/belukha_fce.limits.toml"
design = "$design_file"

# The testbench's design.json, which a run can replace with -D design_file=PATH
[vars]
design_file = "design.json"

[files]
synth = "build/belukha_fce/synth.v"
def = "build/belukha_fce/final.def"
gds = "build/belukha_fce/belukha_fce.gds"

[[mode]]
name = "func"
sdc = ["constraints/belukha_fce/clocks_core.sdc", "constraints/belukha_fce/mode_func.sdc",
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_core.sdc", "constraints/belukha_fce/scan_idle.sdc",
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
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_core.sdc", "constraints/belukha_fce/scan_idle.sdc",
       "constraints/belukha_fce/interface_tap_capture.sdc", "constraints/belukha_fce/reset_inputs_core.sdc",
       "constraints/belukha_fce/reset.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/belukha_fce/clocks_core.sdc", "constraints/belukha_fce/mode_bist.sdc",
       "constraints/belukha_fce/electrical.sdc", "constraints/belukha_fce/interface_core.sdc", "constraints/belukha_fce/scan_idle.sdc",
       "constraints/belukha_fce/interface_tap.sdc", "constraints/belukha_fce/reset_inputs_core.sdc",
       "constraints/belukha_fce/reset_inputs_tap.sdc", "constraints/belukha_fce/reset.sdc",
       "constraints/belukha_fce/crossings.sdc"]

# The kit's Liberty of this SRAM, because the platform's copy limits the data outputs to 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The views of the routed partition
[[macro]]
name = "port_partition"
lef = "build/port_partition/port_partition.lef"
gds = "build/port_partition/port_partition.gds"
lib = { slow = "build/port_partition/port_partition_slow.lib", typical = "build/port_partition/port_partition_typ.lib", fast = "build/port_partition/port_partition_fast.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top's chains are stitched by placement"

# Power over the traffic of the workload run. The TopMetal2 straps run east to west across the die, and the chip's
# supply ring joins each of them at both ends (VDD at y = 47.56 + 40k um, VSS at 27.56 + 40k um, k = 0 to 38);
# two taps a rail on the north edge join the north TopMetal2 straps as well.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [["TopMetal2", 2.0, 47.56], ["TopMetal2", 3167.92, 47.56], ["TopMetal2", 2.0, 87.56],
               ["TopMetal2", 3167.92, 87.56], ["TopMetal2", 2.0, 127.56], ["TopMetal2", 3167.92, 127.56],
               ["TopMetal2", 2.0, 167.56], ["TopMetal2", 3167.92, 167.56], ["TopMetal2", 2.0, 207.56],
               ["TopMetal2", 3167.92, 207.56], ["TopMetal2", 2.0, 247.56], ["TopMetal2", 3167.92, 247.56],
               ["TopMetal2", 2.0, 287.56], ["TopMetal2", 3167.92, 287.56], ["TopMetal2", 2.0, 327.56],
               ["TopMetal2", 3167.92, 327.56], ["TopMetal2", 2.0, 367.56], ["TopMetal2", 3167.92, 367.56],
               ["TopMetal2", 2.0, 407.56], ["TopMetal2", 3167.92, 407.56], ["TopMetal2", 2.0, 447.56],
               ["TopMetal2", 3167.92, 447.56], ["TopMetal2", 2.0, 487.56], ["TopMetal2", 3167.92, 487.56],
               ["TopMetal2", 2.0, 527.56], ["TopMetal2", 3167.92, 527.56], ["TopMetal2", 2.0, 567.56],
               ["TopMetal2", 3167.92, 567.56], ["TopMetal2", 2.0, 607.56], ["TopMetal2", 3167.92, 607.56],
               ["TopMetal2", 2.0, 647.56], ["TopMetal2", 3167.92, 647.56], ["TopMetal2", 2.0, 687.56],
               ["TopMetal2", 3167.92, 687.56], ["TopMetal2", 2.0, 727.56], ["TopMetal2", 3167.92, 727.56],
               ["TopMetal2", 2.0, 767.56], ["TopMetal2", 3167.92, 767.56], ["TopMetal2", 2.0, 807.56],
               ["TopMetal2", 3167.92, 807.56], ["TopMetal2", 2.0, 847.56], ["TopMetal2", 3167.92, 847.56],
               ["TopMetal2", 2.0, 887.56], ["TopMetal2", 3167.92, 887.56], ["TopMetal2", 2.0, 927.56],
               ["TopMetal2", 3167.92, 927.56], ["TopMetal2", 2.0, 967.56], ["TopMetal2", 3167.92, 967.56],
               ["TopMetal2", 2.0, 1007.56], ["TopMetal2", 3167.92, 1007.56], ["TopMetal2", 2.0, 1047.56],
               ["TopMetal2", 3167.92, 1047.56], ["TopMetal2", 2.0, 1087.56], ["TopMetal2", 3167.92, 1087.56],
               ["TopMetal2", 2.0, 1127.56], ["TopMetal2", 3167.92, 1127.56], ["TopMetal2", 2.0, 1167.56],
               ["TopMetal2", 3167.92, 1167.56], ["TopMetal2", 2.0, 1207.56], ["TopMetal2", 3167.92, 1207.56],
               ["TopMetal2", 2.0, 1247.56], ["TopMetal2", 3167.92, 1247.56], ["TopMetal2", 2.0, 1287.56],
               ["TopMetal2", 3167.92, 1287.56], ["TopMetal2", 2.0, 1327.56], ["TopMetal2", 3167.92, 1327.56],
               ["TopMetal2", 2.0, 1367.56], ["TopMetal2", 3167.92, 1367.56], ["TopMetal2", 2.0, 1407.56],
               ["TopMetal2", 3167.92, 1407.56], ["TopMetal2", 2.0, 1447.56], ["TopMetal2", 3167.92, 1447.56],
               ["TopMetal2", 2.0, 1487.56], ["TopMetal2", 3167.92, 1487.56], ["TopMetal2", 2.0, 1527.56],
               ["TopMetal2", 3167.92, 1527.56], ["TopMetal2", 2.0, 1567.56], ["TopMetal2", 3167.92, 1567.56],
               ["TopMetal2", 1056.0, 1567.56], ["TopMetal2", 2112.0, 1567.56]]
sources.VSS = [["TopMetal2", 2.0, 27.56], ["TopMetal2", 3167.92, 27.56], ["TopMetal2", 2.0, 67.56],
               ["TopMetal2", 3167.92, 67.56], ["TopMetal2", 2.0, 107.56], ["TopMetal2", 3167.92, 107.56],
               ["TopMetal2", 2.0, 147.56], ["TopMetal2", 3167.92, 147.56], ["TopMetal2", 2.0, 187.56],
               ["TopMetal2", 3167.92, 187.56], ["TopMetal2", 2.0, 227.56], ["TopMetal2", 3167.92, 227.56],
               ["TopMetal2", 2.0, 267.56], ["TopMetal2", 3167.92, 267.56], ["TopMetal2", 2.0, 307.56],
               ["TopMetal2", 3167.92, 307.56], ["TopMetal2", 2.0, 347.56], ["TopMetal2", 3167.92, 347.56],
               ["TopMetal2", 2.0, 387.56], ["TopMetal2", 3167.92, 387.56], ["TopMetal2", 2.0, 427.56],
               ["TopMetal2", 3167.92, 427.56], ["TopMetal2", 2.0, 467.56], ["TopMetal2", 3167.92, 467.56],
               ["TopMetal2", 2.0, 507.56], ["TopMetal2", 3167.92, 507.56], ["TopMetal2", 2.0, 547.56],
               ["TopMetal2", 3167.92, 547.56], ["TopMetal2", 2.0, 587.56], ["TopMetal2", 3167.92, 587.56],
               ["TopMetal2", 2.0, 627.56], ["TopMetal2", 3167.92, 627.56], ["TopMetal2", 2.0, 667.56],
               ["TopMetal2", 3167.92, 667.56], ["TopMetal2", 2.0, 707.56], ["TopMetal2", 3167.92, 707.56],
               ["TopMetal2", 2.0, 747.56], ["TopMetal2", 3167.92, 747.56], ["TopMetal2", 2.0, 787.56],
               ["TopMetal2", 3167.92, 787.56], ["TopMetal2", 2.0, 827.56], ["TopMetal2", 3167.92, 827.56],
               ["TopMetal2", 2.0, 867.56], ["TopMetal2", 3167.92, 867.56], ["TopMetal2", 2.0, 907.56],
               ["TopMetal2", 3167.92, 907.56], ["TopMetal2", 2.0, 947.56], ["TopMetal2", 3167.92, 947.56],
               ["TopMetal2", 2.0, 987.56], ["TopMetal2", 3167.92, 987.56], ["TopMetal2", 2.0, 1027.56],
               ["TopMetal2", 3167.92, 1027.56], ["TopMetal2", 2.0, 1067.56], ["TopMetal2", 3167.92, 1067.56],
               ["TopMetal2", 2.0, 1107.56], ["TopMetal2", 3167.92, 1107.56], ["TopMetal2", 2.0, 1147.56],
               ["TopMetal2", 3167.92, 1147.56], ["TopMetal2", 2.0, 1187.56], ["TopMetal2", 3167.92, 1187.56],
               ["TopMetal2", 2.0, 1227.56], ["TopMetal2", 3167.92, 1227.56], ["TopMetal2", 2.0, 1267.56],
               ["TopMetal2", 3167.92, 1267.56], ["TopMetal2", 2.0, 1307.56], ["TopMetal2", 3167.92, 1307.56],
               ["TopMetal2", 2.0, 1347.56], ["TopMetal2", 3167.92, 1347.56], ["TopMetal2", 2.0, 1387.56],
               ["TopMetal2", 3167.92, 1387.56], ["TopMetal2", 2.0, 1427.56], ["TopMetal2", 3167.92, 1427.56],
               ["TopMetal2", 2.0, 1467.56], ["TopMetal2", 3167.92, 1467.56], ["TopMetal2", 2.0, 1507.56],
               ["TopMetal2", 3167.92, 1507.56], ["TopMetal2", 2.0, 1547.56], ["TopMetal2", 3167.92, 1547.56],
               ["TopMetal2", 1056.0, 1547.56], ["TopMetal2", 2112.0, 1547.56]]

# The top has some 17,000 cells and a 5 mm2 die, on which the kit's extra rules run on one core for over an hour.
# They are left out as at a release.
[decks]
extra_rules = false

# Test modes bypass the TAP's reset synchronizer, so that scan controls the reset. rst_n is held released there.
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift", "capture"]
reason = "in shift and capture the TAP's reset synchronizer is bypassed so that scan controls the reset, and the tester changes trst_n only while the clocks are stopped"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
to = ["u_reset_core.u_sync.u_stage1", "u_reset_core.u_sync.u_stage2", "u_reset_tap.u_sync.u_stage1", "u_reset_tap.u_sync.u_stage2"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

# Chain ends at the scan outputs outside shift. The chains follow placement, so the TAP register that ends
# chain 3 can change with the layout, and the crossing check then names the new one.
[[crossing]]
scheme = "other"
from = ["u_tap_controller.tdo"]
to = ["scan_out"]
modes = ["func", "capture", "bist"]
reason = "scan_out carries chain data only in shift, where the TAP registers are on shift_phase0; in the other modes it shows the last register of each chain, which the tester does not read, and in this layout chain 3, which ends near the TAP pins, ends at the TDO register on tck"

# TAP handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.access_request", "u_tap_controller.status_request", "u_register_hub.tap_acknowledge", "u_bist_controller.status_acknowledge", "u_reset_core.u_sync.u_stage2"]
reason = "request and acknowledge of the TAP's register access and BIST status, and the core reset state that the TAP reports, each pass a two-stage sync_cell"

# Data held across the TAP handshakes
[[crossing]]
scheme = "qualified"
from = ["u_tap_controller.access_address", "u_tap_controller.access_write", "u_tap_controller.access_write_data", "u_tap_controller.status_start", "u_register_hub.tap_read_data", "u_bist_controller.status_hold"]
reason = "held stable from before the request rises until the acknowledge returns, and taken only after the synchronized request or acknowledge is seen"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture", "bist"]
reason = "scan inputs carry data only in shift; in the other modes scan_enable is low and the partitions' scan multiplexers take their functional inputs"
