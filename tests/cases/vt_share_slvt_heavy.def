VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usb4_decode ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - u_triggers.u_unit\[0\].u_unit.match_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - u_triggers.u_unit\[0\].u_unit.match_1 NOR2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - u_triggers.u_unit\[0\].u_unit.match_2 XOR2x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
    - u_triggers.u_unit\[0\].u_unit.match_3 INVx2_ASAP7_75t_SL + PLACED ( 6480 1080 ) FS ;
    - u_dn_parser.header_0 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - u_dn_parser.header_1 INVx2_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - u_dn_parser.header_2 NOR2x1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - u_dn_parser.header_3 SDFHx1_ASAP7_75t_L + PLACED ( 6480 1350 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 8640 1080 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 8640 1350 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + PLACED ( 10800 1080 ) FS ;
    - DECAP_1 DECAPx2_ASAP7_75t_SL + PLACED ( 10800 1350 ) N ;
END COMPONENTS
END DESIGN
