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

The main figures are given in the table below. A measured figure names the
run record that measured it. The partition's figures come from its whole
sign-off run on commit 4c5b58f (run record R09). The top's outline and cell
counts come from the flow on the same commit (run record R10), and its
slack, power and IR drop from its whole sign-off run of that layout (run
record R11), which failed only its DRC check. Once the partition grid's M4
via pads were trimmed (commit 0934154), both levels gave SIGNOFF PASS with
the same figures (run record R12). The top of release 1.1 has the grid of
run record R15, and its figures come from the release run R16.
A figure marked *est.* rests on an estimate of cell counts or power, or on a
macro that has only a typical timing view. It will be replaced by the figure
of the first run that measures it.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Process                  ASAP7, approved cell list, SLVT at most 28% of
                         logic instances at each level (section 10.4)
``ctl_clk``              1.15 GHz (869.5 ps) at SS, 0.63 V, 100 C, with 5%
                         OCV. Hold is also met at FF, 0.77 V, 0 C.
``fab_clk``              800 MHz (1,250 ps), asynchronous to ``ctl_clk``
Scan shift               100 MHz on both clocks
Throughput               one request a cycle into each partition and one
                         command a cycle on each link, 1,000 commands per
                         1,000 cycles in the workload, limit 990 (run record
                         R09)
Latency, port to link    10 edges for a normal request, 12 for a compute
                         request that opens a batch, 14 for an all-channel
                         operation (limit 14)
Window depth *W*         1 (range 1 to 6), chosen at the first synthesis
                         (run record R01)
Partition                Four queue macros and one table macro. 25,282
                         cells at synthesis and 8,411 flops (run record
                         R09). 29,310 placed cells, against the estimate of
                         about 33,000, in 93.636 x 116.91 um (10,947 um2,
                         goal at most 11,000 um2) at 62.8% utilization (run
                         record R09).
Top own logic            No macros. 41,422 placed cells, against the estimate
                         of about 30,000 (run record R16).
Whole block              8 x 29,310 + 41,422 = 275,902 placed cells, against
                         the estimate of about 294,000, and 40 macros in
                         830.196 x 144.45 um (119,922 um2, goal at most
                         120,000 um2, run record R10)
Slack                    setup +37.1 ps at SS and hold +5.2 ps at FF in the
                         partition's sign-off (run record R09). Setup
                         +22.1 ps at SS and hold +8.2 ps at FF in the top's
                         sign-off (run record R16), +33.1 ps and +8.3 ps in
                         its flow (run record R15). +13.8 ps at SS and
                         +7.4 ps at FF in flat timing of the whole block
                         (run record R15).
``ctl_clk`` skew         55.3 ps at SS and 38.0 ps at FF across the
                         hierarchy, limit 120 ps (run record R15). 11.1 ps
                         at SS at the partition's port registers (run record
                         R09).
Power, workload          23.48 mW a partition, 15.56 mW of it in the macros
                         (run record R09, est.). 205.3 mW for the whole
                         block, 187.9 mW of it in the eight partitions (run
                         record R16, est.).
Static IR drop           2.5% a rail, of which 0.5% inside a partition and
                         2.0% on the top. The partition reads 0.249% (run
                         record R09, est.) and the top 1.078% (run record
                         R16, est.).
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
``adu_port``     4      band, near the     registers the request port, drives
                        centre             ``req_ready`` and gives request IDs
``adu_walker``   4      beside its port    expands a compute request into
                                           elements, one a cycle, and picks each
                                           element's channel
``adu_xbar``     1      band centre        pipelined 4x8 crossbar with a
                                           round-robin arbiter and a credit
                                           counter per channel, and the
                                           all-channel arbiter
``adu_flight``   1      band, between the  the retiming station of each channel
                        crossbar and each  and the barrier's delay stages
                        partition
``adu_barrier``  1      band centre        sense-reversing barrier over the
                                           eight partitions
``adu_cpl``      1      band centre        counts the outstanding elements of
                                           each request and returns completion
                                           credits in order
``adu_ahb``      1      west end           AHB-Lite slave and the ``fab_clk``
                                           half of the configuration handshake
``adu_cfg``      1      south edge of the  ADU_CTRL, the ``ctl_clk`` half of the
                        band, west half    handshake and the configuration bus
===============  =====  =================  ======================================

The top's logic is placed by its connections, without fences (section 5.1).
The column above gives where the placer puts the registers of each unit.

Partition units
---------------

Each partition holds the units in the table below.

===============  =====  =================  ======================================
Unit             Count  Placed             Function
===============  =====  =================  ======================================
``chan_in``      1      north edge         8-entry input FIFO behind ``in_*``,
                                           which covers the credit round trip
                                           through the station
``chan_map``     1      north half, east   reads the layout table by region and
                        of the table       forms pseudo-channel, bank, row and
                                           column
``chan_bankq``   2      its own half,      per pseudo-channel, 16 banks x 2
                        beside its macros  classes of 8-entry queues, payloads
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

