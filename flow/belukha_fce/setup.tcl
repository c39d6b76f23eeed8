# Top settings

set design belukha_fce

# outline
set south_band 140.0
set north_band 245.0
set aspect_ratio 2.0
set channel 30.24
set minimum_side 20.0
set core_margin_x 10.08
set core_margin_y 7.56

# macros
set partition_master port_partition
set partitions {u_port0 u_port1 u_port2 u_port3}
set login_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set lun_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_gap 20.0
set halo_pin_side 20.0
set halo_other_side 10.0

# pins
set pin_layer_vertical Metal2
set pin_size {0.20 1.00}
set north_order {clk rst_n test_clk scan_phase test_mode scan_enable scan_in* scan_out* tck tms tdi tdo trst_n}

# routing
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1
set top_supply_layer TopMetal2

# power grid
set rail_width 0.44
set strap_m5_width 1.80
set strap_m5_pitch 22.68
set strap_tm1_width 3.28
set strap_tm1_pitch 45.60
set strap_tm1_pair_offset 21.88
set strap_tm2_width 12.00
set strap_tm2_pitch 40.00
set strap_tm2_offset 20.00

# supply taps of the chip grid: strap centres (y) on the west and east edges, stub centres (x) on the north edge
set supply_taps {
  VDD {west {87.56 727.56} east {87.56 727.56} north {1037.00 2093.00}}
  VSS {west {67.56 747.56} east {67.56 747.56} north {1077.00 2133.00}}
}

# scan
set scan_chains 8
set scan_core_clock clk

# placement
set place_density 0.55

# clock tree and repair
set clock_skew_bound 0.2
set partition_clock_buffer sg13g2_buf_4
set top_clock_mux u_clock_control.u_mux_top.u_cell
set top_clock_delay_cell sg13g2_buf_1
set port0_phase_mux u_clock_control.u_mux_port0.u_cell
set port0_phase_delay_cell sg13g2_buf_1
set hold_margin 0.10

# Setup slack that the repair on extracted wires aims for. The flow extracts with the rules' capacitance, where
# sign-off adds 12% at the slow corner; flat timing reads the partitions' own clock arrivals; and grounded fill adds
# capacitance on the long wires between the partitions and the crossbar. On such a wire these cost 0.34 ns.
set routed_setup_margin 0.6

# Resistance of one cut, in ohms, as sign-off's extraction takes it: the extraction rules hold none, so without
# these the flow read a 2 mm wire from a partition to the crossbar 0.5 ns faster than sign-off
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# routing capacity kept back on each layer
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
