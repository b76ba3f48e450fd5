# Top floorplan test input: a die 20 sites too wide for 1.6:1, a one-row core at 64.5%, a VSS tap 10 um short of the north edge and a VDD tap across a VSS line
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN imb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2852160 1776600 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 155 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_registers._0101_ sg13g2_buf_16 + PLACED ( 26400 3780 ) N ;
    - u_registers._0102_ sg13g2_buf_16 + PLACED ( 38400 3780 ) N ;
    - u_registers._0103_ sg13g2_buf_16 + PLACED ( 50400 3780 ) N ;
    - u_registers._0104_ sg13g2_buf_16 + PLACED ( 62400 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -20000 ) ( 10000 0 )
        + FIXED ( 476960 1776600 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -20000 ) ( 10000 0 )
        + FIXED ( 1421280 1776600 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -20000 ) ( 10000 0 )
        + FIXED ( 2365600 1776600 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 20000 )
        + FIXED ( 713040 0 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 80000 )
        + FIXED ( 2129520 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 -20000 ) ( 10000 0 )
        + FIXED ( 600000 1776600 ) N ;
    - VSS.extra1 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + LAYER TopMetal2 ( -10000 -30000 ) ( 10000 -10000 )
        + FIXED ( 1500000 1776600 ) N ;
    - VSS.extra2 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + LAYER TopMetal2 ( -10000 -20000 ) ( 10000 0 )
        + FIXED ( 2500000 1776600 ) N ;
    - VSS.extra3 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 20000 )
        + FIXED ( 1000000 0 ) N ;
    - VSS.extra4 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 20000 )
        + FIXED ( 2600000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 300000 13780 ) ( 900000 13780 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 1900000 65780 ) ( 2400000 65780 ) ;
END SPECIALNETS
END DESIGN