RTL freeze
----------

The RTL is frozen at commit 6c59440. Every later change to the RTL names its
reason in its commit message and in the run record that follows it. The one
change so far is the macro clock gating in the memory wrappers (commit
7800260, section 4). Its reason is the top's IR reports of runs R07 and R08
and finding F-3 of the design review, and it is recorded in run record R09.
The testbench, the four-state simulation, equivalence, scan shift and the
mutants pass on the changed RTL as before (run record R09).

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

Every macro clock is gated in its memory wrapper by an ``adu_clk_gate``, as
given in the table below. ``scan_en`` holds every gate open, and it reaches
the wrappers through ``adu_chan``, ``chan_map`` and ``chan_bankq``.

===================  ================  ===============  =======================
Wrapper              Gate              Macro clock      Enabled by
===================  ================  ===============  =======================
``adu_rf_128x64``    ``u_read_gate``   read clock       read enable
``adu_rf_128x64``    ``u_write_gate``  write clock      write enable
``adu_sram_256x64``  ``u_gate``        clock            read or write
===================  ================  ===============  =======================

The macros' Liberty charges 1.345 pJ on every edge of a macro clock pin, so a
macro clocked in every cycle draws far more than its stated power. With the
gates, a queue macro's write clock runs only on arrivals and its read clock
only on refills. A partition then draws 23.48 mW in the workload, 15.56 mW of
it in its macros, where it drew 46.8 mW without the gates (run records R06
and R09, est.).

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

The die is a strip with the fabric to the north and the HBM controller row to
the south. At 830.196 x 144.45 um it is about 5.75:1 rather than the 6:1 of
the first plan, because the partition became narrower at *W* = 1. The band
north of the partitions is 22.4 um high (section 9.2). The regions of the die
are given in the table below, in um from its south-west corner, as built in
run record R10. The core is inset by 0.54 um on every side.

============================  ==============================  ================
Region                        x (um)                          y (um)
============================  ==============================  ================
Die                           0 to 830.196                    0 to 144.45
Partition *c* (0 to 7)        5.568 + 103.632 *c*, 93.636     4.54 to 121.45
                              wide
Channel between partitions    10 wide (limit 12)              4.54 to 121.45
``cmd_*`` buffer strip        0.54 to 829.656                 0.54 to 4.54
Top band                      0.54 to 829.656                 121.45 to 143.91
============================  ==============================  ================

Channel 0 is at the west end. Each partition's links leave its south edge,
pseudo-channel 0 under its west half and pseudo-channel 1 under its east
half. The top's ``cmd_*`` pins lie straight below the partition's pins, with
one buffer a port in the strip between them.

The top's logic is placed by its connections alone. Placement fences for the
port, AHB-Lite and centre logic were tried and dropped, because repair buffers
stay outside a fence and stretch across the die. On the same inputs WNS was
-309 ps without fences and -1,554 ps with them (run record R02). Register
groups along the data flow were also tried in the 22.4 um band and dropped,
because every set raised the most crowded vertical cut through the band from
956 nets to between 1,236 and 2,535 nets (run record R10). Placed by
connection, the registers of the ports, walkers, crossbar, completion counter
and barrier gather in the middle of the band, and the AHB-Lite slave and the
``fab_clk`` domain stay at the west end. Each channel's stations lie between
the crossbar and its partition, not above the partition.
The centre of the die is at x = 415.1 um, and the centres of partitions 0 and
7 lie about 363 um from it.

Pins
----

The pin positions of both levels are given in the table below. Every signal
pin is on M5. The top has 2,301 signal pins, 1,184 on the south edge and 1,117
on the north edge, and the partition has 426.

=========  ======  ===================================  ===================================
Level      Edge    Position                             Pins
=========  ======  ===================================  ===================================
adu_top    north   centre                               ``ctl_clk``, and ``ctl_rst_n`` 1 um
                                                        east of it
adu_top    north   west end, the first 40 um            ``ahb_*``, ``fab_clk``,
                                                        ``fab_rst_n``
adu_top    north   above partitions 2 *p* and 2 *p* +   ``req_*`` and ``cpl_credit`` of
                   1                                    fabric port *p*
adu_top    north   the east 23 um of the span of        ``scan_out`` of those two
                   partitions 2 *p* and 2 *p* + 1       partitions
adu_top    north   the first 24 um above partition 4    ``scan_en``, ``scan_mode``,
                                                        ``scan_in`` and the ``scan_out``
                                                        of the top's own chains
adu_top    south   below the partition pins             ``cmd_*`` of link 2 *c* + *p*
adu_chan   north   from the table macro to the centre   ``ctl_rst_n``, ``cfg_*``
adu_chan   north   centre                               ``ctl_clk``
adu_chan   north   east of the centre                   ``in_*``, then ``bar_*``,
                                                        ``done_*`` and ``scan_*``
