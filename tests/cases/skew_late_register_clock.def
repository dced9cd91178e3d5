# The register clock passes seven buffers and the core clock one, so the register flops
# are clocked about 150 ps after the core flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - core_root BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - core_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - core_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - register_stage0 BUFx2_ASAP7_75t_R + PLACED ( 2160 8640 ) N ;
    - register_stage1 BUFx2_ASAP7_75t_R + PLACED ( 4320 8640 ) N ;
    - register_stage2 BUFx2_ASAP7_75t_R + PLACED ( 6480 8640 ) N ;
    - register_stage3 BUFx2_ASAP7_75t_R + PLACED ( 8640 8640 ) N ;
    - register_stage4 BUFx2_ASAP7_75t_R + PLACED ( 10800 8640 ) N ;
    - register_stage5 BUFx2_ASAP7_75t_R + PLACED ( 12960 8640 ) N ;
    - register_stage6 BUFx2_ASAP7_75t_R + PLACED ( 15120 8640 ) N ;
    - register_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 6480 ) N ;
    - register_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 1000 0 ) N ;
    - csr_clk + NET csr_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 1500 0 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( core_root A ) ;
    - core_clock ( core_root Y ) ( core_flop0 CLK ) ( core_flop1 CLK ) ;
    - core_data ( core_flop0 QN ) ( core_flop1 D ) ;
    - core_loop ( core_flop1 QN ) ( core_flop0 D ) ;
    - csr_clk ( PIN csr_clk ) ( register_stage0 A ) ;
    - register_tap0 ( register_stage0 Y ) ( register_stage1 A ) ;
    - register_tap1 ( register_stage1 Y ) ( register_stage2 A ) ;
    - register_tap2 ( register_stage2 Y ) ( register_stage3 A ) ;
    - register_tap3 ( register_stage3 Y ) ( register_stage4 A ) ;
    - register_tap4 ( register_stage4 Y ) ( register_stage5 A ) ;
    - register_tap5 ( register_stage5 Y ) ( register_stage6 A ) ;
    - register_clock ( register_stage6 Y ) ( register_flop0 CLK ) ( register_flop1 CLK ) ;
    - register_data ( register_flop0 QN ) ( register_flop1 D ) ;
    - register_loop ( register_flop1 QN ) ( register_flop0 D ) ;
END NETS
END DESIGN
