VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO outline_case
  CLASS BLOCK ;
  SIZE 4.9685 BY 9.720 ;
  PIN west_m4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.024 0.200 9.048 ;
    END
  END west_m4
  PIN north_m5
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.440 9.520 1.464 9.720 ;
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
END outline_case
END LIBRARY
