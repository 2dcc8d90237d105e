VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- first INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
- second INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) FS ;
- third INVx1_ASAP7_75t_SL + PLACED ( 3240 0 ) FS ;
- fourth INVx1_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
END COMPONENTS
END DESIGN
