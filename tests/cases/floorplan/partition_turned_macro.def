VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csi_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 60480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 59130 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_covariance_store.u_bank0.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_covariance_store.u_bank1.u_macro fakeram_256x128 + FIXED ( 30240 2160 ) E ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 110000 30240 ) N ;
    - u_gate NAND2x1_ASAP7_75t_R + PLACED ( 110000 31320 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 120918 10000 ) N ;
    - chan_valid + NET chan_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 120918 12000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 120918 14000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) ;
    - chan_valid ( PIN chan_valid ) ( u_gate A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) ;
END NETS
END DESIGN
