# assign_expression.sed   Logic written as an assign expression
/^  NOR2xp67_ASAP7_75t_R _14_/,/^  );/c\  assign n2 = y & ~q0;
