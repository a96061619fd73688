# Abstract of a two-flop block for scripts/check_views.py, with the pin din[1] left out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_tiny
  FOREIGN views_tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.4264 ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.02 0.6 15.22 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 29.52 20.26 30.24 ;
    END
  END rst_n
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.82 0.6 11.02 ;
    END
  END din[0]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal3 ;
        RECT  39.6 15.02 40.32 15.22 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10.0 2.0 12.2 28.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  26.0 2.0 28.2 28.0 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal2 ;
     RECT  0 0 40.32 30.24 ;
  END
END views_tiny
END LIBRARY
