/{_18_ /a\
  {_19_ NOR2x1_ASAP7_75t_R {A {cone 5} B {port in_b} Y {cone 6}}}
s/{register u_ctl.flag D {cone 5}}/{register u_ctl.flag D {cone 6}}/
