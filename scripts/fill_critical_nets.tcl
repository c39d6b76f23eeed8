# Nets of the paths that fill may not slow

set ::env(TIMING_NAME) fill_critical
source [file join [file dirname [info script]] flat_load.tcl]

# Take every path within the margin of its check at this corner
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set margin $::env(FILL_MARGIN)
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
puts "$name: [llength $paths] endpoints within $margin ns in mode $mode at $corner"

# Write each net of their data and clock paths under its level's own name
set blocks $::env(TIMING_BLOCK_INSTANCES)
set out [open $::env(TIMING_OUT) w]
set count 0
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      set full [get_full_name $net]
      set level belukha_fce
      foreach instance $blocks {
        if {[string match "$instance/*" $full]} {
          set level port_partition
          set full [string range $full [string length $instance/] end]
        }
      }
      if {![info exists seen($level,$full)]} {
        set seen($level,$full) 1
        puts $out "$level $full"
        incr count
      }
    }
  }
}
close $out
puts "$name: $count nets written to $::env(TIMING_OUT)"
