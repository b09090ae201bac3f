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
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M2 ( 3000 1000 ) VIA23
      NEW M3 ( 3000 1000 ) ( * 2000 ) ;
    - b ( u2 Y ) ( u3 A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 TAPER ( 2000 4000 ) RECT ( -10 -12 60 12 )
      NEW M2 ( 2000 4000 3 ) ( 2500 * 9 ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( * 6000 ) ;
END NETS
END DESIGN
