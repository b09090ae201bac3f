# ----------------------------------------------------------------------
# setup.tcl   Top level layout settings
# ----------------------------------------------------------------------

set design          adu_top
set netlist         $::env(NETLIST)
set sdc_file        $::env(SDC_FILE)
set approved_cells  $::env(APPROVED_CELLS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set partition_dir   [file join [file dirname $results_dir] adu_chan]
set macro_lefs      {}
set macro_libs      {}
set block_lefs      [list $partition_dir/adu_chan.lef]
set block_libs      [dict create \
                      slow [list $partition_dir/adu_chan_slow.lib] \
                      fast [list $partition_dir/adu_chan_fast.lib]]

set repair_dont_use {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The die follows from the partition outline: eight partitions with 10 um
# channels and 5 um ends, a 4 um strip south of them for the link port
# buffers, and a band north of them for the top's own logic and flights.
# The band is sized by its horizontal wires. With the band's logic placed
# by its connections, the most crowded vertical cut is crossed by about 960
# nets (scripts/cut_count.py on the placed DEF). The top's M6 straps over
# the partitions take about a quarter of the M6 tracks there, and the rest
# carries the long horizontal buses. A 22.4 um band gives a die of
# 830.2 x 144.45 um (119,922 um2), within the 120,000 um2 goal, and global
# routing then ends with a few single-track overflows under the M5 straps
# (run record R10).
set die_size          {830.196 144.45}
set partition_master  adu_chan
set partition_pattern *chan*
set partition_count   8
set channel_width     10.0
set end_width         5.0
set south_strip       4.0
set north_band        22.4
set core_margin       0.54
set site_name         asap7sc7p5t

set macro_halo_x      1.08
set macro_halo_y      1.08
set row_min_width     0.0
set tap_distance      25
set tap_master        TAPCELL_ASAP7_75t_R

set pin_layer         M5
set signal_layers     M2-M7
set clock_layers      M4-M7

# North edge pin groups: AHB-Lite at the west end, the test pins east of
# the middle channel, and each partition pair's scan outputs at its east end.
set ahb_width         40.0
set test_width        24.0
set scan_out_width    23.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains        {ctl_clk 20 fab_clk 1}
set partition_chains   48
set scan_in_offset     48
set scan_out_offset    384
set max_chain_length   400
set sync_first_stages  {*stage1*}
set scan_buffer        BUFx4_ASAP7_75t_R
set scan_inverter      INVx2_ASAP7_75t_R
set scan_fanout        24

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# With the spare groups and their register-interface cluster in the band,
# one M4 gcell edge at the band's south edge went a track over its share
# at a target density of 0.60; at 0.56 and 0.58 global routing ended with
# no overflow. At 0.56 the slave's registers moved after the spares were
# placed so that two band spare flops on ctl_clk ended among fab_clk
# registers, which the spare check fails; 0.58 passes it (run record R19).
set place_density      0.58
# Plain timing-driven placement left the busiest 5% of the band's
# horizontal routing 10 to 24% over its target by its own estimate, and
# global routing then overflowed single gcell edges of M4 there, so the
# placer also swells cells where routes crowd.
set place_options      {-routability_driven}
# Placement and repair aim 10 ps past the clock, so that the routed
# database keeps margin after the detours of detailed routing (R10).
set setup_margin       10.0

# SLVT goes by query to cells on setup paths within this margin of
# failing, after placement, after the tree and in the routed ECO stage, up
# to the plan's ceiling on the logic share (the cap is 28%).
set vt_margin          30.0
set vt_ceiling         15.0

# The spares stage gives each band spare flop the clock of its nine
# nearest registers after the first placement. The incremental placement
# can move fab_clk registers away, so placement takes the vote again.
set spare_clock_revote 1
set port_buffer        BUFx2_ASAP7_75t_R

if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
