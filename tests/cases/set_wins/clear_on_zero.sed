# A write of 0 clears UNMAPPED too
s/status_done & hs_write & ahb_hwdata\[0\]/status_done \& hs_write/
