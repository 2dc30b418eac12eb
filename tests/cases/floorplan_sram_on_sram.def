# ==============================================================
# floorplan_sram_on_sram.def  bad input of the floorplan check
# ==============================================================

# The partition column and the tag column of the top as the flow places
# them, 1.104 um between SRAMs, with bank 2 moved 8.7 um down onto bank 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179280 746820 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1604 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
    - u_chan_0 mrt_chan + FIXED ( 90720 1152 ) N ;
    - u_chan_1 mrt_chan + FIXED ( 90720 94848 ) N ;
    - u_chan_2 mrt_chan + FIXED ( 90720 188544 ) N ;
    - u_chan_3 mrt_chan + FIXED ( 90720 282240 ) N ;
    - u_chan_4 mrt_chan + FIXED ( 90720 375936 ) N ;
    - u_chan_5 mrt_chan + FIXED ( 90720 469632 ) N ;
    - u_chan_6 mrt_chan + FIXED ( 90720 563328 ) N ;
    - u_chan_7 mrt_chan + FIXED ( 90720 657024 ) N ;
    - u_req_path.u_tag_store.g_bank\[0\].u_sram.u_macro fakeram7_128x64 + FIXED ( 21072 328560 ) N ;
    - u_req_path.u_tag_store.g_bank\[1\].u_sram.u_macro fakeram7_128x64 + FIXED ( 21072 351264 ) N ;
    - u_req_path.u_tag_store.g_bank\[2\].u_sram.u_macro fakeram7_128x64 + FIXED ( 21072 365280 ) N ;
    - u_req_path.u_tag_store.g_bank\[3\].u_sram.u_macro fakeram7_128x64 + FIXED ( 21072 396672 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 0 ;
END NETS

END DESIGN
