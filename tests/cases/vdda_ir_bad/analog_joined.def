VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 1 ;
    - u_pll mc_pll + FIXED ( 190000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 255000 5000 ) N ;
    - VSSA + NET VSSA + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 305000 5000 ) N ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 120000 0 ) N ;
    - data_in + NET data_bus + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( 0 -100 ) ( 500 100 )
        + PLACED ( 0 230000 ) N ;
    - data_out + NET data_bus + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -500 -100 ) ( 0 100 )
        + PLACED ( 400000 230000 ) N ;
END PINS
SPECIALNETS 4 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 40000 ) ( 252000 40000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 270000 ) ( 400000 270000 ) ;
    - VDDA ( PIN VDDA ) ( u_pll VDDA ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 255000 0 ) ( 255000 50000 ) ;
    - VSSA ( PIN VSSA ) ( u_pll VSSA ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 305000 0 ) ( 305000 50000 ) ;
END SPECIALNETS
NETS 2 ;
    - ref_clk ( PIN ref_clk ) ( u_pll REF ) + USE SIGNAL
      + ROUTED Metal2 ( 120000 0 ) ( * 67000 )
      NEW Metal2 ( 120000 67000 ) Via2_YX
      NEW Metal3 ( 120000 67000 ) ( 190500 * ) ;
    - data_bus ( PIN data_in ) ( PIN data_out ) + USE SIGNAL
      + ROUTED Metal4 ( 0 230000 ) ( 400000 * ) ;
END NETS
END DESIGN
