# member_removed.sed   First partition group without its XOR2 (deliberate fault)
/^ *- spare_core_00_xor2_0 /d
s/ ( spare_core_00_xor2_0 [A-Z0-9]* )//g
