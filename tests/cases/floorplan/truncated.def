VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcam_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 7290 ) ;
ROW row_0 core 5130 540 N DO 15 BY 1 STEP 54 0 ;
ROW row_1 core 5130 810 FS DO 15 BY 1 STEP 54 0 ;
ROW row_2 core 5130 1080 N DO 15 BY 1 STEP 54 0 ;
ROW row_3 core 5130 1350 FS DO 15 BY 1 STEP 54 0 ;
ROW row_4 core 5130 1620 N DO 15 BY 1 STEP 54 0 ;
ROW row_5 core 5130 1890 FS DO 15 BY 1 STEP 54 0 ;
ROW row_6 core 5130 2160 N DO 15 BY 1 STEP 54 0 ;
ROW row_7 core 5130 2430 FS DO 15 BY 1 STEP 54 0 ;
ROW row_8 core 5130 2700 N DO 15 BY 1 STEP 54 0 ;
ROW row_9 core 540 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW row_10 core 540 3240 N DO 100 BY 1 STEP 54 0 ;
ROW row_11 core 540 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW row_12 core 540 3780 N DO 100 BY 1 STEP 54 0 ;
ROW row_13 core 540 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW row_14 core 5130 4320 N DO 15 BY 1 STEP 54 0 ;
ROW row_15 core 5130 4590 FS DO 15 BY 1 STEP 54 0 ;
ROW row_16 core 5130 4860 N DO 15 BY 1 STEP 54 0 ;
ROW row_17 core 5130 5130 FS DO 15 BY 1 STEP 54 0 ;
ROW row_18 core 5130 5400 N DO 15 BY 1 STEP 54 0 ;
ROW row_19 core 5130 5670 FS DO 15 BY 1 STEP 54 0 ;
ROW row_20 core 5130 5940 N DO 15 BY 1 STEP 54 0 ;
ROW row_21 core 5130 6210 FS DO 15 BY 1 STEP 54 0 ;
ROW row_22 core 5130 6480 N DO 15 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
- ram_south ram_small + FIXED ( 540 540 ) FS ;
- ram_north ram_small + FIXED ( 540 4590 ) N ;
- chain_0\[0\].flop SDFHx1 + PLACED ( 540 2970 ) FS ;
- chain_0\[1\].flop SDFHx1 + PLACED ( 1890 2970 ) FS ;
- chain_0\[2\].flop SDFHx1 + PLACED ( 3240 2970 ) FS ;
- chain_0\[3\].flop SDFHx1 + PLACED ( 4590 2970 ) FS ;
- chain_0\[4\].flop SDFHx1 + PLACED ( 540 3240 ) N ;
- chain_1\[0\].flop SDFHx1 + PLACED ( 1890 3240 ) N ;
- chain_1\[1\].flop SDFHx1 + PLACED ( 3240 3240 ) N ;
- chain_1\[2\].flop SDFHx1 + PLACED ( 4590 3240 ) N ;
- chain_1\[3\].flop SDFHx1 + PLACED ( 540 3510 ) FS ;
- chain_1\[4\].flop SDFHx1 + PLACED ( 1890 3510 ) FS ;
- chain_2\[0\].flop SDFHx1 + PLACED ( 3240 3510 ) FS ;
- chain_2\[1\].flop SDFHx1 + PLACED ( 4590 3510 ) FS ;
- chain_2\[2\].flop SDFHx1 + PLACED ( 540 3780 ) N ;
- chain_2\[3\].flop SDFHx1 + PLACED ( 1890 3780 ) N ;
- chain_2\[4\].flop SDFHx1 + PLACED ( 3240 3780 ) N ;
- chain_3\[0\].flop SDFHx1 + PLACED ( 4590 3780 ) N ;
- chain_3\[1\].flop SDFHx1 + PLACED ( 540 4050 ) FS ;
- chain_3\[2\].flop SDFHx1 + PLACED ( 1890 4050 ) FS ;
- chain_3\[3\].flop SDFHx1 + PLACED ( 3240 4050 ) FS ;
- chain_3\[4\].flop SDFHx1 + PLACED ( 4590 4050 ) FS ;
- chain_buffer BUFx2 + PLACED ( 5130 540 ) N ;
- tap_0 TAPCELL + FIXED ( 5616 810 ) FS ;
- tap_1 TAPCELL + FIXED ( 5616 5940 ) N ;
- fill_0 FILLER + PLACED ( 5724 810 ) FS ;
END COMPONENTS
PINS 14 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 810 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 1242 0 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 1674 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 2106 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 2538 0 ) N ;
