.. ----------------------------------------------------------------------
.. specification.rst   Design, floorplan and clocking of Selayar-ADU
.. ----------------------------------------------------------------------

==============================
Selayar-ADU specification
==============================

.. sectnum::

The design
==========

Selayar-ADU is the HBM3-PIM address-distribution unit of the inference
accelerator. It takes requests from four fabric ports and issues commands on
sixteen pseudo-channel links, eight channels of two pseudo-channels each. The
block is built as one top level, ``adu_top``, that holds eight copies of one
hardened channel partition, ``adu_chan``. It closes on ASAP7 at the slow
corner using only the approved cell list. What is seen at the ports and
registers is given in the Selayar-ADU interface specification. This document
describes how the block is built and derives its sizes and margins.

The main figures are given in the table below. A figure marked *est.* rests on
an estimate of cell counts or power, or on a macro that has only a typical
timing view. It will be replaced by the figure of the first run record that
measures it.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Process                  ASAP7, approved cell list, SLVT at most 28% of
                         instances at each level
``ctl_clk``              1.15 GHz (869.5 ps) at SS, 0.63 V, 100 C, with 5%
                         OCV. Hold is also met at FF, 0.77 V, 0 C.
``fab_clk``              800 MHz (1,250 ps), asynchronous to ``ctl_clk``
Scan shift               100 MHz on both clocks
Throughput               one request a cycle into each partition and one
                         command a cycle on each link
Latency, port to link    10 edges for a normal request, 12 for a compute
                         request that opens a batch, 14 for an all-channel
                         operation (limit 14)
Window depth *W*         1 (range 1 to 6), set at the first synthesis
Partition                about 33,000 cells (est.), four queue macros and one
                         table macro, 117 x 146 um (est.)
Top own logic            about 30,000 cells (est.), no macros
Whole block              about 294,000 placed cells (est.), 40 macros,
                         1,016 x 170 um (est.)
Static IR drop           2.5% a rail, of which 0.5% inside a partition and
                         2.0% on the top
Scan                     48 chains a partition with broadcast inputs, 21 at
                         the top, at most 400 flops a chain
=======================  =====================================================

Clocks, resets and modes
========================

The clock, reset and test ports are listed in the interface specification,
section 1. ``ctl_clk`` is the only clock inside a partition. ``fab_clk``
clocks the AHB-Lite slave and its half of the configuration crossing, and
nothing else.

The two modes are given in the table below. Each mode has its own
constraints.

=========  =========  ===========  ===========  ===========  ==================
Mode       scan_en    scan_mode    ctl_clk      fab_clk      Checked
=========  =========  ===========  ===========  ===========  ==================
func       0          0            869.5 ps     1,250 ps     setup at SS, hold
                                                             at SS and FF
shift      1          1            10 ns        10 ns        setup and hold at
                                                             SS and FF
=========  =========  ===========  ===========  ===========  ==================

The approved list has no flop with asynchronous set or reset, so every
register resets synchronously. Each reset port passes through a two-flop
reset synchronizer (``adu_rst_sync``) in its own domain. A clock must
therefore run while its reset is asserted, for at least 8 cycles. The
synchronized ``ctl_clk`` reset is registered at the top centre and reaches the
eight partitions through pipelines of equal depth, which pass through the
channel stations like every other flight. All eight partitions leave reset in
the same cycle. The outcome of a reset of each domain alone is given in the
interface specification, section 10.

Units and pipeline
==================

Top units
---------

The top holds the units in the table below.

===============  =====  =================  ======================================
Unit             Count  Placed             Function
===============  =====  =================  ======================================
``adu_port``     4      north band, above  registers the request port, drives
                        channels 2p, 2p+1  ``req_ready`` and gives request IDs
``adu_walker``   4      beside its port    expands a compute request into
                                           elements, one a cycle, and picks each
                                           element's channel
``adu_xbar``     1      band centre        pipelined 4x8 crossbar with a
                                           round-robin arbiter and a credit
                                           counter per channel, and the
                                           all-channel arbiter
``adu_flight``   1      band, above each   the retiming station of each channel
                        partition          and the barrier's delay stages
