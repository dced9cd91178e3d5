VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 )
      NEW M6 288 + SHAPE STRIPE ( 0 6400 ) ( 10000 6400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 4200 ) ( 10000 4200 )
      NEW M6 288 + SHAPE STRIPE ( 0 8600 ) ( 10000 8600 ) ;
END SPECIALNETS
END DESIGN
