.. ----------------------------------------------------------------------
.. r01_window_depth.rst   First synthesis and the window depth
.. ----------------------------------------------------------------------

====================================
R01 First synthesis and window depth
====================================

The partition was synthesized at full size on the approved list at the slow
corner, with its five macros as library cells, at window depths of 1, 2 and
4. The top was synthesized with the partition as a black box. The counts
below are the synthesis tool's own, before scan, placement or any repair,
and the slacks use ideal clocks and wires estimated by fanout.

=========  =====  ========  ==========  ===========  ==========
Level      *W*    Cells     Registers   Area (um2)   WNS (ps)
=========  =====  ========  ==========  ===========  ==========
adu_chan   1      25,240    8,412       5,661        -61.6
adu_chan   2      41,206    13,596      8,073        -177.6
adu_chan   4      66,955    22,844      12,143       -299.5
adu_top    --     29,016    7,281       3,926        -41.2
=========  =====  ========  ==========  ===========  ==========

The plan's estimate of about 33,000 cells a partition at *W* = 4 assumed
18,400 flops and 15,000 other cells. The windows hold whole 64-bit entries
behind clock gates, as planned, but each window slot also needs its share of
the per-bank candidate logic and of the read multiplexers, so every step of
*W* costs about 15,800 cells a partition instead of the 4,000 or so that the
plan assumed.

The sweep ran while the partition's RTL was being completed. Synthesis of
the completed RTL at commit ``5eb0aee`` gave 25,372 cells and 8,411 flops
for the partition at *W* = 1, and 27,871 cells and 7,329 flops for the top.

Decision
========

The window depth is set to the value that comes nearest 33,000 cells a
partition. Placement adds buffers, hold buffers and scan, typically 5 to 15%
more cells, so *W* = 1 is expected to place at about 27,000 to 29,000 cells
and *W* = 2 at about 43,000 to 47,000. *W* = 1 is therefore chosen and is
the default of the design's package.

At *W* = 1 a bank that issues from a backlog in its queue macro issues one
command every three cycles, and row-grouping lookahead has no younger entry
to bring forward. A stream that cycles through the banks still issues one
command a cycle on each link, which is the throughput target.

The top's 7,281 registers need more than the 16 ``ctl_clk`` chains of 400
flops that the first estimate allowed, so the top's chain count is raised to
20 ``ctl_clk`` chains and one ``fab_clk`` chain.

Not run
=======

These counts come before scan insertion and layout. The placed counts are
recorded in the run that places the partition.
