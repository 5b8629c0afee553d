# ============================================================================
# bad_abstract.lef
# Bad abstract: off-edge pin, M8 shapes, no VSS
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO oxbow_plb
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5.0 30.0 5.024 30.084 ;
    END
  END cmd_valid
  PIN tbl_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  50.0 59.916 50.024 60.0 ;
    END
  END tbl_arvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  40.0 2.5 40.544 18.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 100 60 ;
    LAYER M8 ;
      RECT  0 0 100 60 ;
  END
END oxbow_plb
END LIBRARY
