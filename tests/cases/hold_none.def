# The layout of hold_two_drivers.def with its hold cell renamed, for make hold-cells-cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idw_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - first BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - second BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare1 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - sink SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - in_a ( PIN in_a ) ( first A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( second A ) + USE SIGNAL ;
    - joined ( first Y ) ( second Y ) ( spare1 A ) + USE SIGNAL ;
    - delayed ( spare1 Y ) ( sink D ) + USE SIGNAL ;
END NETS
END DESIGN
