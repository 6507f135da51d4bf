VERSION 5.8 ;
NETS 1 ;
- a ( x A ) + USE SIGNAL
+ ROUTED M2 ( 1 2 ) ( 3 * ) ;