adu_chan   south   west half, from 12 um in             ``cmd_*`` of pseudo-channel 0
adu_chan   south   east half, to 12 um from the edge    ``cmd_*`` of pseudo-channel 1
=========  ======  ===================================  ===================================

Fabric port 0's pins start east of the AHB-Lite pins, and port 2's east of the
test pins.

Inside the partition
--------------------

The macros of a partition are placed as given in the table below, in um from
the partition's south-west corner. A macro built without mirroring has its
pins on its west edge.

=================  ==================================  ===========  ==============
Macro              Position                            Orientation  Pin edge faces
=================  ==================================  ===========  ==============
layout table       north-west corner, x 0.54 to        mirrored     east, to the
                   17.26, y 74.35 to 116.35            (MY)         mapper
pseudo-channel 0   two stacked on the south edge,      mirrored     east
queue macros       flush west, y 0.58 to 68.06         (MY)
pseudo-channel 1   two stacked on the south edge,      unmirrored   west
queue macros       flush east, y 0.58 to 68.06         (R0)
=================  ==================================  ===========  ==============

The plan put the queue macros in the south half. At *W* = 1 the core is only
115.83 um high, and a column of two queue macros, 67.5 um with the gap between
them, reaches past the middle. The columns therefore stand on the south edge,
and the table stands above the west column, 6.3 um clear of it. The clock pin
is at x = 46.86 um, 29.6 um east of the table, with the ``ctl_rst_n`` and
``cfg_*`` pins between them.

The input FIFO lies along the north edge. Each pseudo-channel's window flops
and issue stage fill its own half of the core, between its macro column and
the middle, above its link pins. The macros are placed, and the pins ordered,
by scripts that find them by query. Every macro, and at the top every
partition, is placed so that its pins land on the routing tracks, because the
router stopped on 979 macro pins that lay off their tracks (run record R03).

Layers and power grid
---------------------

The routing and power layers are given in the table below.

=========  =================  ==================  ==========================
Level      Signal routing     Crossing            Power
=========  =================  ==================  ==========================
adu_chan   M1 to M5           none                M1 and M2 rails, M5 straps
                                                  0.312 um wide
adu_top    M1 to M7           M6 and M7 only,     M1 and M2 rails and M5
                              over partitions     straps in its own rows, M6
                                                  and M7 straps 10.8 um
                                                  apart, M6 straps 2.7 um
                                                  apart over the
                                                  partitions, M8 and M9
                                                  straps
=========  =================  ==================  ==========================

The top joins each partition's M5 straps from M8 and M9 through its M7 and M6
straps. Over the partitions its M6 straps are 2.7 um apart, four times as
dense as elsewhere, and each crossing with a partition's M5 strap has a V5 array, so a
partition's supply pins are never far from a feed (run record R10). These
straps take about a quarter of the 1,827 M6 tracks over a partition and leave
the rest to the top's long horizontal buses. The partition's M5 straps are
0.312 um wide, because the top's drop map showed the partition's current
crossing its former 0.12 um straps (run record R09).

There is one supply net of each kind (``VDD``, ``VSS``) and no
power switch. Power is fed from a micro-bump array of 40 um pitch over the
die, with VDD and VSS bumps alternating. Over the die of run record R10 the
array has 84 bumps, 21 columns by 4 rows. Each bump is given to sign-off as 3
points on its M9 strap under its pad, taken as 16 um across, and not as one
point, because M9 is thin enough that a single point reads about twice the
drop (section 9.5).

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
about 400 um away. The tree treats each partition clock pin as a sink whose
own insertion delay, taken from the partition's Liberty view, is already
spent, and balances the partitions' registers against the top's own. Skew
between any two ``ctl_clk`` registers of the block, across the hierarchy,
must stay within 120 ps. It is counted from the mean of each register's early
and late arrival, as the port budgets are.

Inside a partition the tree starts at the clock pin at the centre of the north
edge and is built of LVT buffers, which keep short the insertion delay that
the top has to match. The queue and table macros hang on the register tree
rather than a tree of their own. Each macro clock pin is driven by its own
clock gate (section 4). The nine gates are taken off the clock before the tree
is built. Afterwards each is fed from the nearest ungated leaf buffer, sized to
``ICGx2_ASAP7_75t_L`` and placed beside its macro clock pin (run record R09),
so that the macros are clocked within the flops' spread and hold repair at
their pins stays small. A gate delays its macro clock pin, so the enable must
reach the gate that much earlier, and the read data reaches the window flops
that much later.

The measured trees are given in the table below (run record R03). The
insertion delay is the mean arrival at the registers of the tree, and the
skew is the spread between the earliest and the latest of them.

==============================  ==============  =========  ==============  =========
Tree                            Insertion, SS   Skew, SS   Insertion, FF   Skew, FF
==============================  ==============  =========  ==============  =========
``adu_chan``, ``ctl_clk``       216 ps          52 ps      128 ps          38 ps
``adu_top``, ``ctl_clk``, own   473 ps          12 ps      282 ps          15 ps
registers
``adu_top``, ``fab_clk``        104 ps          2 ps       64 ps           2 ps
==============================  ==============  =========  ==============  =========