``adu_barrier``  1      band centre        sense-reversing barrier over the
                                           eight partitions
``adu_cpl``      1      band centre        counts the outstanding elements of
                                           each request and returns completion
                                           credits in order
``adu_ahb``      1      west end           AHB-Lite slave and the ``fab_clk``
                                           half of the configuration handshake
``adu_cfg``      1      band centre        ADU_CTRL, the ``ctl_clk`` half of the
                                           handshake and the configuration bus
===============  =====  =================  ======================================

Partition units
---------------

Each partition holds the units in the table below.

===============  =====  =================  ======================================
Unit             Count  Placed             Function
===============  =====  =================  ======================================
``chan_in``      1      north edge         8-entry input FIFO behind ``in_*``,
                                           which covers the credit round trip
                                           through the station
``chan_map``     1      north edge, east   reads the layout table by region and
                        of the table       forms pseudo-channel, bank, row and
                                           column
``chan_bankq``   2      south half, next   per pseudo-channel, 16 banks x 2
                        to its macros      classes of 8-entry queues, payloads
                                           in the class's queue macro and the
                                           oldest *W* entries of each queue in
                                           window flops
``chan_issue``   2      between its        per pseudo-channel, the pick among
                        macros and its     32 queue heads, class order, mode
                        link pins          switches, the command register and
                                           the link credits
``chan_cfg``     1      north edge         configuration registers, the holding
                                           register and table access
``chan_done``    1      north edge         reports each issued element on
                                           ``done_*``
===============  =====  =================  ======================================

Memories, clock gates and synchronizers sit behind the wrappers
``adu_rf_128x64``, ``adu_sram_256x64``, ``adu_clk_gate``, ``adu_sync`` and
``adu_rst_sync``.

Cycle plan
----------

The table below gives the register that each request kind reaches at each
edge, with queues empty and credits available. Edge 0 is the port transfer.
Edges 1 to 5 are in the top and edges 6 onward in the partition, except for
the barrier's flight at edges 8 to 10.

====  ======================  ==========================  ========================
Edge  Normal read or write    Compute, opening a batch    All-channel operation
====  ======================  ==========================  ========================
1     port register           port register               port register
2     walker output           walker output               walker output
3     crossbar input          crossbar input              crossbar input
4     crossbar output         crossbar output             all-channel grant, all
                                                          eight outputs
5     station                 station                     station
6     partition input         partition input             partition input
7     table read              table read                  ``bar_ready``
8     mapped request          mapped request              ready at the station
9     window entry            window entry                release at the barrier
10    command on ``cmd_*``    switch to all-bank          go at the station
11                            switch to all-bank-PIM      ``bar_go`` register
12                            compute command             switch to all-bank
13                                                        switch to all-bank-PIM
14                                                        all-channel compute
15                                                        switch to all-bank
16                                                        switch to single-bank
====  ======================  ==========================  ========================

Every channel has one retiming station on its flights, the inner channels
too, so all channels have the same latency and every partition sees an
all-channel element at the same edge. The barrier's ready and go flights pass
through the same stations. The pick and the command mux read only window
flops, so the command register at edge 10 is one cycle after the window
entry.

Memories
========

Each partition holds the macros in the table below. The read delay is after
the clock edge.

======================  ===================  =====  ==========  =====  =================  =========  ============
Macro                   Use                  Count  Words x     Ports  Size (um)          Read,      Read at
                                                    bits                                  typical    sign-off
======================  ===================  =====  ==========  =====  =================  =========  ============
``fakeregfile_128x64``  queue payloads, one  4      128 x 64    1R1W   8.36 x 33.6        218 ps     240 ps (est.)
                        per class per
                        pseudo-channel
``fakeram_256x64``      layout table         1      256 x 64    1RW    16.72 x 42.0       218 ps     240 ps (est.)
======================  ===================  =====  ==========  =====  =================  =========  ============

The whole block holds 32 queue macros and 8 table macros. A queue macro is
addressed as bank x 8 + slot. Its write mask is tied high, and each entry is
read from it at most once, when the entry refills its window.

