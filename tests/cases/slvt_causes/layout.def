# layout.def  slvt_causes case: a complete layout of synth.v
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdoq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - _000001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_SL + PLACED ( 12000 1350 ) FS ;
    - u_trellis.u_core.window\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 15000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 6000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 7000 ) N ;
    - out_q + NET q_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 8000 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_trellis.u_core.window\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( _000001_ A ) ( u_trellis.u_core.window\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_trellis.u_core.window\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - d ( _000001_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net2 ( rebuffer2 Y ) ( u_trellis.u_core.window\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - q_n ( PIN out_q ) ( u_trellis.u_core.window\[0\]$_DFF_P_ QN ) ( _000001_ B ) + USE SIGNAL ;
END NETS
END DESIGN
