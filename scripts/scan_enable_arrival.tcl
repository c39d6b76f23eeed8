# Arrival of scan_enable at its loads

set ::env(TIMING_NAME) scan_enable_arrival
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
set min_flops $::env(SCAN_ENABLE_MIN_FLOPS)
set lead_rule $::env(SCAN_ENABLE_LEAD)
set hold_rule $::env(SCAN_ENABLE_HOLD)
set capture_rule $::env(SCAN_ENABLE_CAPTURE_LEAD)
set port [get_ports scan_enable]

# Free scan_enable and launch it from a virtual clock with nothing outside the pin, in place of its budget on
# shift_phase0, so that an arrival holds only the input driver and the tree. The launch period equals the phase
# period, so each phase and test_clk have one capture edge after a launch at 0.
unset_case_analysis $port
set built_clocks [all_clocks]
create_clock -name scan_enable_launch -period 20.0
set_input_delay 0.0 -clock scan_enable_launch $port

# Classify a load by its cell and pin
proc load_class {pin cell cell_pin} {
  set name [get_full_name $pin]
  set group top
  regexp {^(u_port[0-9]+)/} $name -> group
  if {[string match sg13g2_sdf* $cell] && $cell_pin eq "SCE"} { return "flops $group" }
  if {[string match sg13g2_*gcp* $cell] && $cell_pin eq "SCE"} { return "clock gates" }
  if {[string match u_clock_control.u_mux_*/S $name]} { return "clock muxes" }
  if {[string match u_clock_control.phase_select* $name] && $cell_pin in {RESET_B SET_B}} { return "phase ring" }
  return other
}

# Walk the tree from the port through buffers and inverters and into the partitions, and keep each other input
# with the number of inversions before it. Antenna diodes have no output and are not loads.
set loads {}
set kinds {}
set diodes 0
set front [list [get_nets scan_enable] 0]
while {[llength $front]} {
  set next {}
  foreach {net inversions} $front {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_property $pin instance]
      set cell [get_property $instance ref_name]
      if {![dict exists $kinds $cell]} {
        set library_cell [get_lib_cells -quiet */$cell]
        if {![llength $library_cell]} {
          dict set kinds $cell block
        } elseif {[get_property $library_cell is_buffer]} {
          dict set kinds $cell buffer
        } elseif {[get_property $library_cell is_inverter]} {
          dict set kinds $cell inverter
        } elseif {![llength [get_lib_pins -quiet -of_objects $library_cell -filter "direction == output"]]} {
          dict set kinds $cell diode
        } else {
          dict set kinds $cell load
        }
      }
      switch [dict get $kinds $cell] {
        block {
          set inside [get_nets -quiet [get_full_name $pin]]
          if {[llength $inside]} { lappend next $inside $inversions }
        }
        buffer - inverter {
          set parity [expr {$inversions + ([dict get $kinds $cell] eq "inverter")}]
          foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} { lappend next $output_net $parity }
          }
        }
        diode { incr diodes }
        load {
          set cell_pin [get_property $pin lib_pin_name]
          dict set loads [get_full_name $pin] [list $pin [load_class $pin $cell $cell_pin] [expr {$inversions % 2}]]
        }
      }
    }
  }
  set front $next
}
puts "$name: [dict size $loads] loads, $diodes antenna diodes"

# Take the arrival of the port's rise and fall at each load
proc arrival {pin inverted} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set pattern {\(scan_enable_launch \^\) r (\S+):(\S+) f (\S+):(\S+)}
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set values [list $rise_early $rise_late $fall_early $fall_late]
  foreach value $values { if {![string is double -strict $value]} { return {} } }
  if {$inverted} { set values [concat [lrange $values 2 3] [lrange $values 0 1]] }
  return $values
}

set missing {}
dict for {load_name entry} $loads {
  lassign $entry pin class inverted
  set values [arrival $pin $inverted]
  if {![llength $values]} { lappend missing $load_name; continue }
  dict set loads $load_name [list $pin $class $inverted {*}$values]
}
if {[llength $missing]} {
  fail "[llength $missing] loads have no arrival from scan_enable, first [lrange $missing 0 4]"
}

