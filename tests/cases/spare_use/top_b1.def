VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 10 ;
    - g_tile\[0\].u_tile fcam_tile + FIXED ( 5184 5130 ) N ;
    - g_tile\[1\].u_tile fcam_tile + FIXED ( 12528 5130 ) FN ;
    - _201_ AND2x2_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - spare_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - spare_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - spare_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - spare_0_tie_2 TIELOx1_ASAP7_75t_R + PLACED ( 3564 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2106 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1500 ) N ;
    - req + NET req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1800 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2100 ) N ;
    - result_any + NET result_any + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 1500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 5000 1350 ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( g_tile\[0\].u_tile clk ) ( g_tile\[1\].u_tile clk ) ( spare_0_SDFHx1_0 CLK ) + USE CLOCK
      + ROUTED M5 ( 1000 1500 ) ( 12600 * ) ;
    - req ( PIN req ) ( g_tile\[0\].u_tile in0 ) ( g_tile\[1\].u_tile in0 ) + USE SIGNAL ;
    - en ( PIN en ) ( spare_0_NOR2x1_0 A ) + USE SIGNAL ;
    - b1_port_order_enable_n ( spare_0_NOR2x1_0 Y ) ( g_tile\[1\].u_tile in1 ) + USE SIGNAL
      + ROUTED M3 ( 1700 1400 ) ( * 5200 )
      NEW M4 ( 1700 5200 ) ( 12600 * ) ;
    - b1_read_first_low ( spare_0_tie_1 L ) ( g_tile\[0\].u_tile in1 ) + USE SIGNAL ;
    - result\[0\] ( g_tile\[0\].u_tile out0 ) ( _201_ A ) + USE SIGNAL ;
    - result\[1\] ( g_tile\[1\].u_tile out0 ) ( _201_ B ) + USE SIGNAL ;
    - result_any ( PIN result_any ) ( _201_ Y ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_NAND2x1_0 A ) ( spare_0_NAND2x1_0 B ) ( spare_0_NOR2x1_0 B ) + USE SIGNAL ;
    - spare_0_low_2 ( spare_0_tie_2 L ) ( spare_0_SDFHx1_0 D ) ( spare_0_SDFHx1_0 SE ) ( spare_0_SDFHx1_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
