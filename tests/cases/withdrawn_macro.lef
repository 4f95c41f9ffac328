# Abstract that names the withdrawn macro, for the macro-set check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.72 BY 80.64 ;
  SYMMETRY X Y R90 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 40.308 0.024 40.332 ;
    END
  END clk
END fakeram_256x128

END LIBRARY
