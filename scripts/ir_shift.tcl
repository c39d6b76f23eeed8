# Static IR drop at the functional and the shift power

source $::env(FLOW_DIR)/common.tcl

set share_pct $::env(IR_SHARE_PCT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)
set out $::env(IR_OUT)
file mkdir $out

proc fail {message} {
  puts "ir_shift: FAIL: $message"
  error "ir_shift: $message"
}

# Read a summary of power_estimate.tcl
proc read_summary {path} {
  if {![file exists $path]} { fail "no power summary $path" }
  set stream [open $path]
  set summary [dict create]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} { dict set summary {*}$line }
  }
  close $stream
  foreach key {mode corner total_mw annotated_pct} {
    if {![dict exists $summary $key]} { fail "$path has no $key" }
  }
  if {![string is double -strict [dict get $summary total_mw]] || [dict get $summary total_mw] <= 0} {
    fail "$path gives no power above zero"
  }
  if {[dict get $summary annotated_pct] < $::env(IR_MIN_ANNOTATED_PCT)} {
    fail "$path has activity on only [dict get $summary annotated_pct]% of the register outputs"
  }
  return $summary
}

# Read the level and the powers of both modes
if {![file exists $::env(IR_DB)]} { fail "no database $::env(IR_DB)" }
read_db $::env(IR_DB)
set block [ord::get_db_block]
set level [$block getName]

set modes {func shift}
foreach mode $modes {
  set own($mode) [read_summary $::env(IR_[string toupper $mode])]
  set total($mode) [dict get $own($mode) total_mw]
  set block_mw($mode) 0.0
}

# Count each hardened block with the power of its own run
set block_copies {}
if {$::env(IR_BLOCK_MASTER) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_BLOCK_MASTER)} { lappend block_copies [$inst getName] }
  }
  if {![llength $block_copies]} { fail "$level has no instance of $::env(IR_BLOCK_MASTER)" }
  foreach mode $modes {
    set block_mw($mode) [dict get [read_summary $::env(IR_BLOCK_[string toupper $mode])] total_mw]
    set total($mode) [expr {$total($mode) + [llength $block_copies] * $block_mw($mode)}]
  }
}

foreach mode $modes {
  puts [format "ir_shift: %s %s power %.3f mW at %s (%d blocks of %.3f mW)" $level $mode $total($mode) \
    [dict get $own($mode) corner] [llength $block_copies] $block_mw($mode)]
}
set higher [expr {$total(shift) > $total(func) ? "shift" : "func"}]
puts [format "ir_shift: shift/func ratio %.3f, %s power the higher" [expr {$total(shift) / $total(func)}] $higher]

# Solve both modes, because the lower total can still put the worse hot spot on a rail
set solved $modes
if {[info exists ::env(IR_MODE)] && $::env(IR_MODE) ne ""} { set solved [list $::env(IR_MODE)] }
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
set limit_mv [expr {10.0 * $share_pct * $supply}]
set worst_mv -1.0
set worst_mode ""
set failed {}

