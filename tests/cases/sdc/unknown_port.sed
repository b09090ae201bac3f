# unknown_port.sed   Link input setup delay on a port name that matches nothing
0,/cmd_credit\[\*\]/s/cmd_credit\[\*\]/cmd_credits[*]/