# Launch and capture edge of a check, read from one path for each clock and active edge, because the timer picks
# the capture edge of hold differently across clocks of one period
proc active_edge {clock_pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 6 $clock_pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):" $text -> value] && [string is double -strict $value]} { return rise }
  return fall
}

proc edges {delay transition endpoint clock_name clock_pin} {
  set key [list $delay $transition $clock_name [active_edge $clock_pin $clock_name]]
  if {[dict exists $::edge_cache $key]} { return [dict get $::edge_cache $key] }
  with_output_to_variable text [list report_checks -${transition}_from $::port -to $endpoint -path_delay $delay \
    -format full -digits 6]
  set times [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $times] != 4} { fail "unparsed clock edges in the path to [get_full_name $endpoint]" }
  set pair [list [lindex $times 1] [lindex $times 3]]
  dict set ::edge_cache $key $pair
  puts [format "%s: %s %s checks on the %s of %s, launch at %.3f ns, capture at %.3f ns" $::name {*}[lrange $key 0 1] \
    [lindex $key 3] $clock_name {*}$pair]
  return $pair
}
set edge_cache {}

# Each timing check that the port reaches: the arrival from the launch and the required time from the capture edge
proc checks {delay transition} {
  set table {}
  foreach path [find_timing_paths -${transition}_from $::port -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set endpoint [get_property $path endpoint]
    lassign [edges $delay $transition $endpoint [get_name $clock] [get_property $path endpoint_clock_pin]] \
      launch capture
    dict set table [get_full_name $endpoint] [list [expr {[get_property $path arrival] - $launch}] \
      [expr {[get_property $path required] - $capture}]]
  }
  return $table
}

# Collect the checks with the clocks as built, then the capture checks with ideal clocks
set setup_rise [checks max rise]
set hold_fall [checks min fall]
unset_propagated_clock $built_clocks
set capture_fall [checks max fall]
set_propagated_clock $built_clocks
puts "$name: [dict size $setup_rise] setup and recovery checks, [dict size $hold_fall] hold checks,\
  [dict size $capture_fall] capture checks"

# Refuse a flop, clock gate or ring flop that no check times
set unconstrained {}
dict for {load_name entry} $loads {
  if {[lindex $entry 1] ni {"clock muxes" other} && ![dict exists $setup_rise $load_name]} {
    lappend unconstrained $load_name
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] loads are not timed from scan_enable, first [lrange $unconstrained 0 4]"
}

