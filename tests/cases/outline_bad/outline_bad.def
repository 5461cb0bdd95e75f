# Outline 1.5:1, a pin and a wire on M8, and a channel far wider than 12 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 2 ;
    - u_bank0 tmu_bank + FIXED ( 0 120000 ) N ;
    - u_bank2 tmu_bank + FIXED ( 0 0 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -20 -20 ) ( 20 20 )
        + PLACED ( 150000 0 ) N ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 0 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 300000 0 )
      NEW M7 544 + SHAPE STRIPE ( 150000 0 ) ( 150000 200000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_bank0 clk ) ( u_bank2 clk ) + USE CLOCK ;
    - lkp_valid ( PIN lkp_valid ) ( u_bank0 op_valid ) + USE SIGNAL
      + ROUTED M8 ( 0 100000 ) ( 100000 * )
      NEW M7 ( 100000 100000 ) ( * 120000 ) ;
END NETS
END DESIGN
