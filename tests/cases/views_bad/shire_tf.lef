# ====================================================================
# shire_tf.lef
# Abstract with planted faults
# ====================================================================

# Faults: tex_clk is marked as a signal, and every port but four is
# missing.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO shire_tf
  FOREIGN shire_tf 0 0 ;
  CLASS BLOCK ;
  SIZE 207.36 BY 138.24 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.06 2.151 10.66 136.089 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  35.86 2.151 37.46 136.089 ;
    END
  END VSS
  PIN tex_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 71.552 0.069 71.584 ;
    END
  END tex_clk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 77.312 0.069 77.344 ;
    END
  END req_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 40.352 0.069 40.384 ;
    END
  END res_valid
  PIN fill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 138.156 164.76 138.24 ;
    END
  END fill_data[0]
  OBS
    LAYER M1 ;
      RECT  2.16 2.16 205.2 136.08 ;
  END
END shire_tf

END LIBRARY
