VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO supply_case
  CLASS BLOCK ;
  SYMMETRY X Y ;
  SIZE 21.816 BY 10.800 ;
  PIN west_m4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.004 0.240 5.028 ;
    END
  END west_m4
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.000 0.500 4.000 10.300 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 9.200 0.500 11.200 10.300 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 21.816 10.800 ;
    LAYER M2 ;
      RECT 0.000 0.000 21.816 10.800 ;
    LAYER M3 ;
      RECT 0.000 0.000 21.816 10.800 ;
    LAYER M4 ;
      RECT 0.000 0.000 21.816 4.932 ;
      RECT 0.312 4.932 21.816 5.100 ;
      RECT 0.000 5.100 21.816 10.800 ;
    LAYER M5 ;
      RECT 0.000 0.000 21.816 10.800 ;
    LAYER M6 ;
      RECT 0.000 0.000 21.816 10.800 ;
    LAYER M7 ;
      RECT 0.000 0.000 21.816 10.800 ;
  END
END supply_case

END LIBRARY