Both macros have a typical timing view only, so sign-off derates them by 10%,
and every path through them is an estimate. The kit's behavioural models of
these macros are not usable, so the project writes its own (``rtl/macro``).
Their read-during-write behaviour is given in the interface specification,
section 12. All pins of either macro lie on one long edge, on M4, and each
input needs about 50 ps of hold at every corner, which takes about five hold
buffers an input beside the pin edge.

Floorplan
=========

Die and partition row
---------------------

The die is a strip of about 6:1, with the fabric to the north and the HBM
controller row to the south. The regions of the die are given in the table
below. Coordinates are from the south-west corner of the die and follow the
outline derived in section 8.1, so they are estimates.

============================  ======================  ============
Region                        x (um)                  y (um)
============================  ======================  ============
Die                           0 to 1,016              0 to 170
Partition *c* (0 to 7)        5 + 127 *c*, 117 wide   4 to 150
Channel between partitions    10 wide (limit 12)      4 to 150
``cmd_*`` buffer strip        0 to 1,016              0 to 4
Top band                      0 to 1,016              150 to 170
============================  ======================  ============

Channel 0 is at the west end. Each partition's links leave its south edge,
pseudo-channel 0 under its west half and pseudo-channel 1 under its east
half. The top's ``cmd_*`` pins lie straight below the partition's pins, with
one buffer a port in the strip between them. Fabric port *p* and its walker
sit in the band above channels 2 *p* and 2 *p* + 1. The crossbar, completion
counter, barrier and ``adu_cfg`` sit at the centre of the band (x = 508 um),
and the AHB-Lite slave and the ``fab_clk`` domain at its west end. Each
channel's station stands in the band just above its partition's ``in_*``
pins. The longest flight runs from the crossbar to the station above channel
0 or 7, about 445 um.

Pins
----

The pin positions of both levels are given in the table below. Every pin is
on M5.

=========  ======  ===========================  ===================================
Level      Edge    Position                     Pins
=========  ======  ===========================  ===================================
adu_top    north   centre                       ``ctl_clk``, ``ctl_rst_n``
adu_top    north   above channels 2 *p* and     ``req_*`` and ``cpl_credit`` of
                   2 *p* + 1                    fabric port *p*
adu_top    north   west end                     ``ahb_*``, ``fab_clk``,
                                                ``fab_rst_n``
adu_top    north   east end                     ``scan_*``
adu_top    south   below the partition pins     ``cmd_*`` of link 2 *c* + *p*
adu_chan   north   centre                       ``ctl_clk``, with ``ctl_rst_n``,
                                                ``in_*`` and ``cfg_*`` beside it
adu_chan   north   either side of the centre    ``bar_*``, ``done_*``, ``scan_*``
adu_chan   south   west half                    ``cmd_*`` of pseudo-channel 0
adu_chan   south   east half                    ``cmd_*`` of pseudo-channel 1
=========  ======  ===========================  ===================================

Inside the partition
--------------------

The macros of a partition are placed as given in the table below. A macro
built without mirroring has its pins on its west edge.

=================  ==============================  ===========  ==============
Macro              Position                        Orientation  Pin edge faces
=================  ==============================  ===========  ==============
layout table       north-west corner               mirrored     east, to the
                                                   (MY)         mapper
pseudo-channel 0   two stacked, flush with the     mirrored     east
queue macros       west edge, in the south half    (MY)
pseudo-channel 1   two stacked, flush with the     unmirrored   west
queue macros       east edge, in the south half    (R0)
=================  ==============================  ===========  ==============

The table macro covers x 0 to 16.72 um, which leaves the middle of the north
edge free for the clock pin and the ``in_*`` and ``cfg_*`` pins. The input
FIFO and the mapper lie along the north edge, east of the table. Each issue
stage and its window flops lie between its two macros and its link pins. The
macros are placed, and the pins ordered, by scripts that find them by query.

Layers and power grid
---------------------

The routing and power layers are given in the table below.

