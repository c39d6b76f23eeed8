# Setup slack at an ECO's endpoints, read with given parasitics and constraints

foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

# Report each listed endpoint's worst setup path, one line each
set pins {}
set names [open $::env(SLACK_ENDPOINTS)]
foreach name [split [read $names] "\n"] {
  if {$name eq ""} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} { puts "slack: no pin $name"; exit 1 }
  lappend pins $pin
}
close $names
report_checks -path_delay max -to $pins -format end -group_path_count 100000 -endpoint_path_count 1 -digits 4
