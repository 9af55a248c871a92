# Bad input for make pin-table-fault: seg_data[1] and seg_data[2] have swapped places on the west
# edge, so the pins are no longer in name and bit order along it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO voq_slice
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN seg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.084 6.012 ;
    END
  END seg_data[0]
  PIN seg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.276 0.084 6.300 ;
    END
  END seg_data[1]
  PIN seg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.180 0.084 6.204 ;
    END
  END seg_data[2]
  PIN seg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.372 0.084 6.396 ;
    END
  END seg_valid
  OBS
    LAYER M7 ;
     RECT  0.064 0 40 20 ;
  END
END voq_slice

END LIBRARY
