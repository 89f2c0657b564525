VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# A stand-in for the chip's process and voltage monitor: 8 x 8 um, 16 signal pins on M3 along its north edge, its
# body blocked on M1 to M3

MACRO pvmon
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.000 BY 8.000 ;
  SYMMETRY X Y ;
  PIN sig[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0.495 7.700 0.513 8.000 ;
    END
  END sig[0]
  PIN sig[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0.927 7.700 0.945 8.000 ;
    END
  END sig[1]
  PIN sig[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.359 7.700 1.377 8.000 ;
    END
  END sig[2]
  PIN sig[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.791 7.700 1.809 8.000 ;
    END
  END sig[3]
  PIN sig[4]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.223 7.700 2.241 8.000 ;
    END
  END sig[4]
  PIN sig[5]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.655 7.700 2.673 8.000 ;
    END
  END sig[5]
  PIN sig[6]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.087 7.700 3.105 8.000 ;
    END
  END sig[6]
  PIN sig[7]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.519 7.700 3.537 8.000 ;
    END
  END sig[7]
  PIN sig[8]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.951 7.700 3.969 8.000 ;
    END
  END sig[8]
  PIN sig[9]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.383 7.700 4.401 8.000 ;
    END
  END sig[9]
  PIN sig[10]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.815 7.700 4.833 8.000 ;
    END
  END sig[10]
  PIN sig[11]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.247 7.700 5.265 8.000 ;
    END
  END sig[11]
  PIN sig[12]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.679 7.700 5.697 8.000 ;
    END
  END sig[12]
  PIN sig[13]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.111 7.700 6.129 8.000 ;
    END
  END sig[13]
  PIN sig[14]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.543 7.700 6.561 8.000 ;
    END
  END sig[14]
  PIN sig[15]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.975 7.700 6.993 8.000 ;
    END
  END sig[15]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 8.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 8.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 8.000 7.600 ;
  END
END pvmon

END LIBRARY
