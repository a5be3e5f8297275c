VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sc_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 540 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_chain0_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_chain1_reg SDFHx1_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - u_chain2_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_chain3_reg SDFHx1_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 24 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 72 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 120 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 168 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 216 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 264 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 312 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 408 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4320 456 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_chain0_reg CLK ) ( u_chain1_reg CLK ) ( u_chain2_reg CLK ) ( u_chain3_reg CLK ) ;
    - scan_en ( PIN scan_en ) ( u_chain0_reg SE ) ( u_chain1_reg SE ) ( u_chain2_reg SE ) ( u_chain3_reg SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_reg SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0_reg QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_reg SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1_reg QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_reg SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2_reg QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_reg SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3_reg QN ) ;
END NETS
END DESIGN
