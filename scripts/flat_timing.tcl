# Flat setup and hold of the top

set ::env(TIMING_NAME) flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(TIMING_OUT)
file mkdir [file dirname $out]

# Judge setup and hold at this corner, and keep each worst path
set summary [open $out.summary w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { fail "no $check paths in mode $mode at $corner" }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  if {![string is double -strict $slack]} { fail "unreadable $check slack '$slack'" }
  set tns [total_negative_slack -$delay]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set clock [get_property $worst endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  set verdict [expr {$slack < 0 ? "MISS" : "MET"}]
  set failing 0
  if {$slack < 0} {
    set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -slack_max 0.0]]
  }

  # Print the worst path in full to the log and to its own report
  puts "$name: worst $check path of $mode at $corner"
  report_checks -path_delay $delay -to [get_property $worst endpoint] -fields {slew cap} -digits 3
  report_checks -path_delay $delay -to [get_property $worst endpoint] -fields {slew cap} -digits 3 \
    > ${out}_$check.rpt

  set line [format "%-8s %-5s %-6s %8.3f %9.3f %6d  %-5s %s -> %s (%s)" $mode $corner $check $slack $tns $failing \
    $verdict $from $to $clock]
  puts $summary $line
  puts "$name: $line"
}
close $summary
