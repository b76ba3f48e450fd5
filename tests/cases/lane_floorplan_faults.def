# Partition floorplan with five faults for the floorplan check: SRAM 2 turned with its pins to the
# north, mbist_start on the north edge, a flop without scan, that flop inside the south halo of
# SRAM 0, and scan chain 0 three flops long where the other chains hold one. It holds too few cells for
# the utilization target as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN imb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2422560 412020 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 5027 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 735 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 4800 404460 N DO 735 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_delay.u_channel\[0\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 362880 289460 ) N ;
    - u_delay.u_channel\[1\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 789520 289460 ) N ;
    - u_delay.u_channel\[2\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1216160 289460 ) FS ;
    - u_delay.u_channel\[3\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1642800 289460 ) N ;
    - u_input.word_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 400320 283500 ) N ;
    - u_output.flag_q sg13g2_sdfrbpq_1 + PLACED ( 2200320 3780 ) N ;
    - u_output.slot_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 2217600 3780 ) N ;
    - u_output.slot_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 2234880 3780 ) N ;
    - u_output.type_q sg13g2_sdfrbpq_1 + PLACED ( 2252160 3780 ) N ;
    - u_output.valid_q sg13g2_sdfrbpq_1 + PLACED ( 2269440 3780 ) N ;
    - u_output.active_q sg13g2_sdfrbpq_1 + PLACED ( 2300160 3780 ) N ;
END COMPONENTS
PINS 10 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200130 ) N ;
    - mbist_start + NET mbist_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1200240 411660 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 20160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 23940 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 27720 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 31500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 35280 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 39060 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 42840 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2422200 46620 ) N ;
END PINS
NETS 12 ;
    - in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
    - mbist_start ( PIN mbist_start ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_output.flag_q SCD ) + USE SIGNAL ;
    - u_output.flag ( u_output.flag_q Q ) ( u_output.slot_q\[0\] SCD ) + USE SIGNAL ;
    - u_output.slot\[0\] ( u_output.slot_q\[0\] Q ) ( u_output.slot_q\[1\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_output.slot_q\[1\] Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_output.active_q SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_output.active_q Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_output.type_q SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_output.type_q Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_output.valid_q SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_output.valid_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
