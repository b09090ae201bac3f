# ----------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of either level
# ----------------------------------------------------------------------

# gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST DONT_USE SDC [NAME=VALUE ..]
# The names and values set parameters of the top module.
lassign $argv level out_dir file_list dont_use_file sdc_file
set parameters [lrange $argv 5 end]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set threads      [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set vts          [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : {LVT RVT SLVT}}]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------

foreach vt $vts {
    foreach pattern {SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                     AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                     SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------

set stream [open $dont_use_file]
set refused [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $refused]} {
    error "$dont_use_file lists no cell"
}
set_dont_use -quiet $refused

# The scan swap in layout replaces plain rising-edge flops with SDFH of the
# same drive. DFFHQx4 has no scan twin, and nothing here is falling-edge.
set_dont_use {DFFHQx4_* DFFLQ* SDF*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set stream [open $file_list]
set sources {}
set boxes {}
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[string match "blackbox *" $line]} {
        lappend boxes [lindex $line 1]
    } else {
        lappend sources $line
    }
}
close $stream

set rtl_options [list -top $level]
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$sources

# Registers keep the names and polarity of the RTL, and none is merged,
# so that sign-off's register-by-register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Choices whose select may be unknown after reset become gates where a
# four-state simulation of the netlist would otherwise show x.
set_design_rules -needed_arms

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cell_usage.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_checks -format end -path_count 200 > $out_dir/endpoints.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_check_types -violators   > $out_dir/design_rules.txt
report_self_check               > $out_dir/self_check.txt

# ----------------------------------------------------------------------
# Equivalence reference
# ----------------------------------------------------------------------

if {![info exists ::env(SYNTH_REFERENCE)] || $::env(SYNTH_REFERENCE)} {
    write_reference -findings $out_dir/reference.findings $out_dir/reference.v
}
