# banned_added_eco.def  eco_check case: a hold buffer of a banned size is added
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdoq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_ram fakeram7_128x64 + FIXED ( 1000 1000 ) N ;
    - hold1 BUFx3_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - rebuffer2 BUFx6f_ASAP7_75t_L + PLACED ( 12000 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - _000001_ NAND2x1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - u_core.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 15000 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 6000 ) N ;
END PINS
END DESIGN
