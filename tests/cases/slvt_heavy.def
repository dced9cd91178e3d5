# Half of the standard cells are SLVT, against a limit of 32%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fast0 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - fast2 BUFx4_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - middle0 INVx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - slow0 INVx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - slow1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
END COMPONENTS
END DESIGN
