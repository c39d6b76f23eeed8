# Share of hold repair in the standard-cell area

set name hold_buffers
set level $::env(HOLD_LEVEL)
set prefix $::env(HOLD_PREFIX)
set limit $::env(HOLD_LIMIT_PCT)

proc fail {message} {
  puts "$::name: FAIL: $::level: $message"
  exit 1
}

# Check the inputs
foreach file [concat $::env(HOLD_LEFS) [list $::env(HOLD_DEF) $::env(HOLD_BEFORE)]] {
  if {![file exists $file]} { fail "no file $file" }
}

# Read the masters of the placed netlist, from before the clock stage's hold repair
set stream [open $::env(HOLD_BEFORE)]
set text [read $stream]
close $stream
set before {}
foreach {-> master instance} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(} $text] {
  dict set before [string map {\\ {}} $instance] $master
}
if {![dict size $before]} { fail "no cell instances in $::env(HOLD_BEFORE)" }

# Read the routed layout
foreach lef $::env(HOLD_LEFS) { read_lef $lef }
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Hold repair names each cell it inserts with its prefix, at placement, at the clock stage and after routing. The
# clock stage also swaps port buffers for delay cells that keep their names, so a delay cell that was none in the
# placed netlist counts too. It counts whole, which puts the share high by the buffer it replaced.
set cell_area 0.0
set cell_count 0
set inserted_area 0.0
set inserted_count 0
set swapped_area 0.0
set swapped_count 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[string match BLOCK* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set instance_name [string map {\\ {}} [$instance getName]]
  set master_name [$master getName]
  if {[string match $prefix* $instance_name]} {
    set inserted_area [expr {$inserted_area + $area}]
    incr inserted_count
  } elseif {[string match sg13g2_dlygate* $master_name]
            && !([dict exists $before $instance_name] && [string match sg13g2_dlygate* [dict get $before $instance_name]])} {
    set swapped_area [expr {$swapped_area + $area}]
    incr swapped_count
  }
}
if {!$cell_count} { fail "no standard cells in $::env(HOLD_DEF)" }
if {!$inserted_count && !$swapped_count} {
  puts "$name: $level has no cell named $prefix* and no new delay cell"
}

# Judge the share
set share [expr {100.0 * ($inserted_area + $swapped_area) / $cell_area}]
set verdict [expr {$share < $limit ? "MET" : "MISS"}]
set line [format "%-15s %7d %11.1f  %5d %9.1f  %4d %8.1f  %6.2f%%  %s" $level $cell_count $cell_area \
  $inserted_count $inserted_area $swapped_count $swapped_area $share $verdict]
set summary [open $::env(HOLD_OUT).summary w]
puts $summary $line
close $summary
puts "$name: $line"
