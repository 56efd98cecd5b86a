VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glomma_cdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 200000 ) ( 100000 200000 ) ( 100000 100000 ) ( 200000 100000 ) ( 200000 0 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 197370 FS DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_macro fakeram7_256x32 + PLACED ( 40000 40000 ) S ;
    - u_in_notch BUFx2_ASAP7_75t_R + PLACED ( 150000 150000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20364 250 ) N ;
    - pf_valid + NET pf_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 150012 99750 ) N ;
END PINS
NETS 2 ;
    - fill_valid ( PIN fill_valid ) ( u_buffer A ) ;
    - pf_valid ( PIN pf_valid ) ( u_buffer Y )
      + ROUTED M8 ( 20000 2500 ) ( 150000 * ) ;
END NETS
END DESIGN
