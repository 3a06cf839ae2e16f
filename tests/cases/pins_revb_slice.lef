VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO filter_slice
  FOREIGN filter_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 128.16 BY 150.12 ;
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.128 0 117.152 0.192 ;
    END
  END cfg_enable
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.832 0 121.856 0.192 ;
    END
  END core_clk
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.744 0 6.768 0.192 ;
    END
  END req_tag[0]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.08 0 7.104 0.192 ;
    END
  END req_tag[1]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.408 0 6.432 0.192 ;
    END
  END req_valid
END filter_slice

END LIBRARY
