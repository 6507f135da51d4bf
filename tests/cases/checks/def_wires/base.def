VERSION 5.8 ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - held ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M2 ( 3000 2000 ) V2_0 ;
    - routed ( c Y ) ( d A ) + USE SIGNAL ;
END NETS
END DESIGN
