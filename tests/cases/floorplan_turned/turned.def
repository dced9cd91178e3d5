# A top with one recall SRAM on the west side left unmirrored (N where MY is planned) and one
# accelerator port on the east edge where the west is planned.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_turned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - recall_west fakeram7_64x256 + FIXED ( 2160 2160 ) N + HALO 2160 2160 2160 2160 ;
    - recall_east fakeram7_64x256 + FIXED ( 80000 2160 ) N + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 3 ;
    - acc_req_valid[0] + NET acc_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
    - acc_req_valid[1] + NET acc_req_valid[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 30000 ) N ;
    - h2d_req_valid + NET h2d_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 20000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
