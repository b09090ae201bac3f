# ----------------------------------------------------------------------
# adu_top_shift.sdc   Top level, scan shift mode
# ----------------------------------------------------------------------

set adu_mode shift
source [file join [file dirname [info script]] adu_top.sdc]
