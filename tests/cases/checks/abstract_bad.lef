# M6 is closed across its second reserved band (17.456 to 21.552 um), and scan_out[1] has no pin.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_bad
  FOREIGN abstract_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.68 0 1.704 0.084 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.08 0.084 10.104 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.176 0.084 10.2 ;
    END
  END data_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.256 0 2.28 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.48 1.071 7.08 38.929 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.28 1.071 3.88 38.929 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 40 ;
    LAYER M2 ;
     RECT  0 0 40 40 ;
    LAYER M3 ;
     RECT  0 0 40 40 ;
    LAYER M4 ;
     RECT  0 0 40 40 ;
    LAYER M5 ;
     RECT  0 0 40 40 ;
    LAYER M6 ;
     RECT  0 0 40 1.072 ;
     RECT  0 5.168 40 33.84 ;
     RECT  0 37.936 40 40 ;
    LAYER M7 ;
     RECT  0 0 1.072 40 ;
     RECT  5.168 0 17.456 40 ;
     RECT  21.552 0 33.84 40 ;
     RECT  37.936 0 40 40 ;
    LAYER M8 ;
     RECT  0 0 40 40 ;
    LAYER M9 ;
     RECT  0 0 40 40 ;
  END
END abstract_bad

END LIBRARY
