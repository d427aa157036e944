# Quadrant abstract cut down to three pins, with ring_tx_credit moved to the east edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l3_quadrant
  FOREIGN l3_quadrant 0 0 ;
  CLASS BLOCK ;
  SIZE 343.764 BY 463.32 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 171.84 0 171.872 0.4 ;
    END
  END clk_core
  PIN ring_tx_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 343.364 20.004 343.764 20.028 ;
    END
  END ring_tx_credit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 30 1.8 31.8 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 1.08 343.764 463.32 ;
  END
END l3_quadrant

END LIBRARY
