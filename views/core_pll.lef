# Core PLL abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN core_pll 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.628 39.616 8.652 40.000 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.548 39.616 10.572 40.000 ;
    END
  END enable
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.468 39.616 12.492 40.000 ;
    END
  END reset
  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.388 39.616 14.412 40.000 ;
    END
  END bypass
  PIN divider[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.308 39.616 16.332 40.000 ;
    END
  END divider[0]
  PIN divider[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.228 39.616 18.252 40.000 ;
    END
  END divider[1]
  PIN divider[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.148 39.616 20.172 40.000 ;
    END
  END divider[2]
  PIN divider[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.068 39.616 22.092 40.000 ;
    END
  END divider[3]
  PIN divider[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.988 39.616 24.012 40.000 ;
    END
  END divider[4]
  PIN divider[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.908 39.616 25.932 40.000 ;
    END
  END divider[5]
  PIN divider[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.828 39.616 27.852 40.000 ;
    END
  END divider[6]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.748 39.616 29.772 40.000 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 31.668 39.616 31.692 40.000 ;
    END
  END clk_out
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.400 1.600 39.600 3.200 ;
        RECT 0.400 11.200 39.600 12.800 ;
        RECT 0.400 20.800 39.600 22.400 ;
        RECT 0.400 30.400 39.600 32.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.400 6.400 39.600 8.000 ;
        RECT 0.400 16.000 39.600 17.600 ;
        RECT 0.400 25.600 39.600 27.200 ;
        RECT 0.400 35.200 39.600 36.800 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END core_pll

END LIBRARY
