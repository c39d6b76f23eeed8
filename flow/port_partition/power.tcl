# Port partition power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_partition/setup.tcl
load_design

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails joined by stacked vias to the TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay Metal5 straps between the rails, fed from TopMetal1
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $strap_m5_width -spacing [expr {$row_height - $strap_m5_width}] \
  -pitch $strap_m5_core_pitch -offset $strap_m5_core_offset
add_pdn_stripe -grid core_metal5 -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# Reach the upright SRAMs, whose Metal4 stripes now run east to west, from TopMetal1 by stacked vias
define_pdn_grid -name sram_upright -macro -cells $exchange_sram -orient {R90 R270 MXR90 MYR90} -halo 0 -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

# Cross the flat bitmap SRAM's Metal4 stripes with Metal5 straps, which TopMetal1 feeds. Metal5 runs parallel to the
# rails, so it is laid over this SRAM alone.
define_pdn_grid -name sram_flat -macro -cells $bitmap_sram -orient {R0 R180 MX MY} -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
