# Metal fill of a routed level

source $::env(FLOW_DIR)/common.tcl
load_design
set block [ord::get_db_block]
if {[llength [$block getFills]]} { error "fill: [$block getName] already holds fill" }

# Fill the level's routing layers by the platform's rules
density_fill -rules $::env(FILL_RULES)

# Take the fill off around the nets of critical paths, and at the top around the clock wires, so that they keep
# their timing
write_def $build_dir/fill_unpruned.def
exec python3 $::env(FILL_PRUNE_SCRIPT) $build_dir/fill_unpruned.def --level $::env(DESIGN) \
  --critical $::env(FILL_CRITICAL) --layers {*}$::env(FILL_LAYERS) --space $::env(FILL_KEEP_SPACE) \
  --cover $::env(FILL_KEEP_COVER) {*}[expr {[llength $::env(FILL_CLOCK_LAYERS)] ? [list --clock-layers {*}$::env(FILL_CLOCK_LAYERS)] : {}}] \
  -o $build_dir/fill_pruned.txt >@ stdout
set channel [open $build_dir/fill_pruned.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line]} { set pruned($line) 1 }
}
close $channel
set taken 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set key [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists pruned($key)]} {
    odb::dbFill_destroy $fill
    incr taken
  }
}
if {$taken != [array size pruned]} { error "fill: [array size pruned] shapes listed to take off, $taken found" }
puts "fill: $taken shapes taken off around clock and critical wires"
file delete $build_dir/fill_unpruned.def

# Count the fill of each layer
foreach fill [$block getFills] {
  incr count([[$fill getTechLayer] getName])
}
foreach layer [lsort [array names count]] {
  puts "fill: $layer $count($layer) shapes"
}
if {![array size count]} { error "fill: no fill was placed" }

# Plant a fill across the middle of the core, for the check's negative case only
if {[info exists ::env(FILL_PLANT_SHORT)]} {
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer Metal2] [expr {$x - [um 10]}] [expr {$y - [um 10]}] \
    [expr {$x + [um 10]}] [expr {$y + [um 10]}]
  puts "fill: planted a Metal2 fill of 20 x 20 um at the core's middle"
}

# Check the fill against every wire, pin and obstruction with the router's checker
drt::check_drc -output_file $build_dir/fill_drc.rpt
set report [open $build_dir/fill_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} { error "fill: the router's check finds $violations violations, see $build_dir/fill_drc.rpt" }
puts "fill: the router's check finds no violation"

# Save the filled level; the netlist stays that of the routed level
save_stage final
write_verilog $build_dir/final.v
