# the good module and an inverter named spr_01_inv0, a spare without the prefix
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_prefix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 361 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - spare_00_and2 AND2x2_ASAP7_75t_R + FIXED ( 2160 1350 ) FS ;
    - spare_00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 4860 1350 ) FS ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 3780 1350 ) FS ;
    - spare_00_buf BUFx2_ASAP7_75t_R + FIXED ( 5346 1350 ) FS ;
    - spare_00_ff0 SDFHx1_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
    - spare_00_ff1 SDFHx1_ASAP7_75t_R + FIXED ( 3510 1080 ) N ;
    - spare_00_ffr DFFASRHQNx1_ASAP7_75t_R + FIXED ( 4860 1080 ) N ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + FIXED ( 3456 1350 ) FS ;
    - spare_00_inv1 INVx1_ASAP7_75t_R + FIXED ( 3618 1350 ) FS ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 2808 1350 ) FS ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 3132 1350 ) FS ;
    - spare_00_or2 OR2x2_ASAP7_75t_R + FIXED ( 2484 1350 ) FS ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 5616 1350 ) FS ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 5778 1350 ) FS ;
    - spare_00_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 4212 1350 ) FS ;
    - spr_01_inv0 INVx1_ASAP7_75t_R + FIXED ( 6048 1350 ) FS ;
    - u_core.count_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - u_core.count_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 21558 2700 ) N ;
END PINS
NETS 5 ;
    - _100_ ( u_core.count_reg_0 QN ) ( _101_ A ) + USE SIGNAL ;
    - _102_ ( _101_ Y ) ( u_core.count_reg_0 D ) ( u_core.count_reg_1 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_core.count_reg_0 CLK ) ( u_core.count_reg_1 CLK ) + USE CLOCK
      + ROUTED M4 ( 14013 1296 ) ( 21558 * )
      NEW M4 ( 14013 1296 ) VIA34 ;
    - spare_00_high ( spare_00_ffr RESETN ) ( spare_00_ffr SETN ) ( spare_00_tiehi H ) + USE SIGNAL ;
    - spare_00_low ( spare_00_ff0 CLK ) ( spare_00_ff0 D ) ( spare_00_ff0 SE ) ( spare_00_ff0 SI ) ( spare_00_ff1 CLK ) ( spare_00_ff1 D ) ( spare_00_ff1 SE )
      ( spare_00_ff1 SI ) ( spare_00_ffr CLK ) ( spare_00_ffr D ) ( spare_00_and2 A ) ( spare_00_and2 B ) ( spare_00_or2 A ) ( spare_00_or2 B ) ( spare_00_nand2 A )
      ( spare_00_nand2 B ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_aoi21 A1 ) ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B )
      ( spare_00_xor2 A ) ( spare_00_xor2 B ) ( spare_00_ao22 A1 ) ( spare_00_ao22 A2 ) ( spare_00_ao22 B1 ) ( spare_00_ao22 B2 ) ( spare_00_buf A ) ( spare_00_tielo L ) + USE SIGNAL ;
END NETS
END DESIGN
