# Small top layout with four partitions for the GDS merge's failure tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 37800 ) ;
COMPONENTS 5 ;
    - u_part0 prx_part + FIXED ( 2000 2000 ) N ;
    - u_part1 prx_part + FIXED ( 26000 2000 ) N ;
    - u_part2 prx_part + FIXED ( 50000 2000 ) N ;
    - u_part3 prx_part + FIXED ( 74000 2000 ) N ;
    - case_buffer sg13g2_buf_1 + PLACED ( 48000 26460 ) N ;
END COMPONENTS
PINS 1 ;
    - case_out + NET case_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 300 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 1 ;
    - case_out ( PIN case_out ) ( case_buffer X ) ;
END NETS
END DESIGN
