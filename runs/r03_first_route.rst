.. ----------------------------------------------------------------------
.. r03_first_route.rst   Clock trees and routing of both levels
.. ----------------------------------------------------------------------

========================================
R03 Clock trees and routing, both levels
========================================

Both levels were taken from placement through the clock tree, setup and
hold repair with the slow and fast corners loaded, global and detailed
routing, fill and GDS, in about two and a half minutes on eight threads.
The partition's LEF and its slow, typical and fast Liberty views were
written from its routed layout, one corner a session, and the top was built
against them. The figures of each stage are given in the table below, with
setup at the slow corner and hold at the fast corner, from the flow's own
timer; the final rows use extracted parasitics.

========  ============  ======  ===========  ========  =========  ==========  =====
Level     Stage         Cells   Utilization  WNS ps    Hold ps    Overflow    DRC
========  ============  ======  ===========  ========  =========  ==========  =====
adu_chan  placed        27,543  60.8%        +45.6     --         --          --
adu_chan  clock tree    28,808  62.5%        +4.2      +6.5       --          --
adu_chan  global route  29,453  62.8%        +19.7     +9.7       0           --
adu_chan  final         29,453  62.8%        +28.4     +7.2       --          0
adu_top   placed        36,859  71.5%        +59.8     --         --          --
adu_top   global route  38,398  71.6%        +4.6      +7.7       3 tracks    --
adu_top   final         42,223  71.7%        +19.4     +7.7       13 tracks   0
========  ============  ======  ===========  ========  =========  ==========  =====

The top's utilization counts the partitions as macros. Its ``placed`` and
``global route`` slacks are those of ``ctl_clk``; see the constraint fault
below.

Clock trees
===========

The insertion delay and register skew of each tree are given in the table
below.

======================  ==============  ===========  ==============  ===========
Tree                    Insertion slow  Skew slow    Insertion fast  Skew fast
======================  ==============  ===========  ==============  ===========
adu_chan                216 ps          52 ps        128 ps          38 ps
adu_top ctl_clk (own)   473 ps          12 ps        282 ps          15 ps
adu_top fab_clk         104 ps          2 ps         64 ps           2 ps
======================  ==============  ===========  ==============  ===========

The partition's nine macro clock pins are taken off the clock before the
tree is built and hung on the nearest leaf of the register tree after it, so
the macros are clocked with their registers. The top's tree takes the
partitions' insertion delay from their Liberty views. Flat timing across the
hierarchy, from both levels' routed netlists and parasitics, gives a ctl_clk
skew of 75.7 ps at slow and 62.0 ps at fast against the limit of 120 ps,
counted from the mean of each register's early and late arrival, and +1.3 ps
of setup slack at slow and +7.5 ps of hold slack at fast. Counted early
against late with the 5% derates, the skew reads 121.7 ps at slow; most of it
is the partition's own 52 ps and a 30 ps spread between the partitions'
clock pins.

Faults found and fixed
======================

The top's north band was 20 um. About 1,200 nets cross each vertical cut
through its middle, and global routing was 7,425 tracks over, all in the
band between x = 200 and 650 um, while M6 was lightly used. At 32 um it was
70 tracks over and at 36 um 21, and 3 once M6 and M7 were given their full
track capacity. The band is now 36 um and the die 830.6 x 158.2 um. The last
3 tracks lie on three gcell edges of M4 in the band, and detailed routing
finished with no violation.

The repair step's noise cures added 24,345 buffers on nets over the
partitions, which no limit of this block asks for. With the cures off the
same repair added 16.

The detailed router first stopped because 979 macro pins lay off their
tracks. Macros are now placed so that their pins land on tracks.

After the tree was built, 91 paths from ``scan_en`` into ``fab_clk``
registers failed by up to 218 ps (TNS -18,644 ps), because the crossing's
one-period bound between the clocks took precedence over the test inputs'
eleven-cycle multicycle once port delays counted from the tree's mean
arrival. The flow's constraints now bound these paths at the scan pace, and
the top routes at +19.4 ps. That rerun ends with 42,223 cells and 13 tracks
of global-route overflow on single gcell edges in the band, and detailed
routing again finishes with no violation.

=====================  ===========  ===========
adu_top, final         Before       After
=====================  ===========  ===========
WNS                    -218.4 ps    +19.4 ps
TNS                    -18,644 ps   0
hold WNS               +8.3 ps      +7.7 ps
=====================  ===========  ===========

Not run
=======

These slacks come from the flow's timer, not from sign-off, and none of
sign-off's layout, deck or power checks had run at this point. The M6 to M7
via cut pitch (0.078 um) has not been through DRC.
