# ----------------------------------------------------------------------
# sdc_load.tcl   Level netlist and parasitics at slow and fast
# ----------------------------------------------------------------------

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set design      $::env(SDC_DESIGN)
set netlist     $::env(SDC_NETLIST)
set corners     {slow fast}
set spef_files  [dict create slow $::env(SDC_SPEF_SLOW) fast $::env(SDC_SPEF_FAST)]
set block_libs  [dict create slow $::env(SDC_BLOCKS_SLOW) fast $::env(SDC_BLOCKS_FAST)]

proc give_up {message} {
  puts "ERROR: $message"
  exit 2
}

proc must {args} {
  if {[catch {uplevel 1 $args} message]} { give_up $message }
}

foreach input [concat $netlist [dict values $spef_files] {*}[dict values $block_libs]] {
  if {![file readable $input]} { give_up "cannot read $input" }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Liberty alone, so that the netlist is linked without a layout database.
# The blocks are the macros in the partition and the partition's own
# timing model at the top.
must define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    must read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    must read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    must read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    must read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    must read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach lib [dict get $block_libs $corner] {
    must read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

must read_verilog $netlist
must link_design $design
foreach corner $corners {
  must read_spef -corner $corner [dict get $spef_files $corner]
}

# One timing update before any constraint, so that the libraries' own
# warnings are printed here and not among those of the constraints.
must report_worst_slack -max
puts "== design read"
