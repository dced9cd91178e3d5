# Two scan flops on a clock buffer, a hold buffer in front of a scan input and a gate that no
# step of the flow names, between the flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stray_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - patch_gate NAND2x1_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 1500 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 2000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - core_clock ( clkbuf_0_clk Y ) ( flop0 CLK ) ( flop1 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ;
    - scan_in ( PIN scan_in ) ( flop0 SI ) ;
    - flop0_qn ( flop0 QN ) ( hold1 A ) ( patch_gate A ) ;
    - flop0_held ( hold1 Y ) ( flop1 SI ) ;
    - patched ( patch_gate Y ) ( _1_ A ) ( patch_gate B ) ;
    - loop ( _1_ Y ) ( flop1 D ) ( flop0 D ) ;
END NETS
END DESIGN
