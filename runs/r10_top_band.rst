.. ----------------------------------------------------------------------
.. r10_top_band.rst   The top's band, outline and supply path into the partitions
.. ----------------------------------------------------------------------

===============================================================
R10 The top's band, outline and supply path into the partitions
===============================================================

Commits a36ab80, ec4ca4f and dfc579f. Flow figures are from the build of
commit 4c5b58f at 8 threads; trials were run in scratch copies of the
repository and are named below.

Outline
=======

The die plan asks for at most 120,000 um2 at the partition row's width,
so a die at most 144.46 um tall. With the partition row, the 10 um
channels and the 4 um cmd_* strip unchanged, the north band was cut from
36 um to 22.4 um: the die is 830.196 x 144.45 um, 119,922 um2.

Cut count
=========

``scripts/cut_count.py`` counts, from a placed DEF, the nets whose pins lie
on both sides of each vertical cut through the band; the table gives the
most crowded cut, at global placement.

=============================================  ===============
Placement of the band's logic                  Most crowded cut
=============================================  ===============
R08 layout, 36 um band, free                   1,119 nets
groups along the data flow, first set          2,535 nets
groups: port data registers and channels       1,588 nets
groups: channel output registers alone         1,236 nets
free, placed by connection (kept)              956 nets
=============================================  ===============

The groups held each port's element registers above its own pins and each
channel's output and flight registers above its partition, with the
arbitration, barrier and completion counters at the centre
(``flow/lib/groups.tcl``, found by query from instance names). Every set
raised the count: the multiplexers and the request buses follow their
registers, so the port buses cross the centre twice instead of once.
Placement by connection was kept, and ``flow/lib/groups.tcl`` is no longer
sourced. The plan's band along the data flow is therefore not built; the
design review's rows F-1, C-1 and C-3 say so.

M6 budget and the supply path
=============================

Over a partition's 116.9 um height M6 has 1,827 horizontal tracks. The top's
own M6 straps over the partitions, 2.7 um apart, take about a quarter of
them, and the rest is left to the long horizontal buses, which the global
route of this build uses at 13.3% of M6 across the die. The straps are
joined to the partitions' M5 straps and to M7 (``build_top_grid`` with the
partitions' grid found by query). The band keeps the core's pitch.

Global-route overflow under the M5 straps
=========================================

Every overflowing gcell edge of the earlier runs lay in a column of a top
M5 strap: each strap's via stack from M2 to M5 puts an M4 pad on every
rail it crosses, so the M4 edges there lose tracks that the layer
adjustment of 0.25 then counts again. The trials were:

=========  =========================================  =================
Trial      Change                                     Final overflow
=========  =========================================  =================
e4         M5 strap pitch 10.8 um                     396 tracks
e5         M2-M5 adjustment 0.20                      198 tracks
e6, e7     M2-M5 adjustment 0.15                      71, 66 tracks
e8         M2-M5 adjustment 0.10                      3 tracks
e9         0.10 and M5 strap pitch 10.8 um            9 tracks
e10        M4 adjustment 0.05                         7 tracks
kept       M2-M5 adjustment 0.10, 10 ps margin        19 tracks
=========  =========================================  =================

The kept build ends global routing with 19 gcell edges over by one track
each (M2 4, M4 15), all with free tracks beside them; detailed routing
ends with no violations. Zero overflow was not reached, so this item stays
open.

Timing
======

With the layer adjustment at 0.10 and no placement margin the routed top
gave -1.0 ps setup on a ``req_data`` input path that carried about 290 ps
of hold buffers. A placement and repair margin of 10 ps gave:

========================  ==============
Figure (flow)             Kept build
========================  ==============
setup WNS                 +18.0 ps
hold WNS                  +6.2 ps
router violations         0
placed cells              42,321
core utilization          78.7%
========================  ==============

The sign-off figures of this layout are in run record R11.
