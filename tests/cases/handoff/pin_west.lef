VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ack_bank
  CLASS BLOCK ;
  SIZE 166.752 BY 104.22 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.512 55.296 166.752 55.32 ;
    END
  END clk
  PIN up_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.736 0.24 2.76 ;
    END
  END up_valid
  PIN ev_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.512 55.536 166.752 55.56 ;
    END
  END ev_valid
  PIN st_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.512 86.736 166.752 86.76 ;
    END
  END st_ready
  PIN st_overflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.512 86.736 166.752 86.76 ;
    END
  END st_overflow
END ack_bank

END LIBRARY
