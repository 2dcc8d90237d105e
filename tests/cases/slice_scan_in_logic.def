VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 127008 171990 ) ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 60480 40500 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 62640 40500 ) N ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 60480 43200 ) N ;
    - fourth SDFHx1_ASAP7_75t_L + PLACED ( 62640 43200 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 61140 171790 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 61620 171790 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 62100 171790 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 62580 171790 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 63060 171790 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 63540 171790 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 64020 171790 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) ( fourth CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) ( fourth SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ( fourth D ) + USE SIGNAL ;
    - first_q ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( third SI ) + USE SIGNAL ;
    - third_q ( third QN ) ( fourth SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( fourth QN ) + USE SIGNAL ;
END NETS
END DESIGN
