# Hand-off SDC of one level and mode

set name handoff_sdc
source [file join [file dirname [info script]] handoff_session.tcl]
set sources $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
if {![llength $sources]} { fail "no SDC files for the mode" }
require_files $sources
puts "handoff: writing $mode SDC for $level"
read_level

# Read the mode's constraints against the built tree and the extracted wires, as sign-off does, so that the port
# budgets take the register nearest the mean clock arrival as their reference pin
read_strictly read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach sdc $sources { read_strictly read_sdc $sdc }
set_propagated_clock [all_clocks]

# Read the SPEF again, because the loads that the SDC set after it are timed wrongly until then
read_strictly read_spef $::env(HANDOFF_SPEF)

# Write the constraints as the timer holds them, under a header of their own
set raw $out.raw
write_sdc -no_timestamp $raw
set channel [open $raw]
set body [read $channel]
close $channel
file delete $raw
set channel [open $out w]
puts $channel "# $level, $mode mode"
puts $channel "#"
puts $channel "# Written from the routed netlist and its SPEF, with the clocks propagated, from:"
foreach sdc $sources { puts $channel "#   [file tail [file dirname $sdc]]/[file tail $sdc]" }
puts $channel "# Port delays count from the clock's arrival at the named -reference_pin, the register nearest the mean"
puts $channel "# arrival. Times are in ns and capacitances in pF."
puts -nonewline $channel $body
close $channel

# Keep the figures for the check, which reads the written file in a session of its own
set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel [join [timing_figures] "\n"]
close $channel
puts "handoff: wrote $out, [llength [split [string trim $body] "\n"]] lines"
