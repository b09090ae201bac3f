.. ----------------------------------------------------------------------
.. r12_m4_via_pads.rst   M4 via pads of the partition grid, and whole runs
.. ----------------------------------------------------------------------

==============================================================
R12 M4 via pads of the partition grid, and whole runs
==============================================================

Commit 0934154 (partition grid). The figures below are from the whole
sign-off runs of both levels on the layouts built from that commit: the
partition's on 0934154 (``signoff/adu_chan_r12.txt``), the top's on
b6d0dd5 (``signoff/adu_top_r12.txt``), whose later commits add the
partition bench's ``+test=passlimit``, the flow-results check of
global-route overflow and the pending list, and leave both GDS files
byte for byte the same. Both levels give SIGNOFF PASS.

Report lines
============

The top's whole run R11 failed one DRC rule::

  FAIL  drc          3 of 4 items passed, 2855 s
        fail rule/M4.W.3: 52 of 'M4 vertical width may not be an even
        integer multiple of its minimum width' at (616.60, 72.46) in adu_top,
        (616.78, 72.46) in adu_top, (616.60, 67.85) in adu_top and 49 more

Diagnosis
=========

The markers lie in pairs 0.18 um apart, at the west and east edges of one
M4 shape. The shapes of the merged GDS under (616.60, 72.46) were listed
with KLayout: the M4 shape is the bottom layer of ``VIA45_1_3_58_58``, a via
of the partition's power grid, 0.180 um wide and 0.096 um high. The deck's
M4.W.3 forbids an M4 height of 48, 96, 144 ... nm, even multiples of the
24 nm minimum.

pdngen makes this via where a partition M5 strap (0.312 um) covers only the
east end of a queue macro's M4 supply pin. The pins are 96 nm high, and the
via's M4 pad takes the pin's whole height. The fakeregfile macros have no
layout, so in the GDS the pad stands alone. Every other M4 pad of the grid
is 24 nm high. Each partition holds 88 such vias, at x = 92.958 um in the
partition, beside the two east queue macros. The partition's own runs
(R06, R09) drew 36 of its 120 windows and none of them held these vias;
the top's run R11 drew a window over ``u_chan6`` that did.

Fix
===

``build_partition_grid`` now calls ``trim_even_m4_via_pads`` after pdngen.
Each via whose M4 pad height is an even multiple of the minimum width is
replaced by a copy whose M4 pad is the largest odd multiple that fits, here
72 nm, centred as before; its cuts and M5 are unchanged. The floorplan log
reads ``grid: 1 via kinds with an even M4 pad height, 88 vias replaced``.

Figures
=======

==========================  ================  ==========================
Figure                      Before            After
==========================  ================  ==========================
M4.W.3 markers, top DRC     52 (R11)          0 (``--only drc``, same
                                              252 windows)
Partition whole run         SIGNOFF PASS      SIGNOFF PASS
                            (R09)             (``adu_chan_r12.txt``)
Partition setup / hold      +37.1 / +5.2 ps   +37.1 / +5.2 ps
Partition power             23.48 mW          23.48 mW
Top whole run               28 passed, DRC    see below
                            failed (R11)
==========================  ================  ==========================

The partition's timing and power figures came back equal to those of R09.

Top whole run
=============

The top's whole run on b6d0dd5 gave SIGNOFF PASS with 29 checks passed, the
DRC check among them on the same 252 of 1,260 windows as R11. Every other
figure is that of R11, since the top's own layout did not change:

=======================  ===============  ===============
Figure                   R11              R12
=======================  ===============  ===============
setup WNS, sign-off      +16.4 ps         +16.4 ps
hold WNS, sign-off       +4.6 ps          +4.6 ps
power, workload          205.4 mW         205.4 mW
IR drop, VDD / VSS       1.02% / 1.08%    1.02% / 1.08%
die area                 119,922 um2      119,922 um2
DRC                      52 markers       pass
=======================  ===============  ===============

The partition's DRC check was also run alone with two other draws of its
windows (``--seed 2`` and ``--seed 3``, 36 of 120 windows each), and passed
both. A third draw was stopped unfinished. The top's DRC check alone with
``--seed 2`` (another draw of 252 of the 1,260 windows) passed as well.

The project's own checks on the same build (``make own-checks``) passed:
flat timing +13.8 ps setup at SS and +6.2 ps hold at FF, ``ctl_clk`` skew
52.5 ps at SS and 33.5 ps at FF across the hierarchy, both floorplan checks,
the cell reports (0 cells outside the approved list; SLVT 0.24% in the
routed partition and 0.04% in the routed top) and the scan shift through
all 48 partition chains and 405 top chains.

Global-route overflow, further attempts
=======================================

The top's global routing ends with one track over on 18 gcells (19 tracks:
M2 4, M4 15), where none is asked for. Twelve of the 18 lay in one column,
x = 540.36 to 540.93 um, across the whole band. That column holds a VDD
and a VSS M5 strap of the top, whose via stacks from M2 put an M4 pad on
every rail; other strap columns hold the rest. Each attempt below was run
from the floorplan in a scratch build, and judged at global routing and
after detailed routing:

=====  ===============================================  ====================
Trial  Change                                           Result
=====  ===============================================  ====================
e11    top M5 strap pitch 5.7 um (ten gcells), so that  20 tracks, in the
       every strap pair lies inside one gcell column    strap columns again
e12    after repair, global routing of every net again  1 track; the
       with up to 200 rounds against overflow, at both  partition's hold fell
       levels                                           from +7.4 to +3.0 ps
e13    as e12, with routing for congestion alone        2 tracks
e14    nets of the band over 40 um long held to M5-M7   0 tracks, but 121,401
       (5,131 nets), then as e12                        detailed-routing
                                                        violations (M6 shorts)
e15    as e12, at the top alone                         14 tracks
=====  ===============================================  ====================

Trial e11 shows that the overflow follows the strap columns wherever they
lie on the gcell grid: their M4 pads take tracks that the layer adjustment
then counts again. Trials e12, e13 and e15 show that the last few tracks
move with any change of the route's starting state (1, 2 and 14 tracks), so
none of them is a fix. Trial e14 removes the overflow by moving the long
band nets to M6, where the top's and the partitions' M6 straps leave the
detailed router no room. No change was kept. The flow's global-route stage
now writes the count of gcells over capacity, and the project's
flow-results check fails on it unless ``signoff/pending`` lists it
(``flow_adu_top_gr_overflow``).
