VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcam_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA12_1
      + RECT M1 ( -9 -9 ) ( 9 9 )
      + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_ctrl.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - spare_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - spare_0_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - spare_0_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - spare_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_0_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - spare_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3024 1080 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1500 ) N ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1800 ) N ;
    - in1 + NET in1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2100 ) N ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6480 1500 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 5400 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 5400 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 5400 1620 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_ctrl.state\[0\]$_DFF_P_ CLK ) ( spare_0_SDFHx1_0 CLK ) ( spare_0_SDFHx1_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 1300 1100 ) ( 3300 * )
      NEW M2 ( 3300 1100 ) ( * 1400 )
      NEW M1 ( 1300 1100 ) VIA12_1 ;
    - in0 ( PIN in0 ) ( u_ctrl.state\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 0 1800 ) ( 1250 * )
      NEW M1 ( 1250 1800 ) VIA12_1 ;
    - in1 ( PIN in1 ) ( _101_ B + SYNTHESIZED )
      ( spare_0_NAND2x1_0 B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_ctrl.state\[0\]$_DFF_P_ SI ) ( spare_0_SDFHx1_0 SI ) + USE SCAN ;
    - state\[0\] ( u_ctrl.state\[0\]$_DFF_P_ QN ) ( spare_0_NAND2x1_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1400 1150 ) RECT ( 5 -9 23 9 )
      NEW M2 ( 1400 1150 ) ( 1350 * )
      NEW M1 ( 1350 1150 ) VIA12_1 ;
    - b1_read_first_gate ( spare_0_NAND2x1_0 Y ) ( spare_0_SDFHx1_0 D ) + USE SIGNAL
      + ROUTED M2 ( 1500 1400 ) ( 3300 * )
      NEW M1 ( 1500 1400 ) VIA12_1
      NEW M1 ( 3300 1400 ) VIA12_1 ;
    - b1_read_first_held ( spare_0_SDFHx1_0 QN ) ( _101_ A ) + USE SIGNAL
      + ROUTED M3 ( 3400 1150 ) ( 2750 * ) ;
    - _n101_ ( _101_ Y ) ( spare_0_INVx1_0 A ) + USE SIGNAL ;
    - b1_port_order_inverted ( spare_0_INVx1_0 Y ) ( _102_ A ) + USE SIGNAL ;
    - out0 ( PIN out0 ) ( _102_ Y ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tie_1 L ) ( spare_0_NAND2x1_1 A ) ( spare_0_NAND2x1_1 B ) ( spare_0_SDFHx1_1 D )
      ( spare_0_SDFHx1_0 SE ) ( spare_0_SDFHx1_1 SE ) + USE SIGNAL ;
    - spare_0_SDFHx1_0_scan ( spare_0_SDFHx1_1 SI ) + USE SCAN ;
END NETS
END DESIGN
