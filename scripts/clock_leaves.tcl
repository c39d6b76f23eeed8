# Clock arrival, branch and slack of every flop

set ::env(TIMING_NAME) clock_leaves
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
set clock_name $::env(TIMING_CLOCKS)
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} { fail "no clock $clock_name in mode $mode" }
set edge [expr {1e9 * [lindex [$clock waveform] 0]}]

# Walk from a clock pin up through buffers and inverters to the first other cell or port
proc clock_branch {pin} {
  set branch {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set instance [get_cells -of_objects $driver]
    set master [get_property $instance ref_name]
    lappend branch "[get_full_name $instance]:$master"
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
    set pin [get_pins -quiet [get_full_name $instance]/A]
    if {$pin eq ""} break
  }
  return [lreverse $branch]
}

# Each flop on this clock: arrival, the worst setup slack of what it launches and the worst hold slack of what it
# captures
set rows 0
set channel [open $out.flops w]
puts $channel "# flop group early late launch_setup capture_hold branch"
foreach pin [all_registers -clock_pins -edge_triggered -clock $clock_name] {
  set instance [get_property $pin instance]
  if {![string match sg13g2_*df* [get_property $instance ref_name]]} continue
  set flop [get_full_name $instance]
  set group top
  regexp {^(u_port[0-9]+)/} $flop -> group
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set early ""
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f} $line -> seen source early_value late_value]} {
      fail "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {$seen ne $clock_name || $source ne "^"} continue
    set early [expr {$early_value - $edge}]
    set late [expr {$late_value - $edge}]
  }
  if {$early eq ""} continue
  set setup [get_property [get_pins $flop/Q] slack_max]
  set hold [get_property [get_pins $flop/D] slack_min]
  set branch [expr {$group eq "top" ? [join [clock_branch $pin] ";"] : "-"}]
  puts $channel [format "%s %s %.4f %.4f %s %s %s" $flop $group $early $late $setup $hold $branch]
  incr rows
}
close $channel
if {!$rows} { fail "no flop of $clock_name in mode $mode" }
puts "$name: $rows flops of $clock_name written to $out.flops"
