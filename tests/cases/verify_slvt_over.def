VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN verify_slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 1404 1350 ) FS ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 1728 1350 ) FS ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 2052 1620 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_L + PLACED ( 3000 1620 ) N ;
END COMPONENTS
END DESIGN
