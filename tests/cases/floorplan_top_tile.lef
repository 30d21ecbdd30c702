VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stu_tile
  CLASS BLOCK ;
  FOREIGN stu_tile 0 0 ;
  SIZE 40.000 BY 30.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.016 0.000 20.040 0.084 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.032 0.000 10.056 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.000 0.000 30.024 0.084 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 40.000 30.000 ;
    LAYER M2 ;
      RECT 0 0 40.000 30.000 ;
    LAYER M3 ;
      RECT 0 0 40.000 30.000 ;
    LAYER M4 ;
      RECT 0 0 40.000 30.000 ;
  END
END stu_tile

END LIBRARY
