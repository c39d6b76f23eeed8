# Scan flops

# plain flop and its scan twin, with the same reset and outputs
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Area of a master once its flops are scan flops
proc scan_area {master} {
  set name [$master getName]
  if {[dict exists $::scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $::scan_twins $name]]
  }
  expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}
}

# Follow a flop's clock back to its source in shift, where every clock mux passes its A1 input. The result names the
# port and the clock gate ahead of a clock mux (a shift phase), if any.
proc shift_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  set behind_mux 0
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list undriven $gate] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_mux2_* { set behind_mux 1; set net [[$cell findITerm A1] getNet] }
      sg13g2_*lgcp_* {
        if {$behind_mux} { set gate [$cell getName] }
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
      default { return [list [$cell getName] $gate] }
    }
  }
  return [list undriven $gate]
}

# Follow a flop's clock back to its port outside shift, where every clock mux passes its A0 input
proc functional_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return undriven }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_mux2_* { set net [[$cell findITerm A0] getNet] }
      sg13g2_*lgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
      default { return [$cell getName] }
    }
  }
  return undriven
}

# Tell whether a flop takes the falling edge, by the inverters on its clock path in shift
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_mux2_* { set net [[$cell findITerm A1] getNet] }
      sg13g2_*lgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_buf_* { set net [[$cell findITerm A] getNet] }
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$cell findITerm A] getNet] }
      default { break }
    }
  }
  return $inverted
}

# Rebuild every flop of the main shift domain as its scan twin under the same name, because the twins have more pins
# than swapMaster accepts, and tie the enables to the scan enable port
proc replace_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set domains {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $name]} continue
    dict lappend domains [shift_clock_source $inst] $inst
  }
  set main ""
  dict for {source flops} $domains {
    if {$main eq "" || [llength $flops] > [llength [dict get $domains $main]]} { set main $source }
  }
  set replaced 0
  foreach inst [dict get $domains $main] {
    set twin [[ord::get_db] findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable
    incr replaced
  }
  dict for {source flops} $domains {
    if {$source ne $main} { puts "scan: [llength $flops] flops on $source stay plain, outside the main shift domain" }
  }
  lassign $main port gate
  puts "scan: replaced $replaced flops clocked from $port[expr {$gate eq {} ? {} : { through }}]$gate"
  return $main
}

# Stitch the scan flops into balanced chains by placement. A synchronizer's two stages stay together, so no chain ends
# on a first stage. Chain i takes a slab of the core from west to east, runs south through its western half and
# back north through its eastern half, so both of its ends lie near the north edge.
proc stitch_scan_chains {count enable_port in_bus out_bus description} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  # Collect the scan flops as units, pairing each synchronizer's stages
  set flops {}
  foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $::scan_twins [string map {sdf df} [[[$iterm getInst] getMaster] getName]]]} {
      lappend flops [$iterm getInst]
    }
  }
  set units {}
  set paired {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *u_stage1 $name]} {
      set second [$block findInst [string range $name 0 end-1]2]
      if {$second eq "NULL"} { error "scan: $name has no second stage" }
      lappend units [list $inst $second]
      dict set paired [$second getName] 1
    }
  }
  foreach inst $flops {
    if {![string match *u_stage1 [$inst getName]] && ![dict exists $paired [$inst getName]]} { lappend units [list $inst] }
  }
  set total [llength $flops]
  if {$total < $count} { error "scan: $total scan flops for $count chains" }

  # Order the units from west to east and cut them into slabs of equal length
  proc unit_x {unit} { lindex [[lindex $unit 0] getLocation] 0 }
  proc unit_y {unit} { lindex [[lindex $unit 0] getLocation] 1 }
  set units [lsort -integer -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $units]
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set slabs {}
  set index 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set want [expr {$base + ($chain < $extra ? 1 : 0)}]
    set slab {}
    set length 0
    while {$length < $want} {
      set unit [lindex $units $index]
      if {$length + [llength $unit] > $want} {
        # Swap the pair with the next single flop, so the slab ends exactly
        set next $index
        while {[llength [lindex $units $next]] != 1} { incr next }
        set single [lindex $units $next]
        set units [lreplace $units $next $next $unit]
        set unit $single
      }
      lappend slab $unit
      incr length [llength $unit]
      incr index
    }
    lappend slabs $slab
  }

  # Run each slab south in its western half and north in its eastern half, then wire it
  set out [open $description w]
  puts $out "# chain scan_in scan_out length"
  set chain 0
  foreach slab $slabs {
    set half [expr {[llength $slab] / 2}]
    set west [lsort -integer -decreasing -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} [lrange $slab 0 $half-1]]
    set east [lsort -integer -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} [lrange $slab $half end]]
    set order [concat {*}[concat $west $east]]

    # Put falling-edge flops at the tail of the chain. The scan pins are timed from the phase's rising edge, so a
    # falling-edge flop at the head would have to take its scan input within the 2.5 ns pulse.
    set falling [lmap inst $order { expr {[falling_edge $inst] ? $inst : [continue]} }]
    set rising [lmap inst $order { expr {[falling_edge $inst] ? [continue] : $inst} }]

    # End the chain on a flop of the core clock. The tester never reads scan_out outside shift, but a TAP register
    # on tck at the end would be a clock-domain crossing to the port, and a different one at each restitch.
    set last [lsearch -exact -all [lmap inst $rising { functional_clock_source $inst }] $::scan_core_clock]
    if {![llength $last]} { error "scan: chain $chain holds no flop of $::scan_core_clock" }
    set last [lindex $last end]
    set rising [concat [lreplace $rising $last $last] [list [lindex $rising $last]]]
    set order [concat $rising $falling]
    if {[functional_clock_source [lindex $order end]] ne $::scan_core_clock} {
      error "scan: chain $chain would end on [[lindex $order end] getName], which is not on $::scan_core_clock"
    }
    set scan_in [$block findBTerm "$in_bus\[[lindex $::scan_chain_numbers $chain]\]"]
    set scan_out [$block findBTerm "$out_bus\[[lindex $::scan_chain_numbers $chain]\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$inst getName]_scan"] }
      set previous [$q getNet]
    }

    # Hand the scan output from its tie cell to the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      if {[llength $loads] == 0} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    puts $out "chain $chain [$scan_in getName] [$scan_out getName] [llength $order]"
    foreach inst $order { puts $out "  [$inst getName]" }
    puts "scan: chain $chain has [llength $order] flops"
    incr chain
  }
  close $out
}
