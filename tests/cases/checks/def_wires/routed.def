VERSION 5.8 ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - held ( a Y ) ( b A ) + USE SIGNAL ;
    - routed ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M3 ( 5000 1000 ) ( * 4000 )
      NEW M2 ( 5000 1000 ) RECT ( -9 -9 9 9 ) ;
END NETS
END DESIGN
