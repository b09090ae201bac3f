# unknown_cell.sed   A master that no Liberty file holds
s/^  NOR2xp67_ASAP7_75t_R _14_/  NOR2xp33_ASAP7_75t_X _14_/
