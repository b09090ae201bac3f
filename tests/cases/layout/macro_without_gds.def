# ----------------------------------------------------------------------
# macro_without_gds.def   Placed macro that has no GDS
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_without_gds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 2 ;
- table fakeram_256x64 + FIXED ( 1000 1000 ) N ;
- inverter INVx2_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
END COMPONENTS
END DESIGN
