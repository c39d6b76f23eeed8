VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 744960 1200000 ) ;
COMPONENTS 8 ;
    - u_exchange.u_way0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 10080 406220 ) W ;
    - u_exchange.u_way1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 10080 1071920 ) N ;
    - u_exchange.u_bitmap.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 10500 277440 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 140000 500000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 400000 300000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 400000 200000 ) N ;
    - u_sync.u_stage1 sg13g2_sdfrbpq_1 + PLACED ( 500000 200000 ) N ;
    - u_sync.u_stage2 sg13g2_sdfrbpq_1 + PLACED ( 520000 200000 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 20160 1199500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 500 ) N ;
    - egress_valid + NET egress_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 40320 500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal5 ( -900 -500 ) ( 900 500 ) + FIXED ( 300000 600000 ) N ;
END PINS
END DESIGN
