# cut_missing_register.sed   Changed register flag absent from the routed netlist
s/\\u_ctl\.flag\$_DFF_P_/\\u_ctl.flop$_DFF_P_/
