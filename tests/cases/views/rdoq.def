VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdoq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 15000 5000 ) N ;
    - ahb_hresp + NET ahb_hresp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7000 ) N ;
    - coef_ready + NET coef_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 9958 ) N ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 9958 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - lvl_ready + NET lvl_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - lvl_valid + NET lvl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18920 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18920 * )
      NEW M5 120 + SHAPE STRIPE ( 5000 1080 ) ( * 8920 )
      NEW M6 288 + SHAPE STRIPE ( 1080 5000 ) ( 18920 * )
      NEW M7 544 + SHAPE STRIPE ( 5000 1080 ) ( * 8920 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 3000 ) ( 18920 * )
      NEW M9 1600 + SHAPE STRIPE ( 5000 1000 ) ( * 9000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18920 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18920 * )
      NEW M8 1600 + SHAPE STRIPE ( 1080 7000 ) ( 18920 * )
      NEW M9 1600 + SHAPE STRIPE ( 15000 1000 ) ( * 9000 )
      + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - coef_valid ( PIN coef_valid )
      + ROUTED M5 ( 5000 9958 ) ( * 8000 ) M5_M4_via
      NEW M4 ( 5000 8000 ) ( 3000 * ) M4_M3_via
      NEW M3 ( 3000 8000 ) ( * 4000 ) M3_M2_via
      NEW M2 ( 3000 4000 ) ( 2500 * ) ;
    - lvl_valid ( PIN lvl_valid )
      + ROUTED M5 ( 5000 42 ) ( * 2000 ) M6_M5_via
      NEW M6 ( 5000 2000 ) ( 9000 * ) M7_M6_via
      NEW M7 ( 9000 2000 ) ( * 3000 ) ;
END NETS
END DESIGN
