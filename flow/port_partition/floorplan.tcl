# Port partition floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/port_partition/setup.tcl
load_design
set block [ord::get_db_block]

# Sum the standard-cell area, flops counted as scan flops
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell_area [expr {$cell_area + [scan_area [$inst getMaster]]}]
}

# Find the SRAMs by master
set exchange [instances_of $exchange_sram]
set bitmap [instances_of $bitmap_sram]
if {[llength $exchange] != 2 || [llength $bitmap] != 1} {
  error "expected two $exchange_sram and one $bitmap_sram, found [llength $exchange] and [llength $bitmap]"
}
set sram_long [to_um [[[lindex $exchange 0] getMaster] getWidth]]
set sram_short [to_um [[[lindex $exchange 0] getMaster] getHeight]]
set bitmap_long [to_um [[[lindex $bitmap 0] getMaster] getWidth]]
set bitmap_short [to_um [[[lindex $bitmap 0] getMaster] getHeight]]

# Keep the outline of the RTL freeze: the height is fixed by the SRAM column and the receive band, and the width was
# sized then for the target utilization. Stop if the cells have outgrown it by more than the tolerance.
set row_height 3.78
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set keepout [expr {2 * ($sram_short + $halo_pin_side) * ($sram_long + $halo_other_side) \
  + ($bitmap_long + $halo_other_side) * ($bitmap_short + $halo_pin_side)}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set free_area [expr {$core_width * $core_height - $keepout}]
set utilization [expr {$cell_area / $free_area}]
puts [format "floorplan: cells %.0f um2, keep-out %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $keepout $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $target_utilization + $utilization_tolerance} {
  error [format "floorplan: starting utilization %.1f%% is over %.0f%% and the frozen outline" [expr {100 * $utilization}] \
    [expr {100 * ($target_utilization + $utilization_tolerance)}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# Swap the flops for scan flops before the grid is built
replace_scan_flops scan_enable

# Place the exchange SRAMs upright at the north end of the west and east edges, pins facing inward
set core [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set west [lindex $exchange 0]
set east [lindex $exchange 1]
place_macro -macro_name [$west getName] -orientation R90 \
  -location [list $core_lx [expr {$core_uy - $sram_long}]]
place_macro -macro_name [$east getName] -orientation R270 \
  -location [list [expr {$core_ux - $sram_short}] [expr {$core_uy - $sram_long}]]

# Lay the bitmap SRAM flat under the west one, pins facing south to the logic
set bitmap [lindex $bitmap 0]
place_macro -macro_name [$bitmap getName] -orientation R0 \
  -location [list $core_lx [expr {$core_uy - $sram_long - $halo_other_side - $bitmap_short}]]

# Keep cells out of the halos
proc keep_out {inst pin_side} {
  set box [$inst getBBox]
  set halo [dict create west $::halo_other_side east $::halo_other_side south $::halo_other_side north $::halo_other_side]
  dict set halo $pin_side $::halo_pin_side
  set core [[ord::get_db_block] getCoreArea]
  create_blockage -region [list \
    [expr {max([to_um [$core xMin]], [to_um [$box xMin]] - [dict get $halo west])}] \
    [expr {max([to_um [$core yMin]], [to_um [$box yMin]] - [dict get $halo south])}] \
    [expr {min([to_um [$core xMax]], [to_um [$box xMax]] + [dict get $halo east])}] \
    [expr {min([to_um [$core yMax]], [to_um [$box yMax]] + [dict get $halo north])}]]
}
keep_out $west east
keep_out $east west
keep_out $bitmap south
foreach inst [list $west $east $bitmap] { $inst setPlacementStatus FIRM }
cut_rows -halo_width_x $halo_other_side -halo_width_y $halo_other_side

# Spread the pins evenly along an edge, in the order of the patterns
proc edge_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
proc place_edge {names edge} {
  set die [[ord::get_db_block] getDieArea]
  set left [expr {[to_um [$die xMin]] + 20}]
  set right [expr {[to_um [$die xMax]] - 20}]
  set y [expr {$edge eq "south" ? [to_um [$die yMin]] : [to_um [$die yMax]]}]
  set step [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {round(($left + $index * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $y] -pin_size $::pin_size -force_to_die_boundary
    incr index
  }
}
set south [edge_ports $south_pins]
set north [edge_ports $north_pins]
set unplaced [expr {[llength [$block getBTerms]] - [llength $south] - [llength $north]}]
if {$unplaced != 0} { error "$unplaced ports match no edge pattern" }
place_edge $south south
place_edge $north north

save_stage floorplan
