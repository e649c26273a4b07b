VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 756 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 108 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1458 108 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1728 108 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 108 378 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1458 378 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 1728 378 ) FS ;
END COMPONENTS
END DESIGN
