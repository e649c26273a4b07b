VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 90720 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 864 89370 N DO 1080 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_window fakeregfile_128x64 + PLACED ( 864 20016 ) N ;
    - u_delay fakeregfile_32x46 + PLACED ( 20000 20016 ) E ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 9504 20250 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 40000 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 60024 45360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 45360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 60024 86400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -32 -32 ) ( 32 32 ) + PLACED ( 60016 45000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( u_window wclk ) ( u_window rclk ) ( u_delay wclk ) ( u_delay rclk ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
END NETS
END DESIGN
