# value_changed.sed   Link outputs given 406 ps outside instead of 405
s/^\(set_output_delay -clock \[get_clocks ctl_clk\] -max\) 405 /\1 406 /
