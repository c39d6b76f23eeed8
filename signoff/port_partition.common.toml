# Port partition modes, macros, budgets and power, for the release and the fill configurations

[[mode]]
name = "func"
sdc = ["constraints/port_partition/clocks_core.sdc", "constraints/port_partition/mode_func.sdc",
       "constraints/port_partition/electrical.sdc", "constraints/port_partition/clock_driver.sdc",
       "constraints/port_partition/interface_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_partition/clocks_shift.sdc", "constraints/port_partition/mode_shift.sdc",
       "constraints/port_partition/electrical.sdc", "constraints/port_partition/clock_driver.sdc",
       "constraints/port_partition/interface_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/port_partition/clocks_core.sdc", "constraints/port_partition/mode_capture.sdc",
       "constraints/port_partition/electrical.sdc", "constraints/port_partition/clock_driver.sdc",
       "constraints/port_partition/interface_core.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/port_partition/clocks_core.sdc", "constraints/port_partition/mode_bist.sdc",
       "constraints/port_partition/electrical.sdc", "constraints/port_partition/clock_driver.sdc",
       "constraints/port_partition/interface_core.sdc"]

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
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by placement"

# Port budgets, derived from the top's in doc/flow.rst

# receive words, through the top's wires in the cycle after the PCS pins
[[timing.port]]
name = ["rx_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.8]

# allow from a top register into the pop logic
[[timing.port]]
name = ["egress_allow*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.5]

# admission replies through the LUN mask's 64:1 mux
[[timing.port]]
name = ["admit_reply_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.2]

# admission requests into the top's arbiter
[[timing.port]]
name = ["admit_login_*", "admit_lun*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 4.2]

# scan pins, through the top on this partition's phase
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_enable"]
modes = ["shift"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]

# every other port, between registers at both levels
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Power over the traffic of the workload run, without the set-up before it
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Inputs that the partition ignores by design
[[allow]]
what = "unread_input"
names = ["rx_ctrl", "reg_write_data"]
reason = "an ordered set is recognized by its first character alone, so rx_ctrl[2:0] are ignored as the interface specifies; the register bus carries 32 bits to every address, and CONTROL, the partition's only writable register, keeps bits 2:0 and 6:4"
