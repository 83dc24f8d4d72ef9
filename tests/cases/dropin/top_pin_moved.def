VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10800 79958 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 79958 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
