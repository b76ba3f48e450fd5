# TopMetal2 straps for the wide-line spacing check. Only the first pair breaks the rule: 10 um lines
# 4 um apart over 100 um. The 5 um lines 3 um apart are not wide, and the second 10 um pair runs
# side by side for 40 um only.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 20000 ) ( 110000 20000 )
    NEW TopMetal2 5000 + SHAPE STRIPE ( 10000 80000 ) ( 210000 80000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 140000 ) ( 50000 140000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 34000 ) ( 110000 34000 )
    NEW TopMetal2 5000 + SHAPE STRIPE ( 10000 88000 ) ( 210000 88000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 154000 ) ( 50000 154000 ) ;
END SPECIALNETS
END DESIGN
