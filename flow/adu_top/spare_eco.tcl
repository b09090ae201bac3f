# ----------------------------------------------------------------------
# spare_eco.tcl   AHB-Lite slave reset from the bus inputs, on spares
# ----------------------------------------------------------------------

# The layout is built from the slave whose reset chose HELD or IDLE from
# state and held_age (eco/base.patch). This change gives it the slave of
# rtl/top/adu_ahb.sv: in reset an address phase is taken whatever the
# state, held_first is loaded with that take and cleared out of reset,
# and state[0] and ahb_hreadyout load HELD and low in reset on a take or
# held_first, else IDLE and high. Register outputs are QN, so the net of
# a register's QN is its complement.

# Base nets, each with the pin that drives it
eco_expect net4322 rebuffer4322 Y                           ;# reset released
eco_expect _07301_ {u_fab_rst_sync.stage2$_DFF_P_} QN      ;# reset asserted
eco_expect net4620 rebuffer4620 Y                           ;# state IDLE or ERROR_LAST
eco_expect _09406_ _30902_ Y                                ;# no take: root of the take tree
eco_expect _07302_ {u_ahb.held_age$_DFFE_PP_} QN           ;# not held
eco_expect _20725_ remap20792 Y                             ;# state[0] out of reset
eco_expect _29217_ _49813_ Y                                ;# ahb_hreadyout out of reset
eco_expect_pin _30897_ C net4620                            ;# the take's state input

# The take reads the state only out of reset
eco_use spare_band_01_inv_0   {A net4620}                   eco_ahb_closed
eco_use spare_band_01_nand2_0 {A eco_ahb_closed B net4322}  eco_ahb_open_or_reset
eco_move _30897_ C eco_ahb_open_or_reset

# held_first: the take in reset, 0 out of reset
eco_use spare_regif_00_nor2_0 {A net4322 B _09406_}         eco_ahb_held_next
eco_move {u_ahb.held_age$_DFFE_PP_} D eco_ahb_held_next
eco_rename {u_ahb.held_age$_DFFE_PP_} {u_ahb.held_first$_SDFF_PP0_}

# Held in reset: a take or held_first
eco_use spare_regif_00_nand2_0 {A _09406_ B _07302_}        eco_ahb_hold
eco_use spare_regif_00_inv_0   {A eco_ahb_hold}             eco_ahb_hold_n

# state[0] and ahb_hreadyout: their value out of reset, the hold in reset
eco_use spare_regif_00_aoi22_0 {A1 net4322 A2 _20725_ B1 _07301_ B2 eco_ahb_hold} eco_ahb_state0_n
eco_use spare_regif_00_inv_1   {A eco_ahb_state0_n}         eco_ahb_state0_next
eco_move {u_ahb.state[0]$_DFF_P_} D eco_ahb_state0_next
eco_use spare_regif_01_aoi22_0 {A1 net4322 A2 _29217_ B1 _07301_ B2 eco_ahb_hold_n} eco_ahb_ready_n
eco_use spare_regif_01_inv_0   {A eco_ahb_ready_n}          eco_ahb_ready_next
eco_move {u_ahb.ahb_hreadyout$_DFFE_PP_} D eco_ahb_ready_next
