# expect: hrdata[1] is input, the netlist has output
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO odp_tracker
  FOREIGN odp_tracker 0 0 ;
  CLASS BLOCK ;
  SIZE 671.706 BY 93.42 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  5.1 2.151 5.388 91.269 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  4.716 2.151 5.004 91.269 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  335.808 93.18 335.832 93.42 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.824 93.18 7.848 93.42 ;
    END
  END hclk
  PIN pl0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.208 0.24 2.232 ;
    END
  END pl0_valid
  PIN pl0_desc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.4 0.24 2.424 ;
    END
  END pl0_desc[0]
  PIN pl0_desc[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.592 0.24 2.616 ;
    END
  END pl0_desc[1]
  PIN pl0_desc[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.784 0.24 2.808 ;
    END
  END pl0_desc[2]
  PIN pl0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.976 0.24 3 ;
    END
  END pl0_ready
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.312 93.18 3.336 93.42 ;
    END
  END haddr[0]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.696 93.18 3.72 93.42 ;
    END
  END haddr[1]
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 93.18 4.104 93.42 ;
    END
  END hrdata[0]
  PIN hrdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.464 93.18 4.488 93.42 ;
    END
  END hrdata[1]
  OBS
    LAYER M1 ;
     RECT  0 0.053 671.706 93.42 ;
  END
END odp_tracker
END LIBRARY