Flat timing of the whole block, from the routed netlists and parasitics of
both levels, gives a ``ctl_clk`` skew across the hierarchy of 75.7 ps at SS
and 62.0 ps at FF, against the limit of 120 ps (run record R03). Counted
early against late with the 5% derates, the skew at SS reads 121.7 ps. Most of
it is the partition's own 52 ps and a spread of about 30 ps between the
partitions' clock pins.

fab_clk
-------

``fab_clk`` has a small tree at the west end for the AHB-Lite slave and its
synchronizers, measured in the table above. No partition uses it.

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
adu_chan     ctl_clk  48           8,431           175 or 176         broadcast
adu_top      ctl_clk  20           7,264           363 or 364         own
adu_top      fab_clk  1            99              99                 own
===========  =======  ===========  ==============  =================  ============

The eight partitions are identical, so their 48 scan inputs are broadcast from
the top's ``scan_in[47:0]``, while each partition's 48 scan outputs have their
own top ports. One pattern set for the partition tests all eight, and a fault
in any one shows on its own outputs. The port numbering is given in the
interface specification, section 13. In shift mode ``scan_en`` is high and
drives the test enable of every clock gate, so every gated flop shifts.
``scan_en`` reaches about 74,600 flops and every clock gate, so it is
buffered as a tree. The flop counts and chain lengths are those of the
routed layouts of run record R19, and include the spare flops (20 in the
partition, 26 ``ctl_clk`` and 8 ``fab_clk`` at the top). The scan shift
simulation shifts through all 405 chains of the routed netlists of both
levels and passes.

Spare cells
===========

From release 1.3 both levels hold spare cells in their base layers, so that
a small logic change after tape-out can be made in metal alone. Spares
stand in groups. A full group serves a register change of about a dozen
gates and one flop, and a buffer group serves repeaters and hold delay
where a region has no registers. The contents of each kind of group are
given in the table below. Every cell is RVT and on the approved list.

===========  =====================  ==========  ============
Kind         Cell                   Full group  Buffer group
===========  =====================  ==========  ============
inv          INVx2_ASAP7_75t_R      2           2
buf          BUFx2_ASAP7_75t_R      2           2
nand2        NAND2x1_ASAP7_75t_R    2           --
nor2         NOR2x1_ASAP7_75t_R     2           --
nand3        NAND3x1_ASAP7_75t_R    1           --
nor3         NOR3x1_ASAP7_75t_R     1           --
aoi22        AOI22x1_ASAP7_75t_R    1           --
oai22        OAI22x1_ASAP7_75t_R    1           --
xor2         XOR2x1_ASAP7_75t_R     1           --
flop         SDFHx1_ASAP7_75t_R     1           --
tie low      TIELOx1_ASAP7_75t_R    1           1
tie high     TIEHIx1_ASAP7_75t_R    1           --
===========  =====================  ==========  ============

NAND2 and NOR2 are the most common gates of a mapped change, and NAND3,
NOR3, AOI22 and OAI22 take a decode or a multiplexer in fewer cells. Every
gate input waits on a tie cell of its group at the value that lets the gate
serve as a smaller one once some inputs are lifted: NAND2, NAND3 and OAI22
inputs wait high, all other inputs low. A NAND3 then serves as a NAND2, an
AOI22 as a NAND2 and an OAI22 as a NOR2. Gate outputs are left open. The
spare flop's data input waits low, and its scan input and output are
stitched into a scan chain of its clock, so a used spare flop stays on its
chain and full scan is kept.

The groups are placed by a flow stage after the first global placement,
legalized and then fixed, and every spare gate and tie cell is
dont_touch. Spare flops are fixed but not dont_touch, because the clock
tree builder stops on a dont_touch sink. Each spare flop is clocked from
the tree of the clock that drives most of its nine nearest registers, so a
change that uses it needs no change of the tree. The groups by region are
given in the table below.

==========================  ======  ======  =========  =====================
Region                      Kind    Groups  Pitch      Spare flops
==========================  ======  ======  =========  =====================
partition core, 92.6 x      full    20      23.1 x     20 ``ctl_clk``
115.8 um                                    23.2 um
top band, 829 x 22.4 um     full    30      27.6 um    25 ``ctl_clk``,
                                                       5 ``fab_clk``
top register interface      full    4       cluster    3 ``fab_clk``,
                                                       1 ``ctl_clk``
top channels                buffer  21      38.6 um    --
top end columns             buffer  6       38.6 um    --
top link strip              buffer  18      46.1 um    --
==========================  ======  ======  =========  =====================

