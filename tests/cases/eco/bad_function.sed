# bad_function.sed   A master whose Liberty function cannot be parsed
s/^  NOR2xp67_ASAP7_75t_R _14_/  ECONOR2x1 _14_/
