# ----------------------------------------------------------------------
# adu_common.sdc   Derates and outside drivers of both levels
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The queue and table macros have a typical view only, so they take 10%.
# At the top they exist only inside the partitions, whose libraries are
# loaded for flat timing alone.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views]} {
        set_timing_derate -early -cell_delay 0.90 $views
        set_timing_derate -late  -cell_delay 1.10 $views
    }
}

# ----------------------------------------------------------------------
# Outside drivers
# ----------------------------------------------------------------------

# Block timing views are written with abstract_view set, because the
# timing model would otherwise count the clock port's driver into every arc.
if {![info exists abstract_view] || !$abstract_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
