VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO etamine_sld
  FOREIGN etamine_sld 0 0 ;
  CLASS BLOCK ;
  SIZE 600 BY 400 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.1 0 200.3 0.72 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 100.1 0.72 100.3 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 120.1 0.72 120.3 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  599.28 100.1 600 100.3 ;
    END
  END data_out
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  300.1 0 300.3 0.72 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  50 10 52.2 390 ;
        RECT  450 10 452.2 170 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  100 10 102.2 390 ;
        RECT  500 10 502.2 170 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
     RECT 0.000 0.000 600.000 170.000 ;
     RECT 0.000 170.000 370.000 400.000 ;
    LAYER Metal1 ;
     RECT 0.000 0.000 600.000 170.000 ;
     RECT 0.000 170.000 370.000 400.000 ;
    LAYER Metal2 ;
     RECT 0.000 0.000 600.000 170.000 ;
     RECT 0.000 170.000 370.000 400.000 ;
    LAYER Metal3 ;
     RECT 0.000 0.000 600.000 170.000 ;
     RECT 0.000 170.000 370.000 400.000 ;
    LAYER Metal4 ;
     RECT 0.000 0.000 600.000 170.000 ;
     RECT 400.000 200.000 420.000 220.000 ;
     RECT 0.000 170.000 370.000 400.000 ;
    LAYER Metal5 ;
     RECT 0.000 0.000 600.000 170.000 ;
     RECT 0.000 170.000 370.000 400.000 ;
  END
END etamine_sld
END LIBRARY
