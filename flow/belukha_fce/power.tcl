# Top power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, TopMetal1 straps in the bands and channels, TopMetal2 straps over everything
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]

# Pair the TopMetal1 straps at minimum spacing, so that every channel and margin carries a full-height strap of
# each rail. With one set, the VDD straps stopped above the south band and it drew its current over 3 mm of
# TopMetal2 (21.5 mV against a 15 mV share). The offset fits the current die width.
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -spacing 1.64 -offset 21.88
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset [expr {$strap_tm2_pitch / 2}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Reach each partition's TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -halo 0 -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the flat SRAMs' Metal4 stripes with Metal5 straps, which TopMetal1 feeds
define_pdn_grid -name sram -macro -cells [list $login_sram $lun_sram] -orient {R0 R180 MX MY} -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
