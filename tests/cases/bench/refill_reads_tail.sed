# refill_reads_tail.sed   Refill reads the slot being written (deliberate fault)
# The queue macro's read address is taken from the write side, so a refill
# in a cycle with an arrival of the same class reads the slot being written.
s/\.raddr   ({refill_bank, refill_slot}),/.raddr   ({enq_bank, macro_tail[enq_bank]}),/
