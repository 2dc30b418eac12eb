# ==============================================================
# floorplan_clock_port_bare.def  bad input of the floorplan check
# ==============================================================

# The partition column as the flow places it, with clk_core meeting its
# port buffer and clk_scan meeting the root clock mux and the management
# clock mux directly, as it did until r34
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179280 746820 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1604 BY 1 STEP 54 0 ;

COMPONENTS 13 ;
    - u_chan_0 mrt_chan + FIXED ( 90720 1152 ) N ;
    - u_chan_1 mrt_chan + FIXED ( 90720 94848 ) N ;
    - u_chan_2 mrt_chan + FIXED ( 90720 188544 ) N ;
    - u_chan_3 mrt_chan + FIXED ( 90720 282240 ) N ;
    - u_chan_4 mrt_chan + FIXED ( 90720 375936 ) N ;
    - u_chan_5 mrt_chan + FIXED ( 90720 469632 ) N ;
    - u_chan_6 mrt_chan + FIXED ( 90720 563328 ) N ;
    - u_chan_7 mrt_chan + FIXED ( 90720 657024 ) N ;
    - clock_port_buffer BUFx4_ASAP7_75t_L + PLACED ( 30024 372870 ) N ;
    - root_mux AO22x2_ASAP7_75t_L + PLACED ( 31320 372870 ) N ;
    - mgmt_mux OA222x2_ASAP7_75t_L + PLACED ( 32616 372870 ) N ;
    - root_buffer BUFx16f_ASAP7_75t_L + PLACED ( 33912 372870 ) N ;
    - mgmt_buffer BUFx4_ASAP7_75t_L + PLACED ( 36504 372870 ) N ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 373410 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 373890 ) N ;
END PINS

NETS 4 ;
    - clk_core ( PIN clk_core ) ( clock_port_buffer A ) + USE SIGNAL ;
    - clock_port ( clock_port_buffer Y ) ( root_mux A1 ) + USE SIGNAL ;
    - clk_scan ( PIN clk_scan ) ( root_mux B1 ) ( mgmt_mux C1 ) + USE SIGNAL ;
    - clock_root ( root_mux Y ) ( root_buffer A ) + USE SIGNAL ;
END NETS

END DESIGN
