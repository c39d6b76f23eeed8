# ECO steps of release 1.2

# Remove the cells that drove only what the ECO rewired, as sweep_dead_logic does, but keep nets by name, since a
# net can be reached twice and be gone by the second time
proc sweep_dead_logic_by_name {names} {
  set block [ord::get_db_block]
  set removed 0
  set pending $names
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *gcp* [$master getName]]} continue
    if {[string match spare_* [$driver getName]]} continue
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_used 1 }
    }
    if {$outputs_used} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend pending {*}$inputs
  }
  puts "eco: removed $removed cells that drove nothing"
  return $removed
}

# Describe the first count chains from their scan_in ports; at the top the other scan ports lead into the partitions
proc describe_first_chains {in_bus out_bus count description} {
  set block [ord::get_db_block]
  set out [open $description w]
  puts $out "# chain scan_in scan_out length"
  for {set chain 0} {$chain < $count} {incr chain} {
    set port "$in_bus\[$chain\]"
    set net [[$block findBTerm $port] getNet]
    set order {}
    while 1 {
      lassign [scan_successor $net $out_bus] kind found
      if {$kind eq "flop"} {
        lappend order [$found getName]
        set net [[$found findITerm Q] getNet]
      } elseif {$kind eq "port"} {
        set end $found
        break
      } else {
        error "eco: the chain from $port stops after [llength $order] flops"
      }
      if {[llength $order] > 100000} { error "eco: the chain from $port loops" }
    }
    puts $out "chain $chain $port $end [llength $order]"
    foreach name $order { puts $out "  $name" }
    puts "eco: chain $chain from $port to $end has [llength $order] flops"
  }
  close $out
}

# Repair the ECO's logic on extracted wires timed as sign-off times them at the slow corner: the same rules and cut
# resistances, and the capacitance unit scaled by the factor
proc repair_with_signoff_capacitance {rules factor rounds} {
  # take the kit's cut resistances, as sign-off's extraction does, in place of the platform's
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set extracted $::build_dir/eco_extracted.spef
  set scaled $::build_dir/eco_scaled.spef
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -ext_model_file $rules
    write_spef $extracted
    exec python3 $::env(FLOW_DIR)/../scripts/scale_spef.py --factor $factor $extracted $scaled
    read_spef $scaled
    report_stage eco_routed_$round
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/eco_drc.rpt -verbose 0
  }
  extract_parasitics -ext_model_file $rules
  write_spef $extracted
  exec python3 $::env(FLOW_DIR)/../scripts/scale_spef.py --factor $factor $extracted $scaled
  read_spef $scaled
  report_stage eco_routed
  report_checks -path_delay max -group_path_count 20 -format end > $::build_dir/eco_setup_ends.rpt
  report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $::build_dir/eco_setup.rpt
}

# Clock each new register from the nearest leaf buffer of its own tree that has room for it under the fanout
# limit. The edits hang a new register on its neighbour's leaf, which may be full, so a register does not count
# against the leaf that it sits on while its leaf is chosen.
proc attach_within_fanout {registers limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
      }
    }
    if {$driver eq "" || $buffers || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    dict set leaves [$net getName] [list $driver $sinks [clock_source $net]]
  }
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set current [[$clock getNet] getName]
    set source [clock_source [$clock getNet]]
    if {[dict exists $leaves $current]} {
      dict set leaves $current [lreplace [dict get $leaves $current] 1 1 [expr {[lindex [dict get $leaves $current] 1] - 1}]]
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf driver sinks leaf_source
      if {$leaf_source ne $source || $sinks >= $limit} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "eco: no leaf of $source has room for [$inst getName]" }
    if {$best ne $current} {
      set net [$block findNet $best]
      $clock disconnect
      $net setDoNotTouch 0
      $clock connect $net
    }
    dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
    puts "eco: [$inst getName] on $best, [format %.1f [to_um $best_distance]] um from its buffer"
  }
}
