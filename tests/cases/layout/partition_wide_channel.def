VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csi_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 1071 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_file_a fakeregfile_64x64 + FIXED ( 1080 10920 ) N ;
    - u_file_b fakeregfile_64x64 + FIXED ( 29440 10920 ) N ;
    - u_slvt_a INVx1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - u_slvt_b INVx1_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - u_rvt INVx1_ASAP7_75t_R + PLACED ( 45000 20000 ) N ;
    - u_lvt INVx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 9000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 58920 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 58920 1080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 58920 1350 ) ;
END SPECIALNETS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_rvt A ) + USE SIGNAL
      + ROUTED M4 ( 45072 20000 ) ( 58920 * )
      NEW M3 ( 45072 20000 ) VIA34 ;
    - n_chain ( u_slvt_a Y ) ( u_slvt_b A ) + USE SIGNAL
      + ROUTED M2 ( 5117 2300 ) ( 6072 * ) ;
END NETS
END DESIGN