=========  =================  ==================  ==========================
Level      Signal routing     Crossing            Power
=========  =================  ==================  ==========================
adu_chan   M1 to M5           none                M1 and M2 rails, M5 straps
adu_top    M1 to M7           M6 and M7 only,     M1 and M2 rails and M5
                              over partitions     straps in its own rows, M8
                                                  and M9 straps, via stacks
                                                  through M6 and M7
=========  =================  ==================  ==========================

The top joins each partition's M5 straps from M8 and M9 through via stacks in
M6 and M7. There is one supply net of each kind (``VDD``, ``VSS``) and no
power switch. Power is fed from a micro-bump array of 40 um pitch over the
die, with VDD and VSS bumps alternating. Each bump is given to sign-off as a
set of points on the M9 straps under its pad, taken as 16 um across, and not
as one point, because M9 is thin enough that a single point reads about twice
the drop (section 8.5).

Clock entry
-----------

``ctl_clk`` and ``ctl_rst_n`` enter the top at the centre of the north edge,
and ``fab_clk`` at its west end beside the AHB-Lite pins. Each partition's
clock tree starts at its clock pin at the centre of its north edge.

Clocking
========

ctl_clk
-------

The top's tree runs from the centre of the north edge to the top's own
registers and to the eight partition clock pins, the farthest of which lies
about 465 um away (est.). The tree treats each partition clock pin as a sink whose
own insertion delay, from the partition's timing view, is already spent, and
balances the partitions' registers against the top's own. Skew between any two
``ctl_clk`` registers of the block, across the hierarchy, must stay within
120 ps. Inside a partition, the queue and table macros hang on the register
tree rather than a tree of their own, so that they are clocked within the
flops' spread and hold repair at their pins stays small.

fab_clk
-------

``fab_clk`` has a small tree at the west end for the AHB-Lite slave and its
synchronizers. No partition uses it.

Clock-domain crossing
---------------------

Every crossing between ``fab_clk`` and ``ctl_clk`` is in the configuration
handshake, listed in the table below.

=========================  ===========  =====================================
Signal                     Direction    Crossing
=========================  ===========  =====================================
request                    fab to ctl   two-flop synchronizer (``adu_sync``)
address, write flag,       fab to ctl   held stable while the request is high,
write data                              not synchronized
acknowledge                ctl to fab   two-flop synchronizer (``adu_sync``)
read data                  ctl to fab   held stable while the acknowledge is
                                        high, not synchronized
``ctl_clk`` reset copy     ctl to fab   reset synchronizer (``adu_rst_sync``)
``fab_clk`` reset copy     fab to ctl   reset synchronizer (``adu_rst_sync``)
=========================  ===========  =====================================

The handshake has four phases. The request rises with its data held, the
``ctl_clk`` side performs the access and raises the acknowledge with the read
data held, the request falls, and then the acknowledge falls. A new request
starts only after the acknowledge has been seen low. Each half is reset by its
own reset and by the synchronized copy of the other, and the AHB-Lite slave
answers ERROR while its copy of the ``ctl_clk`` reset is asserted.

Every path between the domains is bounded by ``set_max_delay`` of one
``ctl_clk`` period (869.5 ps), data path only. Held data is sampled no
earlier than two ``ctl_clk`` edges after its request, and two ``fab_clk``
edges after its acknowledge, so this bound leaves at least one full period of
settling margin in either direction.

Scan
====

The block has full scan with chains of at most 400 flops, as given in the
table below.

===========  =======  ===========  ==============  =================  ============
Level        Clock    Chains       Flops           Flops a chain      Scan inputs
===========  =======  ===========  ==============  =================  ============
adu_chan     ctl_clk  48           8,412           at most 176        broadcast
adu_top      ctl_clk  20           7,192           at most 360        own
adu_top      fab_clk  1            89              89                 own
===========  =======  ===========  ==============  =================  ============

The eight partitions are identical, so their 48 scan inputs are broadcast from
the top's ``scan_in[47:0]``, while each partition's 48 scan outputs have their
own top ports. One pattern set for the partition tests all eight, and a fault
in any one shows on its own outputs. The port numbering is given in the
interface specification, section 13. In shift mode ``scan_en`` is high and
drives the test enable of every clock gate, so every gated flop shifts.
``scan_en`` reaches about 74,600 flops and every clock gate, so it is
buffered as a tree. The flop counts are those of the first synthesis at
*W* = 1 (run record R01).

