VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcam_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 42 ) N ;
- search_valid + NET search_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 15000 ) N ;
- result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 19958 15000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
