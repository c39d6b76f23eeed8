# Port partition settings

set design port_partition

# outline of the RTL freeze
set die_height 1200.0
set target_utilization 0.52
set utilization_tolerance 0.02
set die_width 749.76
set core_margin_x 10.08
set core_margin_y 7.56

# SRAMs
set exchange_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set bitmap_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set halo_pin_side 20.0
set halo_other_side 10.0

# pins
set pin_layer_vertical Metal2
set pin_size {0.20 1.00}
set south_pins {rx_data* rx_ctrl* rx_valid egress_request* egress_allow* egress_valid egress_data*}
set north_pins {admit_* reg_* bist_* scan_in* scan_out* test_mode scan_enable clk rst_n}

# routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set top_supply_layer TopMetal1

# power grid
set rail_width 0.44
set strap_m5_width 1.80
set strap_m5_pitch 22.68
set row_height 3.78
set strap_m5_core_pitch 45.36
set strap_m5_core_offset 13.23
set strap_tm1_width 3.28
set strap_tm1_pitch 45.60

# scan
set scan_chains 8
set scan_core_clock clk

# placement
set place_density 0.60

# clock tree and repair
set clock_skew_bound 0.3
set hold_margin 0.10

# routing capacity kept back on each layer
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