# Shift clock at a mux's shift input, from the edge at test_clk: earliest rise and latest fall
proc mux_clock {pin} {
  set shift_input [get_pins [file dirname [get_full_name $pin]]/A1]
  with_output_to_variable text [list report_arrival -digits 6 $shift_input]
  if {![regexp {\((shift_phase\d) \^\) r (\S+):} $text -> clock_name rise]
      || ![regexp {\(shift_phase\d v\) r \S+ f \S+:(\S+)} $text -> fall]
      || ![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no shift clock at [get_full_name $shift_input]"
  }
  set edge [expr {1e9 * [lindex [[get_clocks $clock_name] waveform] 0]}]
  return [list [expr {$rise - $edge}] [expr {$fall - $edge}]]
}

# Needs of each load, in ns at the test_clk and scan_enable pins. Before: the rise ahead of the load's own first
# shift edge. After: the time the port stays high past a shift edge, with the tree's own delay taken as zero.
# Capture: the fall ahead of a clk edge that reached the load at no delay.
set classes {}
set worst {}
dict for {load_name entry} $loads {
  lassign $entry pin class inverted rise_early rise_late fall_early fall_late
  if {$class eq "clock muxes"} {
    lassign [mux_clock $pin] clock_rise clock_fall
    set before [expr {$rise_late - $clock_rise}]
    set after $clock_fall
    set capture $fall_late
  } else {
    set before ""
    if {[dict exists $setup_rise $load_name]} {
      lassign [dict get $setup_rise $load_name] at required
      set before [expr {$at - $required}]
    }
    set after ""
    if {[dict exists $hold_fall $load_name]} {
      set after [lindex [dict get $hold_fall $load_name] 1]
    }
    set capture ""
    if {[dict exists $capture_fall $load_name]} {
      lassign [dict get $capture_fall $load_name] at required
      set capture [expr {$at - $required}]
    }
  }
  set latest [expr {max($rise_late, $fall_late)}]
  foreach group [list $class all] {
    dict incr classes $group
    foreach {key value} [list latest $latest rise $rise_late fall $fall_late before $before after $after \
        capture $capture] {
      if {$value eq ""} continue
      if {![dict exists $worst $group $key] || $value > [lindex [dict get $worst $group $key] 0]} {
        dict set worst $group $key [list $value $load_name]
      }
    }
  }
}

# Refuse a tree that misses the partitions' flops or a class of load
set flops 0
dict for {class count} $classes { if {[string match "flops *" $class]} { incr flops $count } }
if {$flops < $min_flops} { fail "$flops scan-enable pins of flops found, fewer than $min_flops" }
set expected [concat [list "flops top"] [lmap block $::env(SCAN_ENABLE_PARTITIONS) { list flops $block }] \
  [list "clock gates" "clock muxes" "phase ring"]]
foreach class $expected {
  if {![dict exists $classes $class]} { fail "no load of class $class" }
}

# Write the table of loads, then the rules with the worst need of each
proc worst_of {group key} {
  if {![dict exists $::worst $group $key]} { return [list "" -] }
  return [dict get $::worst $group $key]
}
proc figure {value} {
  if {$value eq ""} { return "      -" }
  return [format %7.3f $value]
}

set summary [open $out.summary w]
set others [lsort [lmap class [dict keys $classes] {
  expr {$class in $expected || $class eq "all" ? [continue] : $class} }]]
foreach class [concat $expected $others all] {
  lassign [worst_of $class latest] latest pin
  set line [format "%-14s %6d %s %s %s  %s %s %s  %s" $class [dict get $classes $class] \
    [figure [lindex [worst_of $class rise] 0]] [figure [lindex [worst_of $class fall] 0]] [figure $latest] \
    [figure [lindex [worst_of $class before] 0]] [figure [lindex [worst_of $class after] 0]] \
    [figure [lindex [worst_of $class capture] 0]] $pin]
  puts $summary "load  $line"
  puts "$name: $line"
}
foreach {key rule text} [list before $lead_rule "rise before the first shift pulse" \
    after $hold_rule "high after the last shift pulse" capture $capture_rule "fall before the capture pulse"] {
  lassign [worst_of all $key] need pin
  set verdict [expr {$need <= $rule ? "MET" : "MISS"}]
  set line [format "%-33s %7.3f %7.3f %7.3f  %-4s %s" $text $need $rule [expr {$rule - $need}] $verdict $pin]
  puts $summary "rule  $line"
  puts "$name: $line"
}
close $summary

# Keep the full path to the worst load of each rule, the capture rule's with ideal clocks as it was timed
set report [open $out.rpt w]
foreach {key delay transition ideal} {before max rise 0 after min fall 0 capture max fall 1} {
  lassign [worst_of all $key] need pin
  set load [lindex [dict get $loads $pin] 0]
  puts $report "\n$key: [format %.3f $need] ns at $pin"
  if {$ideal} { unset_propagated_clock $built_clocks }
  if {[lindex [dict get $loads $pin] 1] eq "clock muxes"} {
    foreach mux_pin [list $load [get_pins [file dirname $pin]/A1]] {
      with_output_to_variable text [list report_arrival -digits 3 $mux_pin]
      puts $report "arrival at [get_full_name $mux_pin]\n$text"
    }
  } else {
    with_output_to_variable text [list report_checks -${transition}_from $port -to $load -path_delay $delay \
      -format full_clock_expanded -digits 3]
    puts $report $text
  }
  if {$ideal} { set_propagated_clock $built_clocks }
}
close $report
