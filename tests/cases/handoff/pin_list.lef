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
  PIN ev_slot
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.512 55.776 166.752 55.8 ;
    END
  END ev_slot
  PIN spare_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  166.512 88.176 166.752 88.2 ;
    END
  END spare_out
END ack_bank

END LIBRARY
