# ----------------------------------------------------------------------
# adu_chan.def   Partition floorplan with misplaced macros and pins
# ----------------------------------------------------------------------
# The floorplan check must reject this file (exit 1):
#   CHECK_LEVEL=adu_chan CHECK_DEF=tests/cases/floorplan_bad/adu_chan.def \
#     openroad -exit scripts/check_floorplan.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adu_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118098 147150 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2167 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 146340 N DO 2167 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_map.u_table.u_macro fakeram_256x64 + FIXED ( 540 104610 ) N ;
- g_pc\[0\].u_bankq.g_class\[0\].u_macro.u_macro fakeregfile_128x64 + FIXED ( 540 540 ) FN ;
- g_pc\[0\].u_bankq.g_class\[1\].u_macro.u_macro fakeregfile_128x64 + FIXED ( 540 34560 ) N ;
- g_pc\[1\].u_bankq.g_class\[0\].u_macro.u_macro fakeregfile_128x64 + FIXED ( 109198 540 ) N ;
- g_pc\[1\].u_bankq.g_class\[1\].u_macro.u_macro fakeregfile_128x64 + FIXED ( 109198 80000 ) N ;
- chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 540 ) FS ;
- chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 31000 540 ) FS ;
END COMPONENTS
PINS 5 ;
- ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2000 147108 ) N ;
- cmd_data[0] + NET cmd_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 50000 147108 ) N ;
- cmd_data[100] + NET cmd_data[100] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20000 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90000 147108 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 90480 147108 ) N ;
END PINS
NETS 6 ;
- ctl_clk ( PIN ctl_clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) ;
- chain0_q0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0_flop1 QN ) ;
- cmd_data[0] ( PIN cmd_data[0] ) ;
- cmd_data[100] ( PIN cmd_data[100] ) ;
END NETS
END DESIGN
