VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mc_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mc_pll 0 0 ;
  SIZE 180.00 BY 150.00 ;
  SYMMETRY X Y ;
  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 36.75 1.00 37.25 ;
      LAYER Metal3 ;
        RECT 0.00 36.75 1.00 37.25 ;
    END
  END REF
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 40.75 1.00 41.25 ;
      LAYER Metal3 ;
        RECT 0.00 40.75 1.00 41.25 ;
    END
  END EN
  PIN DIVR[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 44.75 1.00 45.25 ;
      LAYER Metal3 ;
        RECT 0.00 44.75 1.00 45.25 ;
    END
  END DIVR[0]
  PIN DIVR[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 48.75 1.00 49.25 ;
      LAYER Metal3 ;
        RECT 0.00 48.75 1.00 49.25 ;
    END
  END DIVR[1]
  PIN DIVR[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 52.75 1.00 53.25 ;
      LAYER Metal3 ;
        RECT 0.00 52.75 1.00 53.25 ;
    END
  END DIVR[2]
  PIN DIVR[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 56.75 1.00 57.25 ;
      LAYER Metal3 ;
        RECT 0.00 56.75 1.00 57.25 ;
    END
  END DIVR[3]
  PIN DIVR[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 60.75 1.00 61.25 ;
      LAYER Metal3 ;
        RECT 0.00 60.75 1.00 61.25 ;
    END
  END DIVR[4]
  PIN DIVF[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 64.75 1.00 65.25 ;
      LAYER Metal3 ;
        RECT 0.00 64.75 1.00 65.25 ;
    END
  END DIVF[0]
  PIN DIVF[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 68.75 1.00 69.25 ;
      LAYER Metal3 ;
        RECT 0.00 68.75 1.00 69.25 ;
    END
  END DIVF[1]
  PIN DIVF[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 72.75 1.00 73.25 ;
      LAYER Metal3 ;
        RECT 0.00 72.75 1.00 73.25 ;
    END
  END DIVF[2]
  PIN DIVF[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 76.75 1.00 77.25 ;
      LAYER Metal3 ;
        RECT 0.00 76.75 1.00 77.25 ;
    END
  END DIVF[3]
  PIN DIVF[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 80.75 1.00 81.25 ;
      LAYER Metal3 ;
        RECT 0.00 80.75 1.00 81.25 ;
    END
  END DIVF[4]
  PIN DIVF[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 84.75 1.00 85.25 ;
      LAYER Metal3 ;
        RECT 0.00 84.75 1.00 85.25 ;
    END
  END DIVF[5]
  PIN DIVF[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 88.75 1.00 89.25 ;
      LAYER Metal3 ;
        RECT 0.00 88.75 1.00 89.25 ;
    END
  END DIVF[6]
  PIN DIVF[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 92.75 1.00 93.25 ;
      LAYER Metal3 ;
        RECT 0.00 92.75 1.00 93.25 ;
    END
  END DIVF[7]
  PIN DIVQ[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 96.75 1.00 97.25 ;
      LAYER Metal3 ;
        RECT 0.00 96.75 1.00 97.25 ;
    END
  END DIVQ[0]
  PIN DIVQ[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 100.75 1.00 101.25 ;
      LAYER Metal3 ;
        RECT 0.00 100.75 1.00 101.25 ;
    END
  END DIVQ[1]
  PIN DIVQ[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 104.75 1.00 105.25 ;
      LAYER Metal3 ;
        RECT 0.00 104.75 1.00 105.25 ;
    END
  END DIVQ[2]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 108.75 1.00 109.25 ;
      LAYER Metal3 ;
        RECT 0.00 108.75 1.00 109.25 ;
    END
  END LOCK
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT 0.00 112.75 1.00 113.25 ;
      LAYER Metal3 ;
        RECT 0.00 112.75 1.00 113.25 ;
    END
  END CLKOUT
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 60.00 0.00 70.00 20.00 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 110.00 0.00 120.00 20.00 ;
    END
  END VSSA
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 180.00 150.00 ;
    LAYER Metal2 ;
      RECT 1.50 0.00 180.00 150.00 ;
      RECT 0.00 0.00 1.50 32.75 ;
      RECT 0.00 117.25 1.50 150.00 ;
    LAYER Metal3 ;
      RECT 1.50 0.00 180.00 150.00 ;
      RECT 0.00 0.00 1.50 32.75 ;
      RECT 0.00 117.25 1.50 150.00 ;
    LAYER Metal4 ;
      RECT 0.00 0.00 180.00 150.00 ;
    LAYER Metal5 ;
      RECT 0.00 0.00 180.00 150.00 ;
    LAYER TopMetal1 ;
      RECT 0.00 0.00 180.00 150.00 ;
  END
END mc_pll

END LIBRARY
