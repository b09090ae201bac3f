.. ----------------------------------------------------------------------
.. r06_partition_signed_off.rst   Partition clock fix and sign-off pass
.. ----------------------------------------------------------------------

==========================================
R06 Partition clock fix and sign-off pass
==========================================

Run R04 left the partition with 128 register clock pins over the 60 ps
slew limit at the typical corner. All of them were the flops on the four
leaves that also carried a queue macro's two clock pins, 25 fF each, which
the flow had hung on the nearest leaf after the tree was built. Each macro
now has a clock buffer of its own beside its pins, fed beside the nearest
ungated leaf. A first trial of this left two to four router violations at
one queue macro's read-data pins, where vias on the pins met the macro's
M4 supply rails; global routing now gives up half of its M5 over the pin
side of each queue macro, and the route is clean. The unread inputs of
R04 were listed with their reasons.

The whole run of ``adu_chan`` on this layout (commit ``c9ce4f8``, twelve
cores, about nine minutes) gave SIGNOFF PASS: 28 checks passed and six had
nothing to judge. Its verdict lines are kept in
``runs/signoff/adu_chan_r06.txt``, and its figures were written to
``runs/signoff.csv`` by the run before it, identical but for the pending
row that this run no longer needed.

The figures before and after are given in the table below.

================================  ==============  ==============  ===========
Figure                            R04             R06             Limit
================================  ==============  ==============  ===========
clock-pin slew at TT, worst       109.7 ps        32.9 ps         60 ps
pins over the slew limit          128 of 8,411    0               0
clock latency at SS               215 ps          216 ps          --
register skew                     43.1 ps         21.8 ps         --
port-register skew                31.2 ps         11.2 ps         43.5 ps
setup slack, func, SS             +32.3 ps        +32.3 ps        >= 0
hold slack, func, FF              +5.6 ps         +4.6 ps         >= 0
placed cells                      29,453          29,511          --
utilization                       62.8%           62.7%           63%
static IR drop                    0.36%           0.39%           0.5%
mutants caught, all / control     86.7% / 95%     96.7% / 95%     85% / 70%
lines / branches covered          99.5% / 99.4%   99.5% / 99.4%   90%
================================  ==============  ==============  ===========

Power (46.8 mW) and IR drop rest on the macros' stated power and their
typical-only views, so they are estimates. The deck ran on 36 of the die's
120 windows, and hold at the fast corner inside the partition reads a few
picoseconds worse in flat timing of the whole block (run record R03), which
the 6 ps hold margin of the flow is meant to cover.
