VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 30000 ) ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 2 ;
    - u_south block + FIXED ( 1000 0 ) N ;
    - u_north block + FIXED ( 1000 20000 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4000 0 ) ( 4000 30000 )
      NEW M6 0 + SHAPE STRIPE ( 4000 2000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 4000 6400 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 4000 28000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 4000 23600 ) via6_7_544_288_4_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 7000 0 ) ( 7000 30000 )
      NEW M6 0 + SHAPE STRIPE ( 7000 4200 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 7000 8600 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 7000 25800 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 7000 21400 ) via6_7_544_288_4_7_78_78 ;
END SPECIALNETS
END DESIGN
