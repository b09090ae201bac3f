# ----------------------------------------------------------------------
# adu_chan_shift.sdc   Channel partition, scan shift mode
# ----------------------------------------------------------------------

set adu_mode shift
source [file join [file dirname [info script]] adu_chan.sdc]
