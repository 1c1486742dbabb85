# atu_part abstract that is not the signed-off one: the outline alone with
# the clk pin on the spine edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO atu_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 107.73 BY 76.95 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 107.65 38.43 107.73 38.52 ;
    END
  END clk
END atu_part

END LIBRARY