The partition's groups stand on a 4 x 5 grid over its core, and a grid
point that falls on a macro moves out past the macro's nearest edge. The
partition holds 20 x 16 = 320 spare and tie cells (280 spares), 1.0% of
its cells. The top's band holds one row of groups along its middle. The
register interface gets a cluster of its own, because register logic is
where late changes most often land and its 91 ``fab_clk`` registers spread
over a few band pitches: three groups with ``fab_clk`` flops stand at the
median of the AHB-Lite slave's registers and one with a ``ctl_clk`` flop
at that of the configuration block. The channels, end columns and link
strip hold buffer groups, three up each channel and end column and 18
along the strip. The top holds 34 x 14 + 45 x 4 = 656 spare cells and 113
tie cells.

The reach of the spares, the largest distance from a standard-cell site to
the nearest group or spare cell centre, is given in the table below for
the base of run record R19, as the spare check (``make check-spares``)
measures it. The limits are one grid pitch for full groups and one
buffer-group pitch for buffers and inverters.

=====================  ==========  ===========  ==========  =========
Region                 Full group  NOR2         Buffer      Inverter
=====================  ==========  ===========  ==========  =========
partition core         18.5 um     18.9 um      18.3 um     17.9 um
                       (<= 28)
top band               17.9 um     18.0 um      18.1 um     18.5 um
                       (<= 28)
top channels           128.9 um    128.7 um     20.1 um     19.9 um
                                                (<= 46)     (<= 46)
top end columns        128.8 um    128.8 um     19.6 um     19.9 um
                                                (<= 46)     (<= 46)
top link strip         133.0 um    132.9 um     23.2 um     22.9 um
                                                (<= 46)     (<= 46)
=====================  ==========  ===========  ==========  =========

A change on the spares is a list of edits run by the layout's
``spare_eco`` stage on the routed database, after the timing ECO and
before fill (``flow/stages/spare_eco.tcl``, with the level's list in
``flow/adu_top/spare_eco.tcl``). The list first names each net of the
base that the change reads with the pin that must drive it, then lifts
spare gates off their ties onto those nets, moves the data pins of the
changed registers onto the new nets and renames a register whose RTL name
changed. A net, pin or spare that is not as listed stops the stage. No cell
is added, moved or resized, so the change is in metal alone; the touched
nets are routed again. The level is then built from its base RTL, given
as a patch of ``rtl/`` (``eco/base.patch``), and ``make route`` rebuilds
the base and the change from committed files. The routed netlist is proved
equal to ``rtl/`` like any other, and the spare check judges the base
before the change and lists the spares that the change uses.

The top carries one such change: the AHB-Lite slave's reset, whose values
depend on the bus inputs alone (run record R26). It takes nine spare
gates, two of band group 1 beside the slave's take logic and seven of
register-interface groups 0 and 1 beside the slave's state registers,
moves four register data pins and routes 22 nets again.

Sizes and margins
=================

Partition outline
-----------------

The outline is derived in the floorplan stage from the synthesized netlist,
so that it follows the design. Each plain flop is counted at the size of the
scan flop that replaces it, 8% is added for hold buffers and repair, and the
macros are added. The sum is taken at 63% utilization less the share of the
tap cells (0.7%), with a height of 1.25 times the width. The steps for the
netlist of run record R03 are given in the table below.

=============================================================  ============
Item                                                           Area (um2)
=============================================================  ============
Cells, with the 8,411 flops at the size of scan flops          4,493
Cells with 8% growth, 4,493 x 1.08                             4,852
Four queue macros, 4 x 8.36 x 33.6                             1,124
Table macro, 16.72 x 42.0                                      702
Total                                                          6,678
Core, 6,678 / (0.63 - 0.007)                                   10,720
=============================================================  ============

The width is (10,720 / 1.25)^0.5 = 92.61 um, which is 1,715 sites of
0.054 um. The height is 1.25 x 92.61 = 115.76 um, rounded up to 429 rows of
0.27 um, or 115.83 um. The core of 92.61 x 115.83 um (10,727 um2) is inset by
0.54 um on each side, so that partition was 93.69 x 116.91 um. It placed at
60.8% and routed at 62.8% utilization with 29,453 cells (run record R03),
against 63%.

The same steps on the netlist of run record R09 give a core one site
narrower, 1,714 sites or 92.556 um, so the core is 92.556 x 115.83 um
(10,720.8 um2) and the partition is 93.636 x 116.91 um (10,947 um2), within
the goal of at most 11,000 um2. It routed at 62.8% utilization with 29,310
placed cells, taps and fill aside (run record R09).

The first estimate of the plan, 117 x 146 um, rested on about 18,400 scan
flops and 15,000 other cells at *W* = 4. At the chosen *W* = 1 the partition
has 8,411 flops (run record R01), and its area is about a third smaller.

Die
---

The width is 8 x 93.636 um of partitions, 7 x 10 um of channels and 5 um at
each end, 829.088 um, rounded up to whole sites, 829.116 um. The height is
the 4 um ``cmd_*`` strip, 116.91 um of partition and a 22.4 um band,
143.31 um, rounded up to 531 rows, 143.37 um. With 0.54 um on each side the
die is 830.196 x 144.45 um (119,922 um2), about 5.75:1, within the goal of
at most 120,000 um2 (run record R10). The core is 118,870 um2.

