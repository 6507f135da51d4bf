# Outline and tracks of a small block, for the abstract check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;

TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M6 ;

COMPONENTS 0 ;
END COMPONENTS

END DESIGN
