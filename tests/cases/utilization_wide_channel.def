# Two SRAMs stand for the slices of a row, 14.6 um apart where 12 um is the most.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - block_west fakeram7_64x256 + FIXED ( 2160 2160 ) N + HALO 2160 2160 2160 2160 ;
    - block_east fakeram7_64x256 + FIXED ( 50000 2160 ) N + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