The band's height is set by the die-area goal. At the width that the
partition row sets, 120,000 um2 allows a die at most 144.46 um tall, which
leaves the 22.4 um band. Because the band's wires run along it, the 36 um
band of the earlier layouts had been chosen by global routing of the placed
top, as given in the table below (run record R03).

=============================================  ==========================
Band                                           Global routing overflow
=============================================  ==========================
20 um                                          7,425 tracks
32 um                                          70 tracks
36 um                                          21 tracks
36 um, with M6 and M7 at their full capacity   3 tracks, on M4
=============================================  ==========================

In that layout the 3 tracks left over lay on three gcell edges of M4 in the
band, detailed routing finished with no violation, and the top's own cells
and taps, about 5,800 um2, filled about 36% of the band along its central
450 um.

In the 22.4 um band the most crowded vertical cut carries 956 nets at global
placement, against 1,119 in the 36 um band of run record R08. Global routing
keeps back 10% of M2 to M5. With a rail via stack under every M5 strap and
M6 straps every 5.4 um it ended with 18 gcells over by one track each (4 on
M2, 15 on M4), in the columns of the top's M5 straps, whose via stacks put
an M4 pad on every rail (run records R10 and R12). Keeping a rail's stack
at one strap column in three left 6 gcells over, in the band's south third
(run record R14). There M2, M4 and M6 were all full, and the core grid's M6
straps took an eighth of the band's M6 tracks. Outside the partitions those
straps feed only the top's own cells, about 17.5 mW, so they stand at the
10.8 um pitch of the M7 straps. Global routing then ends with no overflow
and detailed routing with no violation, and the top's flow gives setup
+33.1 ps and hold +8.3 ps with 41,422 placed cells, taps and fill aside
(run record R15).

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

Each partition port is driven by a register or drives one at the partition's
edge, and the other end of its flight is a station register in the band. The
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

A partition is taken to draw about 1.9 W/mm2 (est.), which is 20.8 mW over
93.69 x 116.91 um. Of this, the macros draw 4 x 2.2 + 1.8 = 10.6 mW, or
0.97 W/mm2. On ASAP7, a top at 1.6 W/mm2 with each rail's bumps 50 um apart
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
whole die, although the band, channels and strip (27% of the die) draw far
less, so the top's figure is expected to come out lower. Should the top's
drop exceed 2.0%, its M8 and M9 straps are widened before any other change.
The measured drop exceeded it (run record R07, 7.84% and 8.58% with each
partition at 46.8 mW), and the straps are now 2.0 um wide on a 6.0 um pitch,
which gave 4.64% and 4.50% (run record R08).

Two further changes followed. The macro clock gates of section 4 bring a
partition down to 23.48 mW in the workload (run record R09). The top's M6
straps over the partitions, 2.7 um apart, feed each partition's M5 straps,
now 0.312 um wide, through V5 arrays (section 5.4). The drops measured with
both changes are given in the table below. Both rest on the macros' stated
power, so they are estimates.

=========  ==========================  ==========================  ========
Level      VDD                         VSS                         Limit
=========  ==========================  ==========================  ========
adu_chan   0.196% (1.37 mV), R09       0.249% (1.74 mV), R09       0.5%
adu_top    1.025% (7.17 mV), R11       1.077% (7.54 mV), R11       2.0%
=========  ==========================  ==========================  ========

The top's worst points lie over partition 3 (``u_chan3``), near x = 363 um,
y = 63 um. Each level is within its share, and the two VSS drops together,
0.249% + 1.077% = 1.33%, are within the 2.5% of a rail.

Scan chains
-----------

The chain count is the flop count divided by 400 and rounded up with margin.
The partition's 48 chains were sized for the plan's 18,400 flops at *W* = 4,
which 48 chains of 400 can hold (19,200). At the chosen *W* = 1 the partition
has 8,411 flops (run record R01), so 22 chains would do. The 48 chains and
ports are kept, so that a deeper window up to *W* = 4 needs no change of
ports. The top has 7,238 ``ctl_clk`` flops, mostly the completion counters
(1,796), the ports (1,684), the crossbar (1,447) and the stations (1,432). It
needs 7,238 / 400 = 18.1, or 19 chains, and uses 20, which hold 8,000 flops.
Its ``fab_clk`` domain has 91 flops and one chain.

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
about 90 ps and setup of about 40 ps at SS (RVT), and 5% of the partition
tree's 216 ps below the common point (10.8 ps, run record R03), the path must
meet 1.05 x (90 + *t*) <= 869.5 - 25 - 40 - 10.8 = 793.7 ps. This leaves
*t* = 666 ps (est.) of logic and wire delay, before derating, for the pick and
the mux. A flight between two registers of the top can have up to 5% of the
top's 473 ps below the common point (23.7 ps), which leaves *t* = 654 ps
(est.). A path that starts at a queue macro's read data, such as a window
refill, has (869.5 - 25 - 40 - 10.8 - 240) / 1.05 = 527 ps (est.) after the
derated read.

