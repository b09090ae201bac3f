# port_delay_missing.sed   Link inputs without their setup input delay
/^set_input_delay -clock \[get_clocks ctl_clk\] -max 405 /,/cmd_credit/d
