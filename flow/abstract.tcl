# Block views

source $::env(FLOW_DIR)/common.tcl
read_db $::env(STAGE_INPUT)

# Time the ports against the built tree, on the extracted wires of the routed block
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# Write this corner's timing view, and the LEF with the slow one
set role $::env(LIB_CORNER)
write_timing_model -library_name $::env(DESIGN)_$role -cell_name $::env(DESIGN) $build_dir/$::env(DESIGN)_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$::env(DESIGN).lef
}
