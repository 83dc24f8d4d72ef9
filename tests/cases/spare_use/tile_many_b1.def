VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcam_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
COMPONENTS 37 ;
    - _301_ INVx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - spare_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_0_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - spare_0_NAND2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - spare_0_NAND2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - spare_0_NAND2x1_4 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - spare_0_NAND2x1_5 NAND2x1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - spare_0_NAND2x1_6 NAND2x1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - spare_0_NAND2x1_7 NAND2x1_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
    - spare_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - spare_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - spare_1_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - spare_1_NAND2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - spare_1_NAND2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - spare_1_NAND2x1_4 NAND2x1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - spare_1_NAND2x1_5 NAND2x1_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
    - spare_1_NAND2x1_6 NAND2x1_ASAP7_75t_R + PLACED ( 4428 1350 ) FS ;
    - spare_1_NAND2x1_7 NAND2x1_ASAP7_75t_R + PLACED ( 4752 1350 ) FS ;
    - spare_1_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - spare_2_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - spare_2_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
    - spare_2_NAND2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 7128 1080 ) N ;
    - spare_2_NAND2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 7452 1080 ) N ;
    - spare_2_NAND2x1_4 NAND2x1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - spare_2_NAND2x1_5 NAND2x1_ASAP7_75t_R + PLACED ( 6804 1350 ) FS ;
    - spare_2_NAND2x1_6 NAND2x1_ASAP7_75t_R + PLACED ( 7128 1350 ) FS ;
    - spare_2_NAND2x1_7 NAND2x1_ASAP7_75t_R + PLACED ( 7452 1350 ) FS ;
    - spare_2_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - spare_3_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - spare_3_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
    - spare_3_NAND2x1_2 NAND2x1_ASAP7_75t_R + PLACED ( 9828 1080 ) N ;
    - spare_3_NAND2x1_3 NAND2x1_ASAP7_75t_R + PLACED ( 10152 1080 ) N ;
    - spare_3_NAND2x1_4 NAND2x1_ASAP7_75t_R + PLACED ( 9180 1350 ) FS ;
    - spare_3_NAND2x1_5 NAND2x1_ASAP7_75t_R + PLACED ( 9504 1350 ) FS ;
    - spare_3_NAND2x1_6 NAND2x1_ASAP7_75t_R + PLACED ( 9828 1350 ) FS ;
    - spare_3_NAND2x1_7 NAND2x1_ASAP7_75t_R + PLACED ( 10152 1350 ) FS ;
    - spare_3_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 10476 1080 ) N ;
