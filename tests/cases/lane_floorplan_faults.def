# Partition floorplan with four faults for the floorplan check: SRAM 2 turned with its pins to the
# north, mbist_start on the north edge, a flop without scan, and that flop inside the south halo of
# SRAM 0. It holds too few cells for the utilization target as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN imb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2422560 412020 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 5027 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 735 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 4800 404460 N DO 735 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_delay.u_channel\[0\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 362880 289460 ) N ;
    - u_delay.u_channel\[1\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 789520 289460 ) N ;
    - u_delay.u_channel\[2\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1216160 289460 ) FS ;
    - u_delay.u_channel\[3\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1642800 289460 ) N ;
    - u_input.word_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 400320 283500 ) N ;
    - u_output.active_q sg13g2_sdfrbpq_1 + PLACED ( 2300160 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200130 ) N ;
    - mbist_start + NET mbist_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200240 411660 ) N ;
END PINS
NETS 2 ;
    - in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
    - mbist_start ( PIN mbist_start ) + USE SIGNAL ;
END NETS
END DESIGN
