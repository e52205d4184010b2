# Abstract of the small partition layout for the GDS merge's failure tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO prx_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN prx_part 0 0 ;
  SIZE 20.16 BY 15.12 ;
  PIN case_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 3.85 0 4.15 0.3 ;
    END
  END case_in
  PIN case_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 11.85 0 12.15 0.3 ;
    END
  END case_out
  OBS
    LAYER Metal1 ;
      RECT 0 0 20.16 15.12 ;
  END
END prx_part

END LIBRARY
