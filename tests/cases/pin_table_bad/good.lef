VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ickworth_mc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400.00 BY 300.00 ;
  PIN syn_valid
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 149.90 299.50 150.10 300.00 ;
    END
  END syn_valid
  PIN res_valid
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 249.90 299.50 250.10 300.00 ;
    END
  END res_valid
  PIN axr_arvalid
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 39.90 0.72 40.10 ;
    END
  END axr_arvalid
  PIN axw_awvalid
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.00 59.90 0.72 60.10 ;
    END
  END axw_awvalid
  PIN ring_clk
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 79.90 0.72 80.10 ;
    END
  END ring_clk
  PIN core_rst_n
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 99.90 0.72 100.10 ;
    END
  END core_rst_n
  PIN test_mode
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.90 0.00 20.10 0.50 ;
    END
  END test_mode
  PIN scan_en
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 29.90 0.00 30.10 0.50 ;
    END
  END scan_en
  PIN ref_clk
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 299.90 0.00 300.10 0.50 ;
    END
  END ref_clk
  PIN VDDA
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 335.00 0.00 345.00 10.00 ;
    END
  END VDDA
  PIN VSSA
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 365.00 0.00 375.00 10.00 ;
    END
  END VSSA
  PIN VDD
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.00 247.00 400.00 253.00 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.00 267.00 400.00 273.00 ;
    END
  END VSS
END ickworth_mc

END LIBRARY