1,250 MHz speed grade (release 2.0)
===================================

Release 2.0 is a speed grade of the block for the accelerator's faster bin.
It keeps release 1.3's function and pins and closes ``ctl_clk`` at
1,250 MHz in the same outlines, which lets it drop into the same die plan.
Both levels are built again as a new base with their own masks.

Targets
-------

Of the targets, only the period of ``ctl_clk`` changes, and the SLVT cap is
judged over logic instances (section 10.4). The targets of the grade are
given in the table below beside those of release 1.3.

==============================  ===============================  ===============================
Item                            Release 1.3 (1,150 MHz)          Release 2.0 (1,250 MHz)
==============================  ===============================  ===============================
``ctl_clk``, func               869.5 ps at SS, 0.63 V, 100 C,   800.0 ps at SS, 0.63 V, 100 C,
                                5% OCV, hold also at FF          5% OCV, hold also at FF
``fab_clk``, func               1,250 ps                         1,250 ps
Scan shift, both clocks         10 ns                            10 ns
Setup uncertainty               25 ps ``ctl_clk``, 30 ps         25 ps ``ctl_clk``, 30 ps
                                ``fab_clk``                      ``fab_clk``
Hold uncertainty                8 ps                             8 ps
``ctl_clk`` skew across the     at most 120 ps                   at most 120 ps
hierarchy
Latency, normal / compute /     10 / 12 / 14 edges, limit 14     10 / 12 / 14 edges, limit 14
all-channel
Throughput, workload            at least 990 commands per        at least 990 commands per
                                1,000 cycles                     1,000 cycles
Static IR drop, partition /     0.5% / 2.0%                      0.5% / 2.0%
top
Outline, partition              93.636 x 116.91 um               93.636 x 116.91 um, fixed
Outline, top                    830.196 x 144.45 um              830.196 x 144.45 um, fixed
Partition utilization           63% +- 3                         63% +- 3
Channels between partitions     at most 12 um                    at most 12 um
Scan chains                     at most 400 flops                at most 400 flops
SLVT                            at most 28%, judged over all     at most 28% of logic
                                instances                        instances at each level
Sign-off names                  ``adu_chan``, ``adu_top``        ``adu_chan_1250``,
                                                                 ``adu_top_1250``
==============================  ===============================  ===============================

The grade is signed off under ``adu_chan_1250`` and ``adu_top_1250`` with
the limits above. The configurations ``adu_chan`` and ``adu_top`` sign off
the same layouts at 869.5 ps. One layout of each level thus serves both
clocks.

Port budgets at 800 ps
----------------------

The outside budgets are absolute times and stay as in section 9.4, because
the fabric and controller registers at the far ends keep their own wires.
The inside share is derived in the same way, as the period less the setup
uncertainty and the outside budget. The uncertainty is therefore taken once
on each port path. The budgets of the top at 800 ps are given in the table
below.

====================  =======  ================  ====================================
Ports                 Clock    Outside, in/out   Inside
====================  =======  ================  ====================================
``req_*``, ``cpl_*``  ctl_clk  400 ps            800 - 25 - 400 = 375 ps
``cmd_*``             ctl_clk  305 ps            800 - 25 - 305 = 470 ps
``ahb_*``             fab_clk  550 ps            1,250 - 30 - 550 = 670 ps
====================  =======  ================  ====================================

The budgets of a partition at 800 ps are given in the table below.

=====================================================  =======  ============================
Ports                                                  Outside  Inside
=====================================================  =======  ============================
``in_*``, ``cfg_*``, ``bar_go``, ``ctl_rst_n`` inputs  520 ps   800 - 25 - 520 = 255 ps
``in_credit``, ``cfg_*``, ``bar_*``, ``done_*``        520 ps   800 - 25 - 520 = 255 ps
outputs
``cmd_*``, in and out                                  405 ps   800 - 25 - 405 = 370 ps
=====================================================  =======  ============================

The partition keeps its outside budgets. The 520 ps covers the station's
clock-to-output, the wire through the band to the M5 pin and up to 120 ps
of skew across the hierarchy, and none of these depends on the period. The
partition's own part of such a flight, a clock-to-output or pin-to-register
path of about 130 ps at SS (est.), still fits in 255 ps. The exception is
the reset input ``ctl_rst_n``, which reaches every register of the
partition through a buffer tree, and which set the partition's worst
slack at 800 ps (run record R23). The partition's
``cmd_*`` budget is the top's 305 ps plus 100 ps for the strip buffer and
the wire between the partition pin and the top pin. The partition's 370 ps
and the top's 100 ps together give the top's inside figure of 470 ps.

Clock inside the partition
--------------------------

