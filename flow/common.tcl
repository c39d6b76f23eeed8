# Common session setup

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

set_thread_count $::env(PNR_THREADS)

# Find a macro view: the LEF in the platform first, the Liberty in the kit's SRAM folder first. The platform's
# copy of the 256x64 SRAM's Liberty limits its data outputs to 6.4e-14 pF, which no wire meets.
proc macro_view {macro kind {corner slow_1p08V_125C}} {
  if {$kind eq "lib" && [string match fast* $corner]} { set corner fast_1p32V_m55C }
  set name [expr {$kind eq "lef" ? "$macro.lef" : "${macro}_$corner.lib"}]
  set folders [list $::platform/$kind $::sram_dir/$kind]
  if {$kind eq "lib"} { set folders [lreverse $folders] }
  foreach folder $folders {
    if {[file exists $folder/$name]} { return $folder/$name }
  }
  error "no $kind view of $macro for $corner"
}

# Find instances by their master's name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Read the technology and cell views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) { read_lef [macro_view $macro lef] }
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }

# Load one corner, or several (CORNERS) as timing corners named by their role. A block's Liberty path holds @ROLE@
# for the role.
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set roles $::env(CORNERS)
  define_corners {*}$roles
} else {
  set roles [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "slow"}]
}
foreach role $roles {
  set corner [dict get $corners $role]
  set scope [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
  read_liberty {*}$scope $platform/lib/sg13g2_stdcell_$corner.lib
  foreach macro $::env(SRAM_MACROS) { read_liberty {*}$scope [macro_view $macro lib $corner] }
  foreach lib $::env(EXTRA_LIBS) { read_liberty {*}$scope [string map [list @ROLE@ $role] $lib] }
}
set corner [dict get $corners [lindex $roles 0]]

# Load the design at the start of a stage
proc load_design {} {
  if {$::env(STAGE_INPUT) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(STAGE_INPUT)
  }
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl

  # Let the tool estimate wires by the extraction rules, where it can, so that placement and global routes
  # foretell the routed timing
  if {[info exists ::env(PNR_ESTIMATE_HOOK)]} { source $::env(PNR_ESTIMATE_HOOK) }
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $::build_dir/$name.odb"
}

# Earliest and latest arrival of a clock at its registers, those inside blocks too, derates included
proc clock_arrivals {clock role} {
  set file [file join $::build_dir clock_latency.tmp]
  report_clock_latency -clock $clock -corner $role -include_internal_latency -digits 3 > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $file
  set early {}
  set late {}
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      lappend early $low
      lappend late $high
    }
  }
  if {$early eq ""} { return {} }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Print the slack and clock figures of a stage for each loaded corner
proc report_stage {stage {clocks {}}} {
  if {$clocks eq ""} { set clocks [lmap clock [all_clocks] { get_name $clock }] }
  foreach role $::roles {
    set arrival {}
    puts [format "figures: %s %s setup %.3f tns %.3f hold %.3f" $stage $role \
      [worst_slack -max -corner $role] [total_negative_slack -max -corner $role] [worst_slack -min -corner $role]]
    foreach clock $clocks {
      set arrivals [clock_arrivals $clock $role]
      if {$arrivals eq ""} continue
      lassign $arrivals early late
      puts [format "figures: %s %s clock %s insertion %.3f to %.3f spread %.3f" $stage $role $clock $early $late \
        [expr {$late - $early}]]
      dict set arrival $clock [list $early $late]
    }

    # Each shift phase against the next one, around the ring
    set phases [lsort [lmap clock $clocks { expr {[string match shift_phase* $clock] ? $clock : [continue]} }]]
    foreach phase $phases next [concat [lrange $phases 1 end] [lindex $phases 0]] {
      if {$phase eq "" || ![dict exists $arrival $phase] || ![dict exists $arrival $next]} continue
      set step [expr {1e9 * ([lindex [[get_clocks $next] waveform] 0] - [lindex [[get_clocks $phase] waveform] 0])}]
      if {$step <= 0} { set step [expr {$step + 1e9 * [[get_clocks $phase] period]}] }
      set apart [expr {$step + [lindex [dict get $arrival $next] 0] - [lindex [dict get $arrival $phase] 1]}]
      puts [format "figures: %s %s phases %s to %s apart %.3f" $stage $role $phase $next $apart]
    }
  }
}
