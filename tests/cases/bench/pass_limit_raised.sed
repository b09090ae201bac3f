# pass_limit_raised.sed   Pass limit above the specified 4 (deliberate fault)
# The issue stage counts passes in three bits, so 7 is the highest limit
# that it can hold; 12 would wrap to 4 and pass.
s/\(localparam int PASS_LIMIT *=\) *[0-9]*;/\1 7;/
