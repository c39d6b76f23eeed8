# ECO steps on a routed database

# Connections of every net, with the places of its cells, to find afterwards the nets whose wiring no longer fits
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins "port:[$bterm getName]" }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Take the detailed wires off every net that is new or whose pins changed or moved, so that the router wires it again
proc unwire_changed_nets {before} {
  set after [net_signatures]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend changed $name
    }
  }
  return $changed
}

# Hold every released cell in place
proc lock_released_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
  }
}

# Keep repair from resizing or removing the locked cells, and from buffering the nets that join only them, so that
# it works on the ECO's own logic. Returns the locked cells.
proc protect_locked_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setDoNotTouch 1
      lappend locked $inst
    }
  }
  set ::protected_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set released 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] ne "LOCKED"} { set released 0; break }
    }
    if {$released} {
      $net setDoNotTouch 1
      lappend ::protected_nets $net
    }
  }
  puts "eco: [llength $locked] released cells and [llength $::protected_nets] of their nets held"
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  foreach net $::protected_nets { $net setDoNotTouch 0 }
}

# Remove the cells that drove only what the ECO rewired: start at the old input nets and walk back through cells whose
# outputs no longer reach anything. Registers, macros and clock cells are never removed.
proc sweep_dead_logic {nets} {
  set block [ord::get_db_block]
  set removed 0
  set pending [lmap name $nets { $block findNet $name }]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *gcp* [$master getName]]} continue
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_used 1 }
    }
    if {$outputs_used} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend pending {*}$inputs
  }
  puts "eco: removed $removed cells that drove nothing"
  return $removed
}

# Start each new cell at the mean of the placed pins it connects to, for the legalizer to take from there. Cells
# that reach only other new cells wait for a later round.
proc place_near_pins {cells} {
  set waiting $cells
  while {[llength $waiting]} {
    set next {}
    set placed {}
    foreach inst $waiting {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
          lassign [$neighbour getLocation] nx ny
          incr x $nx
          incr y $ny
          incr count
        }
      }
      if {$count == 0} {
        lappend next $inst
      } else {
        lappend placed [list $inst [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
    if {![llength $placed]} { error "eco: [llength $next] new cells connect to no placed cell" }
    foreach entry $placed {
      lassign $entry inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set waiting $next
  }

  # Pull the new cells together: each moves to the mean of all the cells it connects to, new ones included, so that
  # a cone's inner nets stay short
  for {set round 0} {$round < $::eco_place_rounds} {incr round} {
    foreach inst $cells {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          lassign [$neighbour getLocation] nx ny
          incr x $nx
          incr y $ny
          incr count
        }
      }
      if {$count} { $inst setLocation [expr {$x / $count}] [expr {$y / $count}] }
    }
  }
}

# Source of a clock net: the first driver behind it that is not a buffer, or its port
proc clock_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "undriven:[$net getName]" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { return "cell:[$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

# Hang each new register on the nearest leaf of its clock's tree (a buffer that drives no other buffer) that has room
# below the fanout limit, so that its clock wire stays as short as its neighbours'
proc attach_to_nearest_leaf {registers limit} {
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
    lappend leaves [list $net $driver $sinks [clock_source $net]]
  }
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set source [clock_source [$clock getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver sinks leaf_source
      if {$leaf_source ne $source || ($sinks >= $limit && $net ne [$clock getNet])} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "eco: no leaf of $source has room for [$inst getName]" }
    if {$best ne [$clock getNet]} {
      $clock disconnect
      $best setDoNotTouch 0
      $clock connect $best
      set leaves [lmap leaf $leaves {
        expr {[lindex $leaf 0] eq $best ? [lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]] : $leaf}
      }]
    }
    puts "eco: [$inst getName] on [$best getName], [format %.1f [to_um $best_distance]] um from its buffer"
  }
}

# Add a cluster of spare cells around a point, each input tied low by a tie cell of its own. Names carry the
# cluster, so the floorplan check can count them by region.
proc add_spare_cluster {cluster x y masters tie} {
  set block [ord::get_db_block]
  set cells {}
  set index 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no spare master $name" }
    set spare [odb::dbInst_create $block $master "spare_${cluster}_$index"]
    set low [odb::dbInst_create $block [[ord::get_db] findMaster $tie] "spare_${cluster}_${index}_tie"]
    set net [odb::dbNet_create $block "spare_${cluster}_${index}_low"]
    foreach iterm [$low getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    foreach inst [list $spare $low] {
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus PLACED
      lappend cells $inst
    }
    incr index
  }
  return $cells
}

# Find the next flop of a chain, or the scan output, behind a net: through buffers and inverters that repair put in
proc scan_successor {net out_bus} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match "$out_bus\\\[*" [$port getName]]} { return [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        foreach term [[$iterm getInst] getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
        }
      }
    }
  }
  return {}
}

# Write the scan chains as they stand, from each scan_in port through the flops' scan inputs to scan_out
proc describe_scan_chains {in_bus out_bus description} {
  set block [ord::get_db_block]
  set out [open $description w]
  puts $out "# chain scan_in scan_out length"
  set ports [lmap term [$block getBTerms] { expr {[string match "$in_bus\\\[*" [$term getName]] ? [$term getName] : [continue]} }]
  set chain 0
  foreach port [lsort -dictionary $ports] {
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
    incr chain
  }
  close $out
}
