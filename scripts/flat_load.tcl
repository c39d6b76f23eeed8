# Flat timing session of the top

# A session reads one corner and one mode. The caller names itself in TIMING_NAME for its messages.
set name $::env(TIMING_NAME)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set_thread_count $::env(TIMING_THREADS)

proc fail {message} {
  puts "$::name: FAIL: $message"
  exit 1
}

# Check the inputs before reading any
set blocks $::env(TIMING_BLOCK_INSTANCES)
set inputs [concat $::env(TIMING_LIBS) $::env(TIMING_SDC) \
  [list $::env(TIMING_TOP_NETLIST) $::env(TIMING_TOP_SPEF) $::env(TIMING_BLOCK_NETLIST) $::env(TIMING_BLOCK_SPEF)]]
foreach file $inputs {
  if {![file exists $file]} { fail "no file $file" }
}
if {![llength $::env(TIMING_SDC)]} { fail "no SDC files for mode $mode" }
puts "$name: $mode mode at the $corner corner"

# Read the cells and link both netlists flat, the partition's module in place of its macro
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_BLOCK_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design $::env(TIMING_TOP)
foreach instance $blocks {
  if {![llength [get_cells -quiet $instance]]} { fail "no instance $instance in $::env(TIMING_TOP_NETLIST)" }
}

# Annotate the top's wires, then each copy's with the partition's own extraction
read_spef $::env(TIMING_TOP_SPEF)
foreach instance $blocks { read_spef -path $instance $::env(TIMING_BLOCK_SPEF) }

# Read the mode's constraints against the built tree, so that port budgets count from the mean register arrival,
# which now includes the partitions' registers
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Read the top's SPEF again, because a load set after the parasitics is timed wrongly until they are read again
read_spef $::env(TIMING_TOP_SPEF)

# Refuse a net that no SPEF reached, as a name the extraction does not share would leave it. An output that drives
# no net, such as a spare cell's, has nothing to annotate and is not counted.
set annotation $::env(TIMING_OUT).annotation
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "unparsed parasitic annotation report: [string trim $text]"
}
set missing 0
set unconnected 0
regexp {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $text -> pins
foreach pin_name [split [string trim $pins] "\n"] {
  set pin_name [string trim $pin_name]
  if {$pin_name eq ""} continue
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq "" || $net eq "NULL"} { incr unconnected } else { incr missing }
}
if {$missing + $unconnected != $listed} { fail "unparsed list of unannotated drivers ($listed found, [expr {$missing + $unconnected}] read)" }
if {$missing || $partial} { fail "$missing drivers without parasitics and $partial with some missing" }
if {$unconnected} { puts "$name: $unconnected outputs drive no net" }
puts "$name: [llength [get_cells -hierarchical *]] cells, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
