# Top power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design
set block [ord::get_db_block]

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, TopMetal1 straps in the bands and channels, wide TopMetal2 straps over
# everything
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]

# Pair the TopMetal1 straps at minimum spacing, so that every channel and margin carries a full-height strap of
# each rail. With one set, the VDD straps stopped above the south band. The offset fits the current die width.
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -spacing 1.64 \
  -offset $strap_tm1_pair_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset $strap_tm2_offset \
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

# Find the TopMetal2 strap of a rail nearest a height
proc supply_strap {net y} {
  set best ""
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::top_supply_layer} continue
      if {[$box getDX] < [$box getDY]} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - [um $y])}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $box $distance] }
    }
  }
  if {$best eq ""} { error "no $::top_supply_layer strap of $net" }
  lindex $best 0
}

set die [$block getDieArea]
set die_top [$die yMax]
set layer [[ord::get_db_tech] findLayer $top_supply_layer]
set half_stub [um [expr {$strap_tm2_width / 2}]]

# Name the rail whose top strap lies nearer the north edge the outer one
set near_top [expr {[to_um $die_top] - $strap_tm2_pitch / 4}]
if {[[supply_strap VDD $near_top] yMax] > [[supply_strap VSS $near_top] yMax]} {
  lassign {VDD VSS} outer_rail inner_rail
} else {
  lassign {VSS VDD} outer_rail inner_rail
}

# Open a gap in the outer rail's top strap at each north tap of the inner rail. The inner rail's stub runs to the
# edge through it, 5 um clear of the outer rail, as TM2.bR asks for lines over 5 um wide.
set outer_box [supply_strap $outer_rail $near_top]
set outer_wire [$outer_box getSWire]
set gaps {}
foreach tap [dict get $supply_taps $inner_rail north] {
  lappend gaps [list [expr {[um $tap] - $half_stub - [um 5.0]}] [expr {[um $tap] + $half_stub + [um 5.0]}]]
}
set gaps [lsort -integer -index 0 $gaps]
foreach box [$outer_wire getWires] {
  if {![$box isVia]} continue
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  if {[[$via getTopLayer] getName] ne $top_supply_layer} continue
  foreach gap $gaps {
    if {[$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1] &&
        [$box yMin] >= [$outer_box yMin] && [$box yMax] <= [$outer_box yMax]} {
      odb::dbSBox_destroy $box
      break
    }
  }
}
set left [$outer_box xMin]
set right [$outer_box xMax]
set bottom [$outer_box yMin]
set top [$outer_box yMax]
odb::dbSBox_destroy $outer_box
foreach gap $gaps {
  odb::dbSBox_create $outer_wire $layer $left $bottom [lindex $gap 0] $top STRIPE
  set left [lindex $gap 1]
}
odb::dbSBox_create $outer_wire $layer $left $bottom $right $top STRIPE

# Run a stub of each rail's top strap out to the north edge at its north taps
foreach net [list $outer_rail $inner_rail] {
  set strap [supply_strap $net $near_top]
  set wire [lindex [[$block findNet $net] getSWires] 0]
  foreach tap [dict get $supply_taps $net north] {
    odb::dbSBox_create $wire $layer [expr {[um $tap] - $half_stub}] [$strap yMin] [expr {[um $tap] + $half_stub}] \
      $die_top STRIPE
  }
}

# Make the six taps of each rail its only pins: a square the strap's width at each tap, on the strap's end or the
# stub's end
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create [$block findNet $net] $net] }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  foreach edge {west east north} {
    foreach position [dict get $supply_taps $net $edge] {
      set pin [odb::dbBPin_create $bterm]
      if {$edge eq "north"} {
        set box [list [expr {[um $position] - $half_stub}] [expr {$die_top - 2 * $half_stub}] \
          [expr {[um $position] + $half_stub}] $die_top]
      } else {
        set strap [supply_strap $net $position]
        if {[um $position] < [$strap yMin] || [um $position] > [$strap yMax]} {
          error "the $net tap at y $position on the $edge edge lies on no strap of $net"
        }
        if {$edge eq "west"} {
          set box [list [$die xMin] [$strap yMin] [expr {[$die xMin] + 2 * $half_stub}] [$strap yMax]]
        } else {
          set box [list [expr {[$die xMax] - 2 * $half_stub}] [$strap yMin] [$die xMax] [$strap yMax]]
        }
      }
      odb::dbBox_create $pin $layer {*}$box
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
