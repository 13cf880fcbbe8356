VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hitbuf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 175.608 BY 47.79 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.004 0 50.028 0.084 ;
    END
  END clk
END hitbuf_bank

MACRO hitbuf_anyhit
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 62.316 BY 37.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 1.024 0.07 1.056 ;
    END
  END clk
END hitbuf_anyhit

END LIBRARY
