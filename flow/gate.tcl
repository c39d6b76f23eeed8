# Placement gate

source $::env(FLOW_DIR)/common.tcl
load_design
set block [ord::get_db_block]
set failures {}

# Look for untimed endpoints, unclocked registers and ports without a delay
check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops -verbose \
  > $build_dir/gate_constraints.rpt
set report [open $build_dir/gate_constraints.rpt]
set text [string trim [read $report]]
close $report
regsub -all -line {^generated-by:.*$} $text {} text
if {[string trim $text] ne ""} { lappend failures "constraints leave gaps (gate_constraints.rpt)" }

# Check each macro: placed, inside the core, on the grid, in an allowed orientation and clear of the others
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} { lappend failures "macro $name has orientation [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType]} {
      if {[incr open_supplies] <= 10} { puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid of $net: $message" }
}

# Check legal placement
if {[catch {check_placement} message]} { lappend failures "placement: $message" }

foreach failure $failures { puts "gate: FAIL $failure" }
if {[llength $failures]} { error "placement gate failed with [llength $failures] problems" }
puts "gate: PASS [llength $macros] macros, constraints complete, supplies connected"