END COMPONENTS
NETS 36 ;
    - in0 ( PIN in0 ) ( spare_0_NAND2x1_0 A ) + USE SIGNAL ;
    - b1_port_order_1 ( spare_0_NAND2x1_0 Y ) ( spare_0_NAND2x1_1 A ) + USE SIGNAL ;
    - b1_port_order_2 ( spare_0_NAND2x1_1 Y ) ( spare_0_NAND2x1_2 A ) + USE SIGNAL ;
    - b1_port_order_3 ( spare_0_NAND2x1_2 Y ) ( spare_0_NAND2x1_3 A ) + USE SIGNAL ;
    - b1_port_order_4 ( spare_0_NAND2x1_3 Y ) ( spare_0_NAND2x1_4 A ) + USE SIGNAL ;
    - b1_port_order_5 ( spare_0_NAND2x1_4 Y ) ( spare_0_NAND2x1_5 A ) + USE SIGNAL ;
    - b1_port_order_6 ( spare_0_NAND2x1_5 Y ) ( spare_0_NAND2x1_6 A ) + USE SIGNAL ;
    - b1_port_order_7 ( spare_0_NAND2x1_6 Y ) ( spare_0_NAND2x1_7 A ) + USE SIGNAL ;
    - b1_port_order_8 ( spare_0_NAND2x1_7 Y ) ( spare_1_NAND2x1_0 A ) + USE SIGNAL ;
    - b1_port_order_9 ( spare_1_NAND2x1_0 Y ) ( spare_1_NAND2x1_1 A ) + USE SIGNAL ;
    - b1_port_order_10 ( spare_1_NAND2x1_1 Y ) ( spare_1_NAND2x1_2 A ) + USE SIGNAL ;
    - b1_port_order_11 ( spare_1_NAND2x1_2 Y ) ( spare_1_NAND2x1_3 A ) + USE SIGNAL ;
    - b1_port_order_12 ( spare_1_NAND2x1_3 Y ) ( spare_1_NAND2x1_4 A ) + USE SIGNAL ;
    - b1_port_order_13 ( spare_1_NAND2x1_4 Y ) ( spare_1_NAND2x1_5 A ) + USE SIGNAL ;
    - b1_port_order_14 ( spare_1_NAND2x1_5 Y ) ( spare_1_NAND2x1_6 A ) + USE SIGNAL ;
    - b1_port_order_15 ( spare_1_NAND2x1_6 Y ) ( spare_1_NAND2x1_7 A ) + USE SIGNAL ;
    - b1_port_order_16 ( spare_1_NAND2x1_7 Y ) ( spare_2_NAND2x1_0 A ) + USE SIGNAL ;
    - b1_port_order_17 ( spare_2_NAND2x1_0 Y ) ( spare_2_NAND2x1_1 A ) + USE SIGNAL ;
    - b1_port_order_18 ( spare_2_NAND2x1_1 Y ) ( spare_2_NAND2x1_2 A ) + USE SIGNAL ;
    - b1_port_order_19 ( spare_2_NAND2x1_2 Y ) ( spare_2_NAND2x1_3 A ) + USE SIGNAL ;
    - b1_port_order_20 ( spare_2_NAND2x1_3 Y ) ( spare_2_NAND2x1_4 A ) + USE SIGNAL ;
    - b1_port_order_21 ( spare_2_NAND2x1_4 Y ) ( spare_2_NAND2x1_5 A ) + USE SIGNAL ;
    - b1_port_order_22 ( spare_2_NAND2x1_5 Y ) ( spare_2_NAND2x1_6 A ) + USE SIGNAL ;
    - b1_port_order_23 ( spare_2_NAND2x1_6 Y ) ( spare_2_NAND2x1_7 A ) + USE SIGNAL ;
    - b1_port_order_24 ( spare_2_NAND2x1_7 Y ) ( spare_3_NAND2x1_0 A ) + USE SIGNAL ;
    - b1_port_order_25 ( spare_3_NAND2x1_0 Y ) ( spare_3_NAND2x1_1 A ) + USE SIGNAL ;
    - b1_port_order_26 ( spare_3_NAND2x1_1 Y ) ( spare_3_NAND2x1_2 A ) + USE SIGNAL ;
    - b1_port_order_27 ( spare_3_NAND2x1_2 Y ) ( spare_3_NAND2x1_3 A ) + USE SIGNAL ;
    - b1_port_order_28 ( spare_3_NAND2x1_3 Y ) ( spare_3_NAND2x1_4 A ) + USE SIGNAL ;
    - b1_port_order_29 ( spare_3_NAND2x1_4 Y ) ( spare_3_NAND2x1_5 A ) + USE SIGNAL ;
    - b1_port_order_30 ( spare_3_NAND2x1_5 Y ) ( _301_ A ) + USE SIGNAL ;
    - out0 ( PIN out0 ) ( _301_ Y ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tie_1 L )
      ( spare_0_NAND2x1_0 B ) ( spare_0_NAND2x1_1 B ) ( spare_0_NAND2x1_2 B ) ( spare_0_NAND2x1_3 B )
      ( spare_0_NAND2x1_4 B ) ( spare_0_NAND2x1_5 B ) ( spare_0_NAND2x1_6 B ) ( spare_0_NAND2x1_7 B ) + USE SIGNAL ;
    - spare_1_low_1 ( spare_1_tie_1 L )
      ( spare_1_NAND2x1_0 B ) ( spare_1_NAND2x1_1 B ) ( spare_1_NAND2x1_2 B ) ( spare_1_NAND2x1_3 B )
      ( spare_1_NAND2x1_4 B ) ( spare_1_NAND2x1_5 B ) ( spare_1_NAND2x1_6 B ) ( spare_1_NAND2x1_7 B ) + USE SIGNAL ;
    - spare_2_low_1 ( spare_2_tie_1 L )
      ( spare_2_NAND2x1_0 B ) ( spare_2_NAND2x1_1 B ) ( spare_2_NAND2x1_2 B ) ( spare_2_NAND2x1_3 B )
      ( spare_2_NAND2x1_4 B ) ( spare_2_NAND2x1_5 B ) ( spare_2_NAND2x1_6 B ) ( spare_2_NAND2x1_7 B ) + USE SIGNAL ;
    - spare_3_low_1 ( spare_3_tie_1 L )
      ( spare_3_NAND2x1_0 B ) ( spare_3_NAND2x1_1 B ) ( spare_3_NAND2x1_2 B ) ( spare_3_NAND2x1_3 B )
      ( spare_3_NAND2x1_4 B ) ( spare_3_NAND2x1_5 B ) ( spare_3_NAND2x1_6 A ) ( spare_3_NAND2x1_6 B )
      ( spare_3_NAND2x1_7 A ) ( spare_3_NAND2x1_7 B ) + USE SIGNAL ;
END NETS
END DESIGN
