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
- ram_south ram_small + FIXED ( 540 540 ) N ;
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
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 2970 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 3402 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 3834 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 4266 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 4698 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 5130 0 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 5562 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M6 ( -144 -3000 ) ( 144 3000 )
    + FIXED ( 2000 3645 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER M6 ( -144 -3000 ) ( 144 3000 )
    + FIXED ( 4000 3645 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 3240 ) ( 5940 * )
    NEW M6 288 + SHAPE STRIPE ( 2000 540 ) ( * 6750 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 5940 * )
    NEW M6 288 + SHAPE STRIPE ( 4000 540 ) ( * 6750 ) ;
END SPECIALNETS
NETS 30 ;
- clk ( PIN clk ) ( chain_0\[0\].flop CLK ) ( chain_0\[1\].flop CLK ) ( chain_0\[2\].flop CLK ) ( chain_0\[3\].flop CLK ) ( chain_0\[4\].flop CLK ) ( chain_1\[0\].flop CLK ) ( chain_1\[1\].flop CLK ) ( chain_1\[2\].flop CLK ) ( chain_1\[3\].flop CLK ) ( chain_1\[4\].flop CLK ) ( chain_2\[0\].flop CLK ) ( chain_2\[1\].flop CLK ) ( chain_2\[2\].flop CLK ) ( chain_2\[3\].flop CLK ) ( chain_2\[4\].flop CLK ) ( chain_3\[0\].flop CLK ) ( chain_3\[1\].flop CLK ) ( chain_3\[2\].flop CLK ) ( chain_3\[3\].flop CLK ) ( chain_3\[4\].flop CLK ) ( ram_south clk ) ( ram_north clk ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( chain_0\[0\].flop SE ) ( chain_0\[1\].flop SE ) ( chain_0\[2\].flop SE ) ( chain_0\[3\].flop SE ) ( chain_0\[4\].flop SE ) ( chain_1\[0\].flop SE ) ( chain_1\[1\].flop SE ) ( chain_1\[2\].flop SE ) ( chain_1\[3\].flop SE ) ( chain_1\[4\].flop SE ) ( chain_2\[0\].flop SE ) ( chain_2\[1\].flop SE ) ( chain_2\[2\].flop SE ) ( chain_2\[3\].flop SE ) ( chain_2\[4\].flop SE ) ( chain_3\[0\].flop SE ) ( chain_3\[1\].flop SE ) ( chain_3\[2\].flop SE ) ( chain_3\[3\].flop SE ) ( chain_3\[4\].flop SE ) + USE SIGNAL ;
- data_in ( PIN data_in ) ( chain_0\[0\].flop D ) ( chain_0\[1\].flop D ) ( chain_0\[2\].flop D ) ( chain_0\[3\].flop D ) ( chain_0\[4\].flop D ) ( chain_1\[0\].flop D ) ( chain_1\[1\].flop D ) ( chain_1\[2\].flop D ) ( chain_1\[3\].flop D ) ( chain_1\[4\].flop D ) ( chain_2\[0\].flop D ) ( chain_2\[1\].flop D ) ( chain_2\[2\].flop D ) ( chain_2\[3\].flop D ) ( chain_2\[4\].flop D ) ( chain_3\[0\].flop D ) ( chain_3\[1\].flop D ) ( chain_3\[2\].flop D ) ( chain_3\[3\].flop D ) ( chain_3\[4\].flop D ) ( ram_south ce_in ) ( ram_north ce_in ) + USE SIGNAL ;
- data_out ( PIN data_out ) ( ram_north rd_out ) + USE SIGNAL ;
- ram_south_out ( ram_south rd_out ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_0\[0\].flop SI ) + USE SIGNAL ;
- chain_0\[0\].flop_scan ( chain_0\[0\].flop QN ) ( chain_0\[1\].flop SI ) + USE SIGNAL ;
- chain_0\[1\].flop_scan ( chain_0\[1\].flop QN ) ( chain_0\[2\].flop SI ) + USE SIGNAL ;
- chain_0\[2\].flop_scan ( chain_0\[2\].flop QN ) ( chain_0\[3\].flop SI ) + USE SIGNAL ;
- chain_0\[3\].flop_scan ( chain_0\[3\].flop QN ) ( chain_0\[4\].flop SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_0\[4\].flop QN ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( chain_1\[0\].flop SI ) + USE SIGNAL ;
- chain_1\[0\].flop_scan ( chain_1\[0\].flop QN ) ( chain_1\[1\].flop SI ) + USE SIGNAL ;
- chain_1\[1\].flop_scan ( chain_1\[1\].flop QN ) ( chain_1\[2\].flop SI ) + USE SIGNAL ;
- chain_1\[2\].flop_scan ( chain_1\[2\].flop QN ) ( chain_buffer A ) + USE SIGNAL ;
- chain_buffer_out ( chain_buffer Y ) ( chain_1\[3\].flop SI ) + USE SIGNAL ;
- chain_1\[3\].flop_scan ( chain_1\[3\].flop QN ) ( chain_1\[4\].flop SI ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( chain_1\[4\].flop QN ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( chain_2\[0\].flop SI ) + USE SIGNAL ;
- chain_2\[0\].flop_scan ( chain_2\[0\].flop QN ) ( chain_2\[1\].flop SI ) + USE SIGNAL ;
- chain_2\[1\].flop_scan ( chain_2\[1\].flop QN ) ( chain_2\[2\].flop SI ) + USE SIGNAL ;
- chain_2\[2\].flop_scan ( chain_2\[2\].flop QN ) ( chain_2\[3\].flop SI ) + USE SIGNAL ;
- chain_2\[3\].flop_scan ( chain_2\[3\].flop QN ) ( chain_2\[4\].flop SI ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) ( chain_2\[4\].flop QN ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( chain_3\[0\].flop SI ) + USE SIGNAL ;
- chain_3\[0\].flop_scan ( chain_3\[0\].flop QN ) ( chain_3\[1\].flop SI ) + USE SIGNAL ;
- chain_3\[1\].flop_scan ( chain_3\[1\].flop QN ) ( chain_3\[2\].flop SI ) + USE SIGNAL ;
- chain_3\[2\].flop_scan ( chain_3\[2\].flop QN ) ( chain_3\[3\].flop SI ) + USE SIGNAL ;
- chain_3\[3\].flop_scan ( chain_3\[3\].flop QN ) ( chain_3\[4\].flop SI ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) ( chain_3\[4\].flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
