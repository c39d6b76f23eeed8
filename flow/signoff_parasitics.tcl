# Routed repair on sign-off's parasitics

# Extract the routed database with OpenROAD, as sign-off does, and read the result at each corner with sign-off's
# capacitance scale. The router's own extraction gives the top's small nets about 3% more capacitance than
# sign-off's, which over 25 stages of the fold paths from the partitions made the repair add buffers that sign-off
# did not need.
proc read_signoff_parasitics {rules scales} {
  set def $::build_dir/eco_extract.def
  set raw $::build_dir/eco_extracted.spef
  write_def $def

  set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
  foreach macro $::env(SRAM_MACROS) { lappend lefs [macro_view $macro lef] }
  lappend lefs {*}$::env(EXTRA_LEFS)

  set script [open $::build_dir/eco_extract.tcl w]
  puts $script "foreach lef [list $lefs] { read_lef \$lef }"
  puts $script [list read_def $def]
  puts $script [list foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} \
    {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  puts $script [list extract_parasitics -ext_model_file $rules]
  puts $script [list write_spef $raw]
  puts $script {puts "extraction finished"}
  close $script

  file delete -force $raw
  catch {exec openroad -no_init -no_splash -exit $::build_dir/eco_extract.tcl > $::build_dir/eco_extract.log 2>@1}
  set log [open $::build_dir/eco_extract.log]
  set text [read $log]
  close $log
  if {![file exists $raw] || ![string match "*extraction finished*" $text]} {
    error "eco: the extraction of $def failed, see $::build_dir/eco_extract.log"
  }

  dict for {corner factor} $scales {
    set scaled $::build_dir/eco_$corner.spef
    exec python3 $::env(FLOW_DIR)/../scripts/scale_spef.py --factor $factor $raw $scaled
    read_spef -corner $corner $scaled
  }
}

# Repair the ECO's logic on the routed wires for a number of rounds, each followed by routing of what it changed.
# Hold repair here aims just under zero: above zero the repair pads every end that meets hold narrowly against
# coupling and wire estimates, which sign-off's own parasitics leave no room for.
proc repair_on_signoff_parasitics {rules scales rounds} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    read_signoff_parasitics $rules $scales
    report_stage eco_routed_$round
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin -0.001
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/eco_drc.rpt -verbose 0
  }
  read_signoff_parasitics $rules $scales
  report_stage eco_routed
  report_checks -path_delay max -group_path_count 20 -format end > $::build_dir/eco_setup_ends.rpt
  report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $::build_dir/eco_setup.rpt
}
