# Hand-off timing session

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners {slow typ fast}

proc fail {message} {
  puts "$::name: FAIL: $::level $::mode: $message"
  exit 1
}

# Run a read command, print what it said, and fail on an error or on any warning, such as a name that matches nothing
proc read_strictly {args} {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $args } result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -inline -line {^\[?(?:Warning|WARNING|Error|ERROR).*$} $text]
  if {$status} { lappend warnings $result }
  if {[llength $warnings]} { fail "[lindex $args 0] [lindex $args end]: [llength $warnings] messages, first: [lindex $warnings 0]" }
}

# Check that every input exists before reading any
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} { fail "no file $file" }
  }
}

# Read the cells of every corner and link the level's netlist
proc read_level {} {
  require_files [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) \
    {*}[lmap corner $::corners { set ::env(HANDOFF_LIBS_[string toupper $corner]) }]]
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) { read_strictly read_liberty -corner $corner $lib }
  }
  read_strictly read_verilog $::env(HANDOFF_NETLIST)
  read_strictly link_design $::level
}

# Figures that any change of constraints would move: worst slack and total negative slack of setup and hold at each
# corner, and the endpoints and ports that the constraints leave untimed
proc timing_figures {} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s setup %.4f %.4f hold %.4f %.4f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -generated_clocks }
  set untimed [lmap line [split $text "\n"] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }]
  lappend lines "untimed [llength $untimed] [lindex [exec sha256sum << [join $untimed "\n"]] 0]"
  lappend lines "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
  return $lines
}
