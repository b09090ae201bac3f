# refill_lowest_bank.sed   Refill pick by fixed priority (deliberate fault)
# The refill pick never moves its round-robin pointer, so it always takes
# the lowest bank that waits for a refill.
/u_refill_pick (/,/);/ s/\.advance (1'b1)/.advance (1'b0)/
