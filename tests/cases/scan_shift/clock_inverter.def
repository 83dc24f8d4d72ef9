VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 11 ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- gate ICGx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
- low TIELOx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- first.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- turn CKINVDCx8_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
- first.q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
- first.q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
- repeat BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- second.q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
- second.q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
- spare_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 540 42 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1080 42 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1620 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2160 42 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2700 42 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8100 42 ) N ;
- scan_out[1] + NET chain_1_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8640 42 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 15 ;
- clk ( PIN clk ) ( gate CLK ) ( second.q\[0\] CLK ) ( second.q\[1\] CLK ) ( spare_0_SDFHx1_0 CLK ) + USE SIGNAL ;
- gated ( gate GCLK ) ( first.q\[0\] CLK ) ( first.q\[1\] CLK ) ( first.q\[2\] CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( gate SE ) ( first.q\[0\] SE ) ( first.q\[1\] SE ) ( first.q\[2\] SE ) ( second.q\[0\] SE )
  ( second.q\[1\] SE ) ( spare_0_SDFHx1_0 SE ) + USE SIGNAL ;
- tied ( low L ) ( gate ENA ) ( first.q\[0\] D ) ( first.q\[1\] D ) ( first.q\[2\] D ) ( second.q\[0\] D )
  ( second.q\[1\] D ) ( spare_0_SDFHx1_0 D ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( first.q\[0\] SI ) + USE SIGNAL ;
- link_0 ( first.q\[0\] QN ) ( turn A ) + USE SIGNAL ;
- link_1 ( turn Y ) ( first.q\[1\] SI ) + USE SIGNAL ;
- link_2 ( first.q\[1\] QN ) ( first.q\[2\] SI ) + USE SIGNAL ;
- scan_out[0] ( first.q\[2\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( repeat A ) + USE SIGNAL ;
- link_3 ( repeat Y ) ( second.q\[0\] SI ) + USE SIGNAL ;
- link_4 ( second.q\[0\] QN ) ( second.q\[1\] SI ) + USE SIGNAL ;
- link_5 ( second.q\[1\] QN ) ( spare_0_SDFHx1_0 SI ) + USE SIGNAL ;
- chain_1_end ( spare_0_SDFHx1_0 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
- VDD ( * VDD ) + USE POWER ;
END NETS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
