# Check of a hand-off SDC in a session of its own

set name handoff_check
source [file join [file dirname [info script]] handoff_session.tcl]
set sdc $::env(HANDOFF_CHECK_SDC)
require_files [list $sdc]
puts "handoff: checking $mode SDC for $level"

# Refuse what another team's timer cannot read: a sourced file, an environment variable or an absolute path
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
  if {[string match "#*" $line]} continue
  if {[regexp {^\s*source\s|\$::env|\$env\(|\[\s*exec\s|[\s\{\"]/[A-Za-z]} $line]} {
    fail "$sdc depends on this machine: $line"
  }
}

# Read the netlist, the SDC and the SPEF, failing on any warning
read_level
read_strictly read_sdc $sdc
read_strictly read_spef $::env(HANDOFF_SPEF)
puts "handoff: $sdc read without a warning"

# Compare the timing with the writer's session on the source constraints. Warnings of timing itself, such as no
# common period of clk and tck, whose crossings have a maximum delay, arise in both sessions alike.
require_files [list $::env(HANDOFF_FIGURES)]
set channel [open $::env(HANDOFF_FIGURES)]
set expected [split [string trim [read $channel]] "\n"]
close $channel
set found [timing_figures]
foreach want $expected got $found {
  if {$want ne $got} { fail "timing differs from the source constraints: '$got', the writer had '$want'" }
}
puts "handoff: PASS: $level $mode: [lindex $found 0]"