Sizes and margins
=================

Partition outline
-----------------

The outline is derived from the cell area at synthesis, the hold buffers at
the macros and the growth to routing, at 63% utilization (cells and macros
over the core) and an aspect of 1.25. The steps are given in the table below.
Every figure in it is an estimate, and the outline will be derived again from
the first scan-inserted synthesis, with the figures of that run's record.

=============================================================  ============
Item                                                           Area (um2)
=============================================================  ============
18,400 scan flops (16,384 of them in the windows) x 0.3645     6,707
15,000 other cells x 0.085                                     1,275
Hold buffers, 394 macro inputs x 5 x 0.0729                    144
Cells after synthesis and hold repair                          8,126
Growth to routing, 8%                                          650
Four queue macros, 4 x 8.36 x 33.6                             1,124
Table macro, 16.72 x 42.0                                      702
Total                                                          10,602
Core at 63%, 10,602 / 0.63                                     16,827
=============================================================  ============

With an aspect of 1.25, the width is (16,827 / 1.25)^0.5 = 116.0 um and the
height 145.0 um. These are rounded up to 117 x 146 um, which gives 62.1%
utilization. The 394 macro inputs are 80 on each queue macro (its write mask
is tied) and 74 on the table macro.

Die
---

The width is 8 x 117 um of partitions, 7 x 10 um of channels and 5 um at
each end, 936 + 70 + 10 = 1,016 um. The height is the 4 um ``cmd_*`` strip,
146 um of partition and a 20 um band, 170 um. The ratio is 6.0:1. The top's
own cells, about 4,400 um2 (est.) with growth, fill about 14% of the band,
channels and strip, so the band's height is set by the flights that run in it
and not by area.

Latency
-------

The latency of each request kind is counted from the cycle plan (section 3.3)
in the table below, against the limit of 14 edges with queues empty.

==================================  ===================================  ======  ======
Request                             Edges                                Total   Margin
==================================  ===================================  ======  ======
normal read or write                5 in the top + 5 in the partition    10      4
compute, opening a batch            10 + 2 mode switches                 12      2
all-channel operation               7 to ``bar_ready`` + 4 barrier       14      0
                                    flight + 3 in the issue stage
==================================  ===================================  ======  ======

The all-channel operation has no spare edge, so neither the station nor the
barrier may gain a register on this path.

Port budgets
------------

A port budget is the time used outside the block, counted from the mean clock
arrival at its registers. What is left inside is the period less the setup
uncertainty and the outside budget. The budgets of the top are given in the
table below.

====================  =======  ================  ====================================
Ports                 Clock    Outside, in/out   Inside
====================  =======  ================  ====================================
``req_*``, ``cpl_*``  ctl_clk  400 ps            869.5 - 25 - 400 = 444.5 ps
``cmd_*``             ctl_clk  305 ps            869.5 - 25 - 305 = 539.5 ps
``ahb_*``             fab_clk  550 ps            1,250 - 30 - 550 = 670 ps
====================  =======  ================  ====================================

The controller row abuts the block, so ``cmd_*`` has the shortest outside
budget. The budgets of a partition are given in the table below.

=====================================================  =======  ============================
Ports                                                  Outside  Inside
=====================================================  =======  ============================
``in_*``, ``cfg_*``, ``bar_go``, ``ctl_rst_n`` inputs  520 ps   869.5 - 25 - 520 = 324.5 ps
``in_credit``, ``cfg_*``, ``bar_*``, ``done_*``        520 ps   869.5 - 25 - 520 = 324.5 ps
outputs
``cmd_*``, in and out                                  405 ps   869.5 - 25 - 405 = 439.5 ps
=====================================================  =======  ============================

