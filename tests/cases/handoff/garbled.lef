VERSION 5.8 ;

MACRO ack_bank
  CLASS BLOCK ;
  SIZE 166.752 BY 104.22 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  166.512 55.296 166.752 ;
    END
  END clk
END ack_bank

END LIBRARY
