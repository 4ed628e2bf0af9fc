VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idw_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - ready_q SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - valid_q SDFHx1_ASAP7_75t_L + PLACED ( 10800 1350 ) FS ;
END COMPONENTS

PINS 3 ;
    - qd_valid + NET qd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 19 )
        + PLACED ( 4812 10781 ) N ;
    - sc_rd_valid + NET sc_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 19 )
        + PLACED ( 9612 10781 ) N ;
    - sc_rd_ready + NET sc_rd_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 19 )
        + PLACED ( 14412 19 ) N ;
END PINS

NETS 3 ;
    - qd_valid ( PIN qd_valid ) ( valid_q D ) + USE SIGNAL ;
    - sc_rd_valid ( PIN sc_rd_valid ) ( ready_q QN ) + USE SIGNAL ;
    - sc_rd_ready ( PIN sc_rd_ready ) ( ready_q D ) + USE SIGNAL ;
END NETS

END DESIGN
