# test case for scripts/view_compare.py (written by hand)
VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.1 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2 0.1 2.1 ;
    END
  END a[1]
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.9 5 10 5.1 ;
    END
  END z
END blk
END LIBRARY
