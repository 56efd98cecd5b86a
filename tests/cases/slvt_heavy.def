VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glomma_cdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 4160 2160 ) N ;
    - u_slow INVx1_ASAP7_75t_R + PLACED ( 6160 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 8160 2160 ) N ;
END COMPONENTS
END DESIGN
