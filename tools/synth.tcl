# Synthesis script

# Read the settings from the environment
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sources [split [string trim $::env(SYNTH_FILES)]]
set sdc_file $::env(SYNTH_SDC)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner slow_1p08V_125C

set_thread_count $::env(SYNTH_THREADS)

# Read the libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef -library $sram_dir/lef/$macro.lef
}

# Keep every register of the RTL under its own name, stored with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave flops plain for the scan swap, and keep the kit's clock gates for the wrappers alone
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_results > $out_dir/synth_results.rpt
