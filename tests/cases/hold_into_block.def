# A hold cell on a path into a block pin at the top, for make hold-cells-cases.
# The flop SDFHx1 stands in for the hardened block (--block), so that the
# case needs no block LEF.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN biak_idw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - first BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - block SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - sc_rd_ready + NET sc_rd_ready + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - sc_rd_ready ( PIN sc_rd_ready ) ( first A ) + USE SIGNAL ;
    - buffered ( first Y ) ( hold1 A ) + USE SIGNAL ;
    - delayed ( hold1 Y ) ( block D ) + USE SIGNAL ;
END NETS
END DESIGN
