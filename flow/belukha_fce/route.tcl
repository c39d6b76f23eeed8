# Top routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/belukha_fce/setup.tcl
load_design
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Cut resistances for the extraction of the routed wires; they stay in the database for the final stage
foreach {layer ohms} $cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# Put a diode beside each partition input and beside each gate that a partition drives. The partition's abstract
# does not show the gates behind its pins fully, so a net across its edge can break the antenna rule in the GDS
# while the checks here pass.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_diode_$::diodes"]
  $diode setLocation [um $x] [um $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach name $partitions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {2 * $y > [$box yMin] + [$box yMax] ? [$box yMax] + [um 4] : [$box yMin] - [um 8]}]
      add_diode $net [to_um $x] [to_um $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$load eq $iterm || ![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $net [to_um $x] [to_um $y]
      }
    }
  }
}
puts "route: $diodes diodes at the partitions' pins"
global_connect
detailed_placement

# Route globally and judge congestion and timing before going on
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global
report_checks -path_delay max -sort_by_slack -group_path_count 5 -corner slow > $build_dir/global_setup.rpt

# Repair what the global routes break, then route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repaired

# Cure antenna ratios with diodes while the routes are still global
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/global_antennas.rpt

# Route in detail, then repair on the extracted wires with the router's own step, where the tools give one
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
if {[info exists ::env(PNR_ROUTED_REPAIR_HOOK)]} { source $::env(PNR_ROUTED_REPAIR_HOOK) }

# Fill the rows with plain fillers, because decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/route_antennas.rpt
detailed_route -check_only -output_drc $build_dir/route_drc_final.rpt

save_stage route
