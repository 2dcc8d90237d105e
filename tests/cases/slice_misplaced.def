VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122256 171990 ) ;
COMPONENTS 6 ;
    - bank0 fakeram_256x128 + FIXED ( 0 2160 ) FN ;
    - bank1 fakeram_256x128 + FIXED ( 0 86400 ) N ;
    - bank2 fakeram_256x128 + FIXED ( 105516 2160 ) N ;
    - bank3 fakeram_256x128 + FIXED ( 105516 86400 ) N ;
    - cell0 INVx1_ASAP7_75t_R + PLACED ( 17280 40500 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 60480 40500 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 61140 171790 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 61140 200 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 50016 171790 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst ( PIN rst ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
