VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 628.8 BY 1417.5 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 100 0 100.2 0.72 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 104 0 104.2 0.72 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 108 0 108.2 0.72 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 112 0 112.2 0.72 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 116 0 116.2 0.72 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 120 0 120.2 0.72 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 124 0 124.2 0.72 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 128 0 128.2 0.72 ;
    END
  END scan_out[3]
END mc_lane

MACRO mc_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180.0 BY 150.0 ;
  PIN REF
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 39.75 1 40.25 ;
      LAYER Metal3 ;
        RECT 0 39.75 1 40.25 ;
    END
  END REF
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 43.75 1 44.25 ;
      LAYER Metal3 ;
        RECT 0 43.75 1 44.25 ;
    END
  END EN
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 47.75 1 48.25 ;
      LAYER Metal3 ;
        RECT 0 47.75 1 48.25 ;
    END
  END CLKOUT
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 51.75 1 52.25 ;
      LAYER Metal3 ;
        RECT 0 51.75 1 52.25 ;
    END
  END LOCK
  OBS
    LAYER Metal1 ;
      RECT 0 0 180.0 150.0 ;
    LAYER Metal2 ;
      RECT 1.5 0 180.0 150.0 ;
    LAYER Metal3 ;
      RECT 1.5 0 180.0 150.0 ;
    LAYER Metal4 ;
      RECT 0 0 180.0 150.0 ;
    LAYER Metal5 ;
      RECT 0 0 180.0 150.0 ;
    LAYER TopMetal1 ;
      RECT 0 0 180.0 150.0 ;
  END
END mc_pll

END LIBRARY
