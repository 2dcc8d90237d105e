VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 127008 171990 ) ;
COMPONENTS 5 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 60480 40500 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 62640 40500 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 60480 43200 ) N ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 62640 43200 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 64800 43200 ) N ;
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
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( u_sync.meta CLK ) ( second CLK ) ( third CLK ) ( plain CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( u_sync.meta SE ) ( second SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_q ( first QN ) ( u_sync.meta SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.meta QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( second SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( third QN ) + USE SIGNAL ;
END NETS
END DESIGN
