# Two chains on clk. Chain 1 breaks after its first flop, whose output reaches only logic,
# and the next flop takes its scan input from a tie cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - gate0 NAND2xp33_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - tie0 TIELOx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ;
    - data ( PIN data ) ( flop0 D ) ( flop2 D ) ( gate0 B ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - flop0_qn ( flop0 QN ) ( flop1 SI ) ( flop1 D ) ;
    - flop1_qn ( flop1 QN ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) ;
    - flop2_qn ( flop2 QN ) ( gate0 A ) ;
    - gate0_y ( gate0 Y ) ( flop3 D ) ;
    - tie0_lo ( tie0 L ) ( flop3 SI ) ;
    - flop3_qn ( flop3 QN ) ( scan_out_buffer_1 A ) ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
