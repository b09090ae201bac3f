VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M2 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - a ( u1 Y ) + USE SIGNAL ;
    - b ( u2 Y ) ( u3 A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 TAPER ( 2000 4000 ) RECT ( -10 -12 60 12 )
      NEW M2 ( 2000 4000 3 ) ( 2500 * 9 ) ;
    - c ( u3 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL
      + FIXED M2 ( 5000 5000 ) ( * 6000 )
      + ROUTED M3 ( 5000 6000 ) ( 7000 * ) ;
    - d ( u5 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 7000 6000 ) ( * 1000 ) ;
END NETS
END DESIGN
