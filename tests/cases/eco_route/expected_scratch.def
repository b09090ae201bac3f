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
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - b ( u2 Y ) ( u3 A )
      + USE CLOCK
      + RECT M4 ( 1990 3988 ) ( 2060 4012 )
      + RECT M2 ( 1997 3982 ) ( 2509 4018 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y )
      + USE SIGNAL ;
    - c ( u3 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL
      + FIXED M2 ( 5000 5000 ) ( * 6000 ) ;
    - d ( u2 A ) ( u5 Y )
      + USE SIGNAL ;
END NETS
END DESIGN
