VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_11um ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 449712 350000 ) ;
COMPONENTS 4 ;
    - u_part_sw bf_part + FIXED ( 864 2160 ) N ;
    - u_part_nw bf_part + FIXED ( 864 179480 ) N ;
    - u_part_se bf_part + FIXED ( 338256 2160 ) FN ;
    - u_part_ne bf_part + FIXED ( 338256 172800 ) FN ;
END COMPONENTS
END DESIGN
