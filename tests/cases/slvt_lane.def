VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 594 540 ) N ;
- slow_0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
- fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
- fast_2 INVx1_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
