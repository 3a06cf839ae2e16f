VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO snoop_filter
  FOREIGN snoop_filter 0 0 ;
  CLASS BLOCK ;
  SIZE 296 BY 372.24 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  120.832 0 120.864 0.256 ;
    END
  END core_clk
  PIN snp_in0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 160.064 0.256 160.096 ;
    END
  END snp_in0_ready
  PIN snp_in0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 166.608 0.192 166.632 ;
    END
  END snp_in0_valid
  PIN upd0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.984 371.984 26.016 372.24 ;
    END
  END upd0_valid
  PIN upd3_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  232.576 371.984 232.608 372.24 ;
    END
  END upd3_credit
  PIN upd4_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.984 0 26.016 0.256 ;
    END
  END upd4_valid
  PIN upd6_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  295.744 183.488 296 183.52 ;
    END
  END upd6_data[0]
  PIN upd6_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  295.808 184.176 296 184.2 ;
    END
  END upd6_valid
  PIN upd7_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  295.744 188.736 296 188.768 ;
    END
  END upd7_credit
END snoop_filter

END LIBRARY
