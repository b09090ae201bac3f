# open_stuck.sed   The take's open term held at 1 (sign-off mutant 13)
s/^  assign open  = (state == IDLE) | (state == ERROR_LAST) | !rst_n;$/  assign open  = 1'b1;/
