VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO csi_partition
  CLASS BLOCK ;
  SIZE 100.0 BY 50.0 ;
  PIN chan_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.916 20.0 100.0 20.024 ;
    END
  END chan_valid
  PIN beam_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.916 10.0 100.0 10.024 ;
    END
  END beam_valid
  PIN coef_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.916 2.0 100.0 2.024 ;
    END
  END coef_ready
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.916 1.0 100.0 1.024 ;
    END
  END scan_in[0]
END csi_partition

END LIBRARY
