# A chain of two scan flops with a lock-up latch between them, behind a hold buffer, and a
# second latch named as a lock-up latch that sits on functional wires and on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stray_latch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - scan_lockup_x DLLx1_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - _2_ NAND2x1_ASAP7_75t_R + PLACED ( 12960 3240 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 1500 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 2000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 2500 0 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 3000 0 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - core_clock ( clkbuf_0_clk Y ) ( flop0 CLK ) ( flop1 CLK ) ( scan_lockup_0 CLK ) ( scan_lockup_x CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - flop0_qn ( flop0 QN ) ( hold1 A ) ( _1_ A ) ;
    - flop0_held ( hold1 Y ) ( scan_lockup_0 D ) ;
    - scan_lockup_0_q ( scan_lockup_0 Q ) ( flop1 SI ) ;
    - flop1_qn ( flop1 QN ) ( scan_out_buffer_0 A ) ( _2_ B ) ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
    - loop ( _1_ Y ) ( flop1 D ) ( flop0 D ) ( scan_lockup_x D ) ;
    - latched ( scan_lockup_x Q ) ( _2_ A ) ;
    - result ( _2_ Y ) ( PIN result ) ;
END NETS
END DESIGN
