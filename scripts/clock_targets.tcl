# Clock spread, insertion and phase separation at the flops

set ::env(TIMING_NAME) clock_targets
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set phase_gap $::env(CLOCK_PHASE_GAP)

# Collect the active-edge arrival at every flop of each clock, by group: the top's own flops, then each copy's.
# The structure alone gives a flop behind a clock mux to both clocks, so the arrival report decides.
set edges {}
foreach clock_name $::env(TIMING_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} { fail "no clock $clock_name in mode $mode" }
  dict set edges $clock_name ^ [expr {1e9 * [lindex [$clock waveform] 0]}]
  dict set edges $clock_name v [expr {1e9 * [lindex [$clock waveform] 1]}]
}
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [get_property $pin instance]
  if {![string match sg13g2_*df* [get_property $instance ref_name]]} continue
  set group top
  regexp {^(u_port[0-9]+)/} [get_full_name $pin] -> group

  # The flops take the rising edge at their pin. A falling-edge flop sees the clock's fall as that edge.
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[string trim $text] eq ""} continue
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f} $line -> clock_name source early late]} {
      fail "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {![dict exists $edges $clock_name] || ![string is double -strict $early]} continue
    set edge [dict get $edges $clock_name $source]
    foreach key [list [list $clock_name all] [list $clock_name $group]] {
      dict lappend arrivals $key [list [expr {$early - $edge}] [expr {$late - $edge}] $early $late $source]
    }
  }
}
foreach clock_name $::env(TIMING_CLOCKS) {
  if {![dict exists $arrivals [list $clock_name all]]} { fail "clock $clock_name reaches no flop in mode $mode" }
}

# Judge the spread and insertion of each clock, and of each group where it has several
set summary [open $out.summary w]
foreach clock_name $::env(TIMING_CLOCKS) {
  set groups [lsort [lmap key [dict keys $arrivals] {
    expr {[lindex $key 0] eq $clock_name && [lindex $key 1] ne "all" ? [lindex $key 1] : [continue]} }]]
  if {[llength $groups] > 1} { set groups [linsert $groups 0 all] }
  foreach group $groups {
    set values [dict get $arrivals [list $clock_name $group]]
    set early [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]]
    set late [tcl::mathfunc::max {*}[lmap value $values { lindex $value 1 }]]
    set spread [expr {$late - $early}]
    set verdict [expr {$spread <= $skew_limit && $late <= $insertion_limit ? "MET" : "MISS"}]
    set line [format "%-8s %-5s %-13s %-8s %6d  %7.3f %7.3f %7.3f  %s" $mode $corner $clock_name $group \
      [llength $values] $early $late $spread $verdict]
    puts $summary "clock $line"
    puts "$name: $line"
  }
}

# Time from the latest rising edge of each phase to the earliest of the next one, around the ring
set phases [lsort [lmap clock_name $::env(TIMING_CLOCKS) {
  expr {[string match shift_phase* $clock_name] ? $clock_name : [continue]} }]]
foreach phase $phases next [concat [lrange $phases 1 end] [lindex $phases 0]] {
  if {[llength $phases] < 2} break
  set latest [tcl::mathfunc::max {*}[lmap value [dict get $arrivals [list $phase all]] {
    expr {[lindex $value 4] eq "^" ? [lindex $value 3] : [continue]} }]]
  set earliest [tcl::mathfunc::min {*}[lmap value [dict get $arrivals [list $next all]] {
    expr {[lindex $value 4] eq "^" ? [lindex $value 2] : [continue]} }]]
  if {[dict get $edges $next ^] <= [dict get $edges $phase ^]} {
    set earliest [expr {$earliest + 1e9 * [[get_clocks $next] period]}]
  }
  set apart [expr {$earliest - $latest}]
  set verdict [expr {$apart >= $phase_gap ? "MET" : "MISS"}]
  set line [format "%-8s %-5s %-13s %-13s %7.3f %7.3f %7.3f  %s" $mode $corner $phase $next $latest $earliest \
    $apart $verdict]
  puts $summary "phase $line"
  puts "$name: $line"
}
close $summary