The partition's tree and its constraints are those of release 1.3. Its own
runs drive ``ctl_clk`` from the input driving cell of the shared
constraints, and the top's tree above the partition pin is common to every
pair of the partition's registers. Measured on release 1.3's layouts at
800 ps, the slew at the pin and the derated insertion above it changed no
register-to-register slack inside the partition, because the common path
is credited back (run record R22). The spread that costs slack between the
issue stage's ``head_epoch`` and ``cmd_data`` registers is 20.4 ps alone
and flat, so no useful skew is needed there. Flat timing of the whole
block at 800 ps and at 869.5 ps checks that the two levels agree
(section 10.1, run record R24).

Useful skew inside the partition stays allowed. The registers on the
partition's port paths must stay within the bound that sign-off's clock
check sets on their distance from the mean arrival, because the port
budgets of section 10.2 count from that mean. The grade's worst partition
paths are on its reset input, ``ctl_rst_n``, whose capture registers are
clocked up to 38 ps before the mean arrival (run record R23).

Threshold voltages
------------------

Synthesis maps the logic to LVT, RVT and SLVT cells. Repair in layout
uses LVT and RVT alone, and layout gives SLVT only to cells on setup paths
at SS with less than 30 ps of slack, which the flow finds by query. Such a
cell is swapped to its SLVT twin of the same footprint, worst path first,
until the level reaches the plan's 15%. Registers are not swapped. The
Vt steps and what follows each are given in the table below.

==============================  ==================================  ============================
Stage                           Vt step                             After the step
==============================  ==================================  ============================
synthesis                       mapping to LVT, RVT and SLVT        logic share measured
after placement                 SLVT on paths within the margin     logic share measured
after clock tree synthesis      SLVT on paths within the margin     logic share measured, hold
                                                                    repaired
routed ECO stage                SLVT on paths within the margin     logic share measured, hold
                                                                    misses mended
==============================  ==================================  ============================

Hold is not timed with ideal clocks after placement, so the first hold
repair follows the tree's swaps.

The plan is at most 15% of logic instances in SLVT at each level, which
leaves about half of the 28% cap for later changes and keeps leakage down.
LVT is not restricted. Hold is repaired after every step because an SLVT
flop's clock-to-output at FF is about 9 ps shorter than an RVT flop's in
the kit's Liberty. That is more than the partition's worst hold slack of
+6.7 ps in release 1.3 (run record R21).

The logic share is the number of SLVT logic instances over the number of
logic instances. Fill, tap, decap and boundary cells have no switching
devices and are not counted as logic, while tie and spare cells are. The
kit has no endcap cell of its own, and the floorplans place tap cells at
the row ends, which makes the tap cells the boundary cells. Fill and taps
make up about 81% of a routed partition's instances, and a share over all
instances would hold at any Vt mix. The cell report gives both shares, and
the cap applies to the logic share.

Release 1.3's routed layouts, counted by the cell report (commit 7637b48),
give the shares in the table below.

========  ===============  ==========  ===========  ===============
Level     Logic instances  SLVT logic  Logic share  SLVT fill cells
========  ===============  ==========  ===========  ===============
adu_chan  29,058           131         0.45%        248
adu_top   40,568           53          0.13%        183
========  ===============  ==========  ===========  ===============

The logic shares of 1.3% in the partition and 0.7% at the top quoted
earlier for release 1.3 counted the SLVT fill cells (``FILLER*_SL``) as
SLVT logic. The grade's routed layouts hold 5.61% in the partition and
2.16% at the top (run record R23).

Area
----

Both outlines are fixed at release 1.3's dimensions in the floorplan
scripts. The partition's size derived from the synthesized netlist
(section 9.1) is only reported. At the grade's netlist the derived width
could round up by two sites, 0.108 um, and the eight partitions would then
add 0.864 um to the top's width. That is about 125 um2 on a die of
119,922 um2, which has 78 um2 left under its goal of 120,000 um2.
Utilization takes the growth instead.

The floorplan check allows 63% +- 3 utilization. The cell area that this
leaves in each partition over release 1.3 is derived in the table below.

==========================================================  ================
Item                                                        Value
==========================================================  ================
Partition core                                              10,720.8 um2
Utilization of release 1.3 (run record R19)                 62.7%
Upper bound of the floorplan check                          66%
Cell area left, (0.66 - 0.627) x 10,720.8                   about 354 um2
==========================================================  ================

This area is the grade's whole budget for sizing, Vt swaps, hold buffers
and RTL changes together.

What stays the same
-------------------

The grade has release 1.3's function, and ADU_ID reads 0x4144_5503, since
the grade is told apart by part marking and not by a register. Release
1.3's change of the AHB-Lite slave is now part of the RTL, and the 52
spares that it used in metal are free again. The pins, the spare groups of
section 8, both outlines, ``fab_clk``, the shift clocks and every budget
other than the inside shares of section 10.2 are those of release 1.3.
