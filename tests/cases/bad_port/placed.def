VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gbx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - lane_register SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - core_register SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 5400 0 ) N ;
    - hrx_clk_0 + NET hrx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 9600 ) N ;
    - hrx_data_0[0] + NET hrx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10800 5400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10800 3000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10800 2000 ) N ;
    - scan_out[0] + NET scan_link_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10800 1000 ) N ;
    - ltx_data[0] + NET scan_link_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + FIXED ( 10800 8000 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( core_register CLK ) + USE SIGNAL ;
    - hrx_clk_0 ( PIN hrx_clk_0 ) ( lane_register CLK ) + USE SIGNAL ;
    - hrx_data_0[0] ( PIN hrx_data_0[0] ) ( lane_register D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( lane_register SE ) ( core_register SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_register SI ) + USE SIGNAL ;
    - scan_link_0 ( lane_register QN ) ( core_register SI ) ( core_register D ) ( PIN ltx_data[0] ) + USE SIGNAL ;
    - scan_link_1 ( core_register QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
