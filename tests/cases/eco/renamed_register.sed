# renamed_register.sed   Register hold renamed to keep
s/\\u_ctl\.hold\$_DFF_P_/\\u_ctl.keep$_DFF_P_/
