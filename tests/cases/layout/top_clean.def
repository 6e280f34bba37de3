VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fils_csi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 FS DO 1772 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via8_9_4000_1600_14_35_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 35  ;
END VIAS
COMPONENTS 4 ;
    - u_pll core_pll + FIXED ( 30000 10160 ) N ;
    - u_west INVx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - u_east INVx1_ASAP7_75t_R + PLACED ( 85000 20000 ) N ;
    - u_north INVx1_ASAP7_75t_R + PLACED ( 45000 65000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDDPLL + NET VDDPLL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -2000 -8000 ) ( 2000 8000 )
        + FIXED ( 32000 30160 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2160 70000 ) ( 97840 70000 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 66000 ) ( 97840 66000 ) ;
    - VDDPLL ( PIN VDDPLL ) ( * VDDPLL ) + USE POWER
      + ROUTED M9 4000 + SHAPE STRIPE ( 32000 10160 ) ( 32000 50160 )
      NEW M9 4000 + SHAPE STRIPE ( 52000 10160 ) ( 52000 50160 )
      NEW M9 0 + SHAPE STRIPE ( 32000 12560 ) via8_9_4000_1600_14_35_114_114
      NEW M9 0 + SHAPE STRIPE ( 52000 12560 ) via8_9_4000_1600_14_35_114_114
      NEW M9 0 + SHAPE STRIPE ( 32000 41360 ) via8_9_4000_1600_14_35_114_114
      NEW M9 0 + SHAPE STRIPE ( 52000 41360 ) via8_9_4000_1600_14_35_114_114 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 4000 + SHAPE STRIPE ( 42000 10160 ) ( 42000 50160 )
      NEW M9 0 + SHAPE STRIPE ( 42000 17360 ) via8_9_4000_1600_14_35_114_114
      NEW M8 1600 + SHAPE STRIPE ( 2160 74000 ) ( 97840 74000 ) ;
END SPECIALNETS
NETS 2 ;
    - n_lock ( u_pll lock ) ( u_north A ) + USE SIGNAL
      + ROUTED M5 ( 59760 49800 ) ( * 62000 )
      NEW M4 ( 59760 62000 ) ( 45072 * )
      NEW M4 ( 59760 62000 ) VIA45
      NEW M3 ( 45072 62000 ) VIA34 ;
    - n_span ( u_west Y ) ( u_east A ) + USE SIGNAL
      + ROUTED M4 ( 10117 70000 ) ( 85072 * ) ;
END NETS
END DESIGN
