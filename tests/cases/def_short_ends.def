UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- a ( x y ) + ROUTED M2 ( 100 200 ) ( 300 * ) ( 303 * 0 )
  NEW M2 ( 37050 78795 ) ( 37053 * 0 )
  NEW M2 MASK 1 ( 600 700 ) ( 603 * 0 )
  NEW M3 ( 1 2 ) VIA23 ( 500 * ) ( 497 * 0 ) ;
END NETS
