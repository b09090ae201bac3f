# open_row_after_reset.sed   Row 0 open after reset (deliberate fault)
# The open-row flag of each normal queue resets to 1 where it must reset
# to 0, so row 0 counts as open before the bank's first command.
s/open_valid  <= 1'b0;/open_valid  <= 1'b1;/
