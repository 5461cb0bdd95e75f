VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
COMPONENTS 2 ;
- u_sram fakeram_256x128 + FIXED ( 0 0 ) N ;
- valid_q SDFHx1_ASAP7_75t_R + PLACED ( 30024 95040 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 50004 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 99912 1236 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 99912 1332 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 -96 ) ( 12 96 ) + FIXED ( 50016 99912 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( valid_q CLK ) ( u_sram clk ) ;
- scan_in ( PIN scan_in ) ;
- scan_out ( PIN scan_out ) ;
- scan_en ( PIN scan_en ) ( valid_q SE ) ;
END NETS
END DESIGN
