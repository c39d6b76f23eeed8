# Top modes, macros, power and crossings, for the release and the fill configurations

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

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top's chains are stitched by placement"

# Power over the traffic of the workload run. The chip grid feeds six TopMetal2 taps a rail, two each on the
# west, east and north edges: the centres of the block's supply pins, which the top's power grid script places.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [["TopMetal2", 6.0, 87.56], ["TopMetal2", 6.0, 727.56],
               ["TopMetal2", 3163.92, 87.56], ["TopMetal2", 3163.92, 727.56],
               ["TopMetal2", 1037.0, 1579.08], ["TopMetal2", 2093.0, 1579.08]]
sources.VSS = [["TopMetal2", 6.0, 67.56], ["TopMetal2", 6.0, 747.56],
               ["TopMetal2", 3163.92, 67.56], ["TopMetal2", 3163.92, 747.56],
               ["TopMetal2", 1077.0, 1579.08], ["TopMetal2", 2133.0, 1579.08]]

# Test modes bypass the reset synchronizers of trst_n, so that scan controls the reset. rst_n is held released there.
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift", "capture"]
reason = "in shift and capture the synchronizers of trst_n in the TAP, the register hub and the BIST controller are bypassed so that scan controls the reset, and the tester changes trst_n only while the clocks are stopped"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
to = ["u_reset_core.u_sync.u_stage1", "u_reset_core.u_sync.u_stage2", "u_reset_tap.u_sync.u_stage1", "u_reset_tap.u_sync.u_stage2",
      "u_tap_controller.u_reset_core.u_sync.u_stage1", "u_tap_controller.u_reset_core.u_sync.u_stage2",
      "u_register_hub.u_reset_tap.u_sync.u_stage1", "u_register_hub.u_reset_tap.u_sync.u_stage2",
      "u_bist_controller.u_reset_tap.u_sync.u_stage1", "u_bist_controller.u_reset_tap.u_sync.u_stage2"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in every clock domain that it clears: rst_n also clears the TAP's side of the handshakes on TCK, and trst_n also clears the hub's read data and the BIST snapshot on the core clock"

# TAP handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.access_request", "u_tap_controller.status_request", "u_register_hub.tap_acknowledge", "u_bist_controller.status_acknowledge"]
reason = "request and acknowledge of the TAP's register access and BIST status each pass a two-stage sync_cell, and both return to zero, so a reset of either side alone never reads as a new transfer"

# Data held across the TAP handshakes
[[crossing]]
scheme = "qualified"
from = ["u_tap_controller.access_address", "u_tap_controller.access_write", "u_tap_controller.access_write_data", "u_tap_controller.status_start", "u_register_hub.tap_read_data", "u_bist_controller.status_hold"]
reason = "held stable from before the request rises until the acknowledge returns, and taken only after the synchronized request or acknowledge is seen. Each side's held data is cleared only by the reset of the side that takes it: trst_n leaves the TAP's request, start, address and data in place, and rst_n leaves the hub's read data and the BIST snapshot in place, so neither reset alone changes data that the other side may still take"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture", "bist"]
reason = "scan inputs carry data only in shift; in the other modes scan_enable is low and the partitions' scan multiplexers take their functional inputs"
