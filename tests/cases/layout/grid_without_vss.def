# ----------------------------------------------------------------------
# grid_without_vss.def   Top grid with no VSS strap on M9
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_without_vss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 12540 0 ) ( 12540 60000 )
    NEW M9 1600 + SHAPE STRIPE ( 52540 0 ) ( 52540 60000 ) ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
