VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glomma_cdp_tlb2k ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240030 160110 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 4405 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 158760 FS DO 4405 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tlb.u_ways_low.g_macro.u_macro fakeram7_256x256 + FIXED ( 74765 1104 ) FN ;
    - u_tlb.u_ways_high.g_macro.u_macro fakeram7_256x256 + FIXED ( 132015 1104 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - tlb_req_valid + NET tlb_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 50028 250 ) N ;
END PINS
NETS 3 ;
    - tlb_req_valid ( PIN tlb_req_valid ) ( u_buffer Y ) ;
    - way_low_read ( u_tlb.u_ways_low.g_macro.u_macro rd_out[0] ) ( u_buffer A ) ;
    - way_high_read ( u_tlb.u_ways_high.g_macro.u_macro rd_out[0] ) ;
END NETS
END DESIGN
