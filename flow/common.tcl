# Common session setup

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

set_thread_count $::env(PNR_THREADS)

# Find a macro view in the platform first, then in the kit's SRAM folder
proc macro_view {macro kind {corner slow_1p08V_125C}} {
  if {$kind eq "lib" && [string match fast* $corner]} { set corner fast_1p32V_m55C }
  set name [expr {$kind eq "lef" ? "$macro.lef" : "${macro}_$corner.lib"}]
  foreach folder [list $::platform/$kind $::sram_dir/$kind] {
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

set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner [dict get $corners [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "slow"}]]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) { read_liberty [macro_view $macro lib $corner] }
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }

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
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $::build_dir/$name.odb"
}
