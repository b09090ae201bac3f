# ----------------------------------------------------------------------
# flat_parasitics.tcl   Placement estimate of one level's parasitics
# ----------------------------------------------------------------------

set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set level     $::env(FLAT_LEVEL)
set def_file  $::env(FLAT_DEF)
set sdc_file  $::env(FLAT_SDC)
set spef_file $::env(FLAT_SPEF)
set block_dir [expr {[info exists ::env(FLAT_BLOCK_DIR)] ? $::env(FLAT_BLOCK_DIR) : ""}]

foreach input [list $def_file $sdc_file] {
  if {![file readable $input]} {
    puts "ERROR: cannot read $input"
    exit 2
  }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

read_lef -tech $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

if {$level eq "adu_chan"} {
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef -library $kit_dir/lef/$macro.lef
    lappend libraries $kit_dir/lib/NLDM/$macro.lib
  }
} else {
  read_lef -library $block_dir/adu_chan.lef
  lappend libraries $block_dir/adu_chan_slow.lib
}
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------

read_def $def_file
read_sdc $sdc_file
source $kit_dir/setRC.tcl
# Clock wires run on M5, as in the layout flow
set_wire_rc -clock -layer M5

file mkdir [file dirname $spef_file]
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $spef_file
puts "estimated parasitics of $level: $spef_file"