foreach mode $solved {
  puts [format "ir_shift: %s %s power scaled by %g to %.3f mW" $level $mode $scale [expr {$scale * $total($mode)}]]

  # Give every instance its scaled power
  set table_path [file rootname $::env(IR_[string toupper $mode])].tsv
  if {![file exists $table_path]} { fail "no instance table $table_path" }
  set stream [open $table_path]
  gets $stream
  set given 0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master internal switching leakage watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$table_path names $name, which $level lacks" }
    if {$master eq $::env(IR_BLOCK_MASTER)} continue
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    incr given
  }
  close $stream
  if {$given + [llength $block_copies] != [llength [$block getInsts]]} {
    fail "$table_path gives powers to $given cells and [llength $block_copies] blocks of the [llength [$block getInsts]] in $level"
  }
  foreach name $block_copies {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $block_mw($mode) * 1e-3}]
  }
  puts "ir_shift: powers given to $given cells and [llength $block_copies] blocks"
  file mkdir $out/$mode

  # Analyse each rail from the level's sources
  foreach net {VDD VSS} voltage [list $supply 0.0] {
    set options {}
    set taps $::env(IR_SOURCES_$net)
    if {[llength $taps]} {

      # Write each tap as a square the width of the strap under it
      set vsrc [open $out/$net.vsrc w]
      set tap_widths {}
      foreach tap $taps {
        lassign $tap layer x y
        set width 0
        foreach wire [[$block findNet $net] getSWires] {
          foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[um $x] < [$box xMin] || [um $x] > [$box xMax] || [um $y] < [$box yMin] || [um $y] > [$box yMax]} continue
            set width [to_um [expr {min([$box getDX], [$box getDY])}]]
          }
        }
        if {$width == 0} { fail "the $net tap ($layer $x $y) lies on no $layer wire of $net" }
        puts $vsrc [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $voltage]
        lappend tap_widths $width
      }
      close $vsrc
      lappend options -vsrc $out/$net.vsrc
      set fed "at [llength $taps] taps"
    } else {
      set fed "over its pins"
    }

    # Solve the rail and find its worst instance pin
    set voltages $out/$mode/$net.voltage.csv
    set currents $out/$mode/$net.current.csv
    file delete $voltages $currents
    analyze_power_grid -net $net -voltage_file $voltages -error_file $out/$mode/$net.errors.txt -enable_em \
      -em_outfile $currents {*}$options
    if {![file exists $voltages]} { fail "analyze_power_grid wrote no voltages for $net at the $mode power" }
    set stream [open $voltages]
    set header [split [string map {" " ""} [gets $stream]] ,]
    set column [lsearch $header Voltage]
    set name_column [lsearch $header Instance]
    set x_column [lsearch $header Xlocation]
    set y_column [lsearch $header Ylocation]
    if {$column < 0 || $name_column < 0 || $x_column < 0 || $y_column < 0} {
      fail "cannot read the voltage file of $net: $header"
    }
    set drop_mv -1.0
    set pins 0
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      set value [lindex $fields $column]
      if {![string is double -strict $value]} { fail "cannot read the voltage file of $net: $line" }
      incr pins
      set this_mv [expr {1e3 * abs($value - $voltage)}]
      if {$this_mv > $drop_mv} {
        set drop_mv $this_mv
        set where "[lindex $fields $name_column] ([lindex $fields $x_column], [lindex $fields $y_column])"
      }
    }
    close $stream
    if {!$pins} { fail "the voltage file of $net holds no pins" }

    # Sum the current that leaves each tap's square through the wires that cross its edge. The square is twice the
    # width of the wire under the tap, because the solver may put the source node where a stub joins its strap.
    if {[llength $taps]} {
      if {![file exists $currents]} { fail "analyze_power_grid wrote no currents for $net at the $mode power" }
      set squares {}
      foreach tap $taps width $tap_widths {
        lassign $tap layer x y
        lappend squares [list $layer [expr {$x - $width}] [expr {$y - $width}] [expr {$x + $width}] [expr {$y + $width}]]
      }
      set tap_ma [lrepeat [llength $taps] 0.0]
      set stream [open $currents]
      gets $stream
      while {[gets $stream line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
        if {![string is double -strict $amperes]} { fail "cannot read the current file of $net: $line" }
        set index 0
        foreach square $squares {
          lassign $square layer left bottom right top
          set in0 [expr {$layer0 eq $layer && $x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top}]
          set in1 [expr {$layer1 eq $layer && $x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top}]
          if {$in0 != $in1} { lset tap_ma $index [expr {[lindex $tap_ma $index] + 1e3 * abs($amperes)}] }
          incr index
        }
      }
      close $stream
      set expected_ma [expr {$scale * $total($mode) / ($supply > 0 ? $supply : 1.0)}]
      set sum_ma 0.0
      foreach tap $taps current $tap_ma {
        puts [format "ir_shift: %s %s tap (%s %s %s) carries %.2f mA" $level $net {*}$tap $current]
        set sum_ma [expr {$sum_ma + $current}]
      }
      puts [format "ir_shift: %s %s taps carry %.2f mA together, %.2f mA expected from the power" $level $net $sum_ma $expected_ma]
      if {abs($sum_ma - $expected_ma) > 0.05 * $expected_ma} {
        fail [format "the taps of %s carry %.2f mA, but the power draws %.2f mA" $net $sum_ma $expected_ma]
      }
    }

    set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
    puts [format "ir_shift: %s %s fed %s at the %s power: worst drop %.2f mV (%.3f%%) at %s over %d pins, limit %.2f mV (%.2f%%): %s" \
      $level $net $fed $mode $drop_mv [expr {0.1 * $drop_mv / $supply}] $where $pins $limit_mv $share_pct $verdict]
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst_mode $mode
    }
    if {$verdict ne "pass"} { dict lappend failed $mode $net }
  }
}

if {[dict size $failed]} {
  set places {}
  dict for {mode nets} $failed { lappend places "[join $nets " and "] at the $mode power" }
  fail [format "%s: the drop on %s exceeds %.2f mV (%.2f%% of %.2f V) at %g times the power" \
    $level [join $places " and on "] $limit_mv $share_pct $supply $scale]
}
puts [format "ir_shift: %s PASS, worst %.2f mV of %.2f mV at %g times the %s power" $level $worst_mv $limit_mv $scale $worst_mode]
