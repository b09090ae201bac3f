# ----------------------------------------------------------------------
# setup.tcl   Channel partition layout settings
# ----------------------------------------------------------------------

set design          adu_chan
set netlist         $::env(NETLIST)
set sdc_file        $::env(SDC_FILE)
set approved_cells  $::env(APPROVED_CELLS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set macro_lefs      [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeram_256x64.lef]
set macro_libs      [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]
set block_lefs      {}
set block_libs      {}

# SLVT stays where synthesis put it, so that its share can only fall.
set repair_dont_use {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The die is fixed at release 1.3's outline. The size that the netlist
# would give (cell area with the scan flops, 8% growth for hold buffers and
# repair, taps and the macros at 63%) is only reported.
set die_size           {93.636 116.91}
set target_utilization 0.63
set growth             1.08
set tap_share          0.007
set core_margin        0.54
set site_name          asap7sc7p5t

set table_master       fakeram_256x64
set queue_master       fakeregfile_128x64
set table_pattern      *
set queue_pc0          {*g_pc\[0\]*}
set queue_pc1          {*g_pc\[1\]*}

set macro_halo_x       2.16
set macro_halo_y       1.08
set row_min_width      14.0
set tap_distance       25
set tap_master         TAPCELL_ASAP7_75t_R
# The top feeds each partition at the crossings of its M6 straps with
# these M5 straps, so their width sets most of the drop at the partition's
# supply pins (run record R09).
set strap_width        0.312
set strap_pitch        5.4

set pin_layer          M5
set link_inset         12.0
set signal_layers      M2-M5
set clock_layers       M4-M5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains        {ctl_clk 48}
set scan_in_offset     0
set scan_out_offset    0
set max_chain_length   400
set sync_first_stages  {*stage1*}
set scan_buffer        BUFx4_ASAP7_75t_R
set scan_inverter      INVx2_ASAP7_75t_R
set scan_fanout        24

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.70
set place_options      {}
set hold_strip         4.0
# With estimates that follow the extraction rules, repair aimed at the
# clock itself left the routed partition 4.6 ps. Flat timing across the
# hierarchy reads the partition's paths worse than its own sign-off does
# (+29.5 ps alone and -2.9 ps flat with a margin of 10 ps; run record
# R19), so placement and repair aim 20 ps past the clock.
set setup_margin       20.0

# SLVT goes by query to cells on setup paths within this margin of
# failing, after placement, after the tree and in the routed ECO stage, up
# to the plan's ceiling on the logic share (the cap is 28%).
set vt_margin          30.0
set vt_ceiling         15.0

# One clock, so the spare flops keep theirs
set spare_clock_revote 0
set port_buffer        BUFx2_ASAP7_75t_R

if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
