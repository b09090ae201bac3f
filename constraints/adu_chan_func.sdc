# ----------------------------------------------------------------------
# adu_chan_func.sdc   Channel partition, functional mode
# ----------------------------------------------------------------------

set adu_mode func
source [file join [file dirname [info script]] adu_chan.sdc]
