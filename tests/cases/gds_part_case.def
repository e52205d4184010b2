# Small partition layout for the GDS merge's failure tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 3 ;
    - case_inverter sg13g2_inv_1 + PLACED ( 2880 3780 ) N ;
    - case_buffer sg13g2_buf_1 + PLACED ( 5760 3780 ) N ;
    - case_fill sg13g2_fill_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - case_in + NET case_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 300 )
        + PLACED ( 4000 0 ) N ;
    - case_out + NET case_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 300 )
        + PLACED ( 12000 0 ) N ;
END PINS
NETS 2 ;
    - case_in ( PIN case_in ) ( case_inverter A ) ;
    - case_out ( PIN case_out ) ( case_buffer X ) ;
END NETS
END DESIGN
