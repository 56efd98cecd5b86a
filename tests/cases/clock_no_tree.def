VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glomma_cdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 20 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
    - flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - flop15 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - flop16 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - flop17 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
    - flop18 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - flop19 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 10000 250 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ( flop8 CLK ) ( flop9 CLK ) ( flop10 CLK ) ( flop11 CLK ) ( flop12 CLK ) ( flop13 CLK ) ( flop14 CLK ) ( flop15 CLK ) ( flop16 CLK ) ( flop17 CLK ) ( flop18 CLK ) ( flop19 CLK ) ;
END NETS
END DESIGN
