VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO splitter
  FOREIGN splitter 0 0 ;
  CLASS BLOCK ;
  SIZE 4964.64 BY 1485.54 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 397.22 0.72 397.42 ;
    END
  END clk
  PIN tc0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  361.34 0 361.54 0.72 ;
    END
  END tc0_data[0]
  PIN ts_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  4933.34 1484.82 4933.54 1485.54 ;
    END
  END ts_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4893.5 3.56 4895.7 1482.39 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  4931.3 3.15 4933.5 1481.98 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 4964.64 1485.54 ;
  END
END splitter

END LIBRARY
