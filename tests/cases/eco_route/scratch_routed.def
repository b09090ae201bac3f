VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a ( u1 Y ) + USE SIGNAL ;
    - c ( u3 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL
      + FIXED M2 ( 5000 5000 ) ( * 6000 )
      + ROUTED M3 ( 5000 6000 ) ( 7000 * ) ;
    - d ( u5 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 7000 6000 ) ( * 1000 ) ;
END NETS
END DESIGN
