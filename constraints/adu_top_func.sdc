# ----------------------------------------------------------------------
# adu_top_func.sdc   Top level, functional mode
# ----------------------------------------------------------------------

set adu_mode func
source [file join [file dirname [info script]] adu_top.sdc]
