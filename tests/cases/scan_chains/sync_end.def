# Two chains on clk. Chain 0 passes a lock-up latch and a hold buffer and then ends on the
# first stage of a synchronizer, whose second stage heads chain 1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sync_end ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_sync.stable SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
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
    - clk ( PIN clk ) ( flop0 CLK ) ( scan_lockup_0 CLK ) ( u_sync.meta CLK ) ( u_sync.stable CLK ) ( flop1 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( u_sync.meta SE ) ( u_sync.stable SE ) ( flop1 SE ) ;
    - data ( PIN data ) ( flop0 D ) ( u_sync.meta D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - flop0_qn ( flop0 QN ) ( scan_lockup_0 D ) ( flop1 D ) ;
    - scan_lockup_0_q ( scan_lockup_0 Q ) ( hold0 A ) ;
    - hold0_y ( hold0 Y ) ( u_sync.meta SI ) ;
    - meta_qn ( u_sync.meta QN ) ( u_sync.stable D ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.stable SI ) ;
    - stable_qn ( u_sync.stable QN ) ( flop1 SI ) ;
    - flop1_qn ( flop1 QN ) ( scan_out_buffer_1 A ) ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
