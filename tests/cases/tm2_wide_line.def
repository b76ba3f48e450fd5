# TopMetal2 line for the slot width check: a 40 um collector line, over the 30 um above which the kit
# wants slits, beside a 20 um line that passes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 40000 + SHAPE STRIPE ( 10000 40000 ) ( 290000 40000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 10000 120000 ) ( 290000 120000 ) ;
END SPECIALNETS
END DESIGN
