# input_floating.sed   NAND2 input of a partition group off its tie net (deliberate fault)
s/ ( spare_core_00_nand2_0 B )//
