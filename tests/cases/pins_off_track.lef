VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO pin_case_off
  CLASS BLOCK ;
  SIZE 4.968 BY 10.824 ;
  PIN west_m4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.212 0.200 10.236 ;
    END
  END west_m4
  PIN north_m5
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.428 10.624 1.452 10.824 ;
    END
  END north_m5
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.000 4.968 1.100 ;
    END
  END VDD
END pin_case_off
END LIBRARY