The top's station registers sit just above each partition, and each partition
port is driven by a register or drives one at the partition's edge. The
partition then needs only a clock-to-output path or a pin-to-register path,
about 130 ps at SS (est.), and the top gets 520 ps for the station's
clock-to-output, the wire through the band to the M5 pin and the skew of up
to 120 ps across the hierarchy. The partition's ``cmd_*`` budget is the top's
305 ps outside the block plus 100 ps for the strip buffer and the wire
between the partition pin and the top pin. The partition's 439.5 ps and the
top's 100 ps together give the top's inside figure of 539.5 ps.

IR drop
-------

Static IR drop is limited to 2.5% a rail from the bumps to any cell. The
drops of the two levels add, so the limit is split as 0.5% inside a
partition and 2.0% on the top's grid. The top takes the larger share because
it carries the whole block's current from the bumps down to every partition.

A partition is taken to draw about 1.9 W/mm2 (est.), which is 32.5 mW over
117 x 146 um. Of this, the macros draw 4 x 2.2 + 1.8 = 10.6 mW, or
0.62 W/mm2. On ASAP7, a top at 1.6 W/mm2 with each rail's bumps 50 um apart
(2,500 um2 a bump) has read 2.7% with one source point a bump and 1.3% with
points on the straps under a 16 um pad, and a block's own grid about 0.2%.
The drop is scaled below with power density and with the area that each bump
of a rail serves, which is 2 x 40 x 40 = 3,200 um2 here.

=====================================  ===========================================  ========
Grid                                   Scaling                                      Drop
=====================================  ===========================================  ========
partition                              0.2% x 1.9 / 1.6                             0.24%
top, points under each pad             1.3% x 1.9 / 1.6 x 3,200 / 2,500             1.98%
top, one point a bump                  2.7% x 1.9 / 1.6 x 3,200 / 2,500             4.1%
=====================================  ===========================================  ========

Each of these drops is an estimate. The partition has about half its share in
hand. The top needs the points under each pad, and even with them the
estimate is at its share of 2.0%. The estimate takes 1.9 W/mm2 over the
whole die, although the band, channels and strip (21% of the die) draw far
less, so the top's figure is expected to come out lower. Should the top's
drop exceed 2.0%, its M8 and M9 straps are widened before any other change.

Scan chains
-----------

The chain count is the flop count divided by 400 and rounded up with margin.
The partition's 48 chains were sized for the plan's 18,400 flops at *W* = 4,
which 48 chains of 400 can hold (19,200). At the chosen *W* = 1 the partition
has 8,412 flops (run record R01), so 22 chains would do. The 48 chains and
ports are kept, at about 176 flops a chain, so that a deeper window up to
*W* = 4 needs no change of ports. The top has 7,192 ``ctl_clk`` flops at its
first synthesis, mostly the completion counters (1,796), the ports (1,684),
the crossbar (1,447) and the stations (1,432). It needs 7,192 / 400 = 18
chains and uses 20, which hold 8,000 flops. Its ``fab_clk`` domain has 89
flops and one chain.

Uncertainty, OCV and usable cycle
---------------------------------

The margins taken from every ``ctl_clk`` cycle are given in the table below.

=====================================  ===========  ===========
Margin                                 ctl_clk      fab_clk
=====================================  ===========  ===========
setup uncertainty                      25 ps        30 ps
hold uncertainty                       8 ps         8 ps
OCV derate, early and late, on cells   5%           5%
and nets
derate on typical-only macros          10%          none
=====================================  ===========  ===========

The pick among 32 queue heads and the 72-bit command mux run from window
flops to the command register in one cycle. With a flop's clock-to-output of
about 90 ps and setup of about 40 ps at SS (RVT), and 5% of about 250 ps of
partition clock tree below the common point (12.5 ps), the path must meet
1.05 x (90 + *t*) <= 869.5 - 25 - 40 - 12.5 = 792 ps. This leaves
*t* = 664 ps (est.) of logic and wire delay, before derating, for the pick and
the mux. The same figure holds for a flight between two registers of the top. A
path that starts at a queue macro's read data, such as a window refill, has
(869.5 - 25 - 40 - 12.5 - 240) / 1.05 = 526 ps (est.) after the derated read.
