# Top floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design
set block [ord::get_db_block]

# Size the outline from the partition: one row of four between the bands, in a die twice as wide as it is high
set partition_master [[ord::get_db] findMaster $partition_master]
set partition_width [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]
set row_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $channel}]
set die_height [expr {$south_band + $partition_height + $north_band}]
set die_width [expr {max($aspect_ratio * $die_height, $row_width + 2 * $minimum_side)}]
set die_height [expr {$die_width / $aspect_ratio}]
set die_width [expr {round($die_width / 0.48) * 0.48}]
set die_height [expr {round($die_height / 0.42) * 0.42}]
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / 3.78) * 3.78}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / 0.48) * 0.48}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, row %.2f um" \
  $die_width $die_height $partition_width $partition_height $row_width]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# Swap the top's own flops for scan flops before the grid is built
replace_scan_flops scan_enable

# Stand the partitions in one row between the bands, u_port0 at the west
set x [expr {round(($die_width - $row_width) / 2 / 0.48) * 0.48}]
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no partition $name" }
  place_macro -macro_name $name -orientation R0 -location [list $x $south_band] -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}

# Line the login SRAMs up along the north edge at the west and the LUN SRAMs at the east, pins facing south,
# which leaves the middle of the edge to the north pins
set login [instances_of $login_sram]
set lun [instances_of $lun_sram]
if {[llength $login] != 2 || [llength $lun] != 2} {
  error "expected two $login_sram and two $lun_sram, found [llength $login] and [llength $lun]"
}
set core [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set x $core_lx
foreach inst $login {
  set height [to_um [[$inst getMaster] getHeight]]
  set x [expr {ceil($x / 0.48) * 0.48}]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x [expr {$core_uy - $height}]] -exact
  set x [expr {$x + [to_um [[$inst getMaster] getWidth]] + $sram_gap}]
}
set x $core_ux
foreach inst [lreverse $lun] {
  set width [to_um [[$inst getMaster] getWidth]]
  set height [to_um [[$inst getMaster] getHeight]]
  set x [expr {floor(($x - $width) / 0.48) * 0.48}]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x [expr {$core_uy - $height}]] -exact
  set x [expr {$x - $sram_gap}]
}

# Keep cells out of the SRAM halos, wider on the pin side, and off the partitions' edges
foreach inst [concat $login $lun] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [to_um [$box xMin]] - $halo_other_side)}] [expr {[to_um [$box yMin]] - $halo_pin_side}] \
    [expr {min($core_ux, [to_um [$box xMax]] + $halo_other_side)}] $core_uy]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo_other_side -halo_width_y $halo_other_side

# Find a port by name, or every bit of a bus in index order
proc ports_named {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

# Spread pins evenly between two x positions on one edge
proc place_row {names edge left right} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? [to_um [$die yMin]] : [to_um [$die yMax]]}]
  set step [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {round(($left + $index * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $y] -pin_size $::pin_size -force_to_die_boundary
    incr index
  }
}

# South edge: receive pins in the PCS quad's lane order, then the queues in order, then the configuration stream
set south {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set port 0} {$port < 4} {incr port} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend south "rx${port}_data\[$bit\]" }
    lappend south "rx${port}_ctrl\[$lane\]"
  }
}
for {set port 0} {$port < 4} {incr port} { lappend south rx${port}_valid }
for {set queue 0} {$queue < 8} {incr queue} {
  lappend south {*}[ports_named "queue${queue}_data*"] queue${queue}_valid queue${queue}_ready
}
lappend south {*}[ports_named config_data*] config_valid config_ready
place_row $south south [expr {$core_lx + 10}] [expr {$core_ux - 10}]

# North edge: clock, reset, test and TAP pins between the login and LUN SRAMs
set north {}
foreach pattern $north_order { lappend north {*}[ports_named $pattern] }
set west_end [to_um [[[lindex $login end] getBBox] xMax]]
set east_end [to_um [[[lindex $lun 0] getBBox] xMin]]
place_row $north north [expr {$west_end + 20}] [expr {$east_end - 20}]

set unplaced [expr {[llength [$block getBTerms]] - [llength $south] - [llength $north]}]
if {$unplaced != 0} { error "$unplaced ports are in neither edge list" }

save_stage floorplan
