# Power estimate of a placed level

source $::env(FLOW_DIR)/common.tcl

set mode $::env(POWER_MODE)
set out $::env(POWER_OUT)
file mkdir [file dirname $out]

# Read the placed database and the mode's constraints
if {![file exists $::env(POWER_DB)]} { error "power_estimate: no database $::env(POWER_DB)" }
read_db $::env(POWER_DB)
foreach sdc $::env(POWER_SDC) { read_sdc $sdc }
source $platform/setRC.tcl
estimate_parasitics -placement

set registers [get_cells -quiet * -filter "ref_name =~ sg13g2_*df*"]
set scan_flops [get_cells -quiet * -filter "ref_name =~ sg13g2_sdf*"]
puts "power_estimate: $mode mode, corner $::env(LIB_CORNER), [llength $registers] registers, [llength $scan_flops] scan flops"

if {$mode eq "func"} {

  # Annotate the registers from the workload's window, and propagate the rest
  foreach path [list $::env(POWER_VCD) $::env(POWER_VCD).window] {
    if {![file exists $path]} { error "power_estimate: no activity file $path" }
  }
  set stream [open $::env(POWER_VCD).window]
  lassign [read $stream] begin end
  close $stream
  read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)

  # Copy the trace's activity back through a port or fanout buffer. The buffer's output kept the register's net
  # name, so the register output itself has no name in the trace.
  set copied 0
  foreach pin [get_pins -quiet -of_objects $registers -filter "direction == output"] {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { continue }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set buffer [get_cells -of_objects $load]
      if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} { continue }
      set activity [get_property [get_pins -of_objects $buffer -filter "direction == output"] activity]
      if {[lindex $activity 2] ne "vcd"} { continue }
      set_power_activity -pins $pin -density [expr {[lindex $activity 0] * 1e-9}] -duty [lindex $activity 1]
      set written [lindex [get_property $pin activity] 0]
      if {abs($written - [lindex $activity 0]) > 0.01 * [lindex $activity 0]} {
        error "power_estimate: activity copied to [get_full_name $pin] reads back as $written, not [lindex $activity 0]"
      }
      incr copied
      break
    }
  }
  puts "power_estimate: $copied register outputs take the activity of the buffer they drive"

} elseif {$mode eq "shift"} {

  # Hold the functional inputs, and fill the chains at random on the shift phase
  set shift_clock $::env(POWER_SHIFT_CLOCK)
  if {![llength [get_clocks -quiet $shift_clock]]} { error "power_estimate: no clock $shift_clock in the shift constraints" }
  set fill $::env(POWER_SHIFT_ACTIVITY)
  set_power_activity -input -activity 0.0 -duty 0.0
  set_power_activity -input_ports [get_ports scan_in*] -activity $fill -duty 0.5 -clock $shift_clock
  set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] \
    -activity $fill -duty 0.5 -clock $shift_clock

  # Hold the functional enables off, as the test mode does
  set macros [get_cells -quiet * -filter "ref_name =~ RM_IHPSG13_*"]
  set enables [get_pins -quiet -of_objects $macros -filter "name == A_MEN || name == A_WEN || name == A_REN"]
  if {[llength $enables] != 3 * [llength $macros]} {
    error "power_estimate: [llength $macros] SRAMs have [llength $enables] functional enables, not three each"
  }
  if {[llength $enables]} { set_power_activity -pins $enables -activity 0.0 -duty 0.0 }
  puts "power_estimate: [llength $enables] functional enables of [llength $macros] SRAMs held off"

  # Enable the BIST port for a write-through access on every shift clock. The step registers are scan flops, so a
  # load can hold step_enable, step_write and step_read high for as long as its bits say.
  set bist_duty $::env(POWER_SHIFT_BIST_DUTY)
  if {![string is double -strict $bist_duty] || $bist_duty < 0 || $bist_duty > 1} {
    error "power_estimate: the BIST duty must lie between 0 and 1, not $bist_duty"
  }
  set bist_enables [get_pins -quiet -of_objects $macros \
    -filter "name == A_BIST_EN || name == A_BIST_MEN || name == A_BIST_WEN || name == A_BIST_REN"]
  if {[llength $bist_enables] != 4 * [llength $macros]} {
    error "power_estimate: [llength $macros] SRAMs have [llength $bist_enables] BIST enables, not four each"
  }
  if {[llength $bist_enables]} { set_power_activity -pins $bist_enables -activity 0.0 -duty $bist_duty }

  # Clock each SRAM at the rate of the clock that reaches it. The top's clock muxes see the test controls at 0 in
  # this propagation, so its SRAM clock pins would otherwise read as stopped.
  foreach pin [get_pins -quiet -of_objects $macros -filter "name == A_CLK || name == A_BIST_CLK"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "power_estimate: [get_full_name $pin] is reached by [llength $clocks] clocks of the shift constraints, not one"
    }
    set clock [lindex $clocks 0]
    lassign [$clock waveform] rise fall
    set high [expr {$fall > $rise ? $fall - $rise : $fall - $rise + [$clock period]}]
    set_power_activity -pins $pin -activity 2.0 -duty [expr {$high / [$clock period]}] -clock [get_property $clock name]
  }
  puts "power_estimate: BIST ports of [llength $macros] SRAMs enabled with duty $bist_duty on every shift clock"

} else {
  error "power_estimate: POWER_MODE must be func or shift, not $mode"
}

# Count the registers whose outputs carry their own activity
set annotated 0
foreach pin [get_pins -quiet -of_objects $registers -filter "direction == output"] {
  if {[lindex [get_property $pin activity] 2] in {vcd saif user}} { incr annotated }
}
set outputs [llength [get_pins -quiet -of_objects $registers -filter "direction == output"]]
set annotated_pct [expr {$outputs ? 100.0 * $annotated / $outputs : 0.0}]
puts [format "power_estimate: %d of %d register outputs annotated (%.1f%%)" $annotated $outputs $annotated_pct]
report_activity_annotation
if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
  error "power_estimate: only $annotated_pct% of the register outputs have activity, so the power is not known"
}

# Count the hardened blocks, whose power comes from their own run
set block_copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(POWER_BLOCK_MASTER)} { incr block_copies }
}

# Report the power and write it instance by instance
report_power -digits 4
report_power -digits 4 > $out.rpt
set table [open $out.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set sram_total 0.0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} { set sram_total [expr {$sram_total + [lindex $power 3]}] }
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
}
close $table
if {$total <= 0} { error "power_estimate: the power of [[ord::get_db_block] getName] is zero" }
puts [format "power_estimate: SRAMs draw %.3f mW of it" [expr {$sram_total * 1e3}]]

# Write the summary that the IR script reads
set summary [open $out.summary w]
puts $summary [format "level %s\nmode %s\ncorner %s\ntotal_mw %.4f\nannotated_pct %.1f\nblock_copies %d\ndatabase %s" \
  [[ord::get_db_block] getName] $mode $::env(LIB_CORNER) [expr {$total * 1e3}] $annotated_pct $block_copies \
  $::env(POWER_DB)]
close $summary
puts [format "power_estimate: %s %s at %s: %.3f mW" [[ord::get_db_block] getName] $mode $::env(LIB_CORNER) \
  [expr {$total * 1e3}]]
