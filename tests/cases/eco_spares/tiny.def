VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 21 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - u_ctl.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - u_ctl.flag$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 10270 ) FS ;
    - _10_ INVx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - spare_regif_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 10000 12000 ) N ;
    - spare_regif_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 10162 12000 ) N ;
    - spare_regif_00_inv_0 INVx2_ASAP7_75t_R + FIXED ( 10324 12000 ) N ;
    - spare_regif_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 10540 12000 ) N ;
    - spare_regif_00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 10972 12000 ) N ;
    - spare_regif_00_nor3_0 NOR3x1_ASAP7_75t_R + FIXED ( 10000 12270 ) FS ;
    - spare_regif_00_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 10594 12270 ) FS ;
    - spare_regif_00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 11134 12270 ) FS ;
    - spare_band_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 90000 12000 ) N ;
    - spare_band_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 90162 12000 ) N ;
    - spare_band_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 90324 12000 ) N ;
    - spare_band_00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 90756 12000 ) N ;
END COMPONENTS
PINS 6 ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 10000 ) E ;
    - ctl_clk + NET ctl_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 100000 10000 ) W ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 12000 ) E ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 14000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 16000 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 18000 ) E ;
END PINS
NETS 14 ;
    - fab_clk ( PIN fab_clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( u_ctl.count\[0\]$_DFF_P_ CLK ) ( u_ctl.flag$_DFF_P_ CLK )
      ( spare_regif_00_flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 5200 10100 ) ( 14100 * ) ;
    - ctl_clk ( PIN ctl_clk ) ( spare_band_00_flop_0 CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( _10_ A ) + USE SIGNAL ;
    - net2 ( _10_ Y ) ( u_ctl.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ctl.count\[0\]$_DFF_P_ SE ) ( u_ctl.flag$_DFF_P_ SE )
      ( spare_regif_00_flop_0 SE ) ( spare_band_00_flop_0 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_ctl.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_ctl.count\[0\] ( u_ctl.count\[0\]$_DFF_P_ QN ) ( u_ctl.flag$_DFF_P_ SI ) + USE SIGNAL ;
    - u_ctl.flag ( u_ctl.flag$_DFF_P_ QN ) ( spare_regif_00_flop_0 SI ) + USE SIGNAL ;
    - spare_regif_00_flop_0_scan ( spare_regif_00_flop_0 QN ) ( spare_band_00_flop_0 SI ) + USE SIGNAL ;
    - spare_regif_00_tie ( spare_regif_00_tielo L ) ( spare_regif_00_inv_0 A )
      ( spare_regif_00_nor2_0 A ) ( spare_regif_00_nor2_0 B ) ( spare_regif_00_nor3_0 A )
      ( spare_regif_00_nor3_0 B ) ( spare_regif_00_nor3_0 C ) ( spare_regif_00_flop_0 D ) + USE SIGNAL ;
    - spare_regif_00_tie_hi ( spare_regif_00_tiehi H ) ( spare_regif_00_nand2_0 A )
      ( spare_regif_00_nand2_0 B ) ( spare_regif_00_oai22_0 A1 ) ( spare_regif_00_oai22_0 A2 )
      ( spare_regif_00_oai22_0 B1 ) ( spare_regif_00_oai22_0 B2 ) + USE SIGNAL ;
    - spare_band_00_tie ( spare_band_00_tielo L ) ( spare_band_00_flop_0 D ) + USE SIGNAL ;
    - spare_band_00_tie_hi ( spare_band_00_tiehi H ) ( spare_band_00_nand2_0 A )
      ( spare_band_00_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
