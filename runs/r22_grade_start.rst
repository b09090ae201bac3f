.. ----------------------------------------------------------------------
.. r22_grade_start.rst   Release 1.3's layouts timed at 800 ps
.. ----------------------------------------------------------------------

==================================================
R22 Starting point of the 1,250 MHz grade
==================================================

This run times release 1.3's layouts at the grade's period of 800 ps, per
level with sign-off's slack check and flat across the hierarchy, classifies
the failing endpoints, and looks for the skew between ``head_epoch`` and
``cmd_data`` that review finding J-2 saw only in flat timing. The layouts
are a build of commit 288a4af (release 1.3's RTL change folded into
``rtl/``) at 869.5 ps, in a separate build folder, called ``B`` below.
Each command ran in a worktree of 288a4af whose ``build/`` pointed at
``B``, the timing runs at 4 threads, and ``S`` is the folder of the
outputs.

The partition is release 1.3's: its sign-off slack moves from R21's
+45.6 ps by exactly the 69.5 ps of the period, and flat timing at 869.5 ps
reads +5.5 ps as in R21. The top differs from R21's (+21.0 ps at
869.5 ps against +11.0 ps), because its RTL now holds the change that
release 1.3 made in metal and it was placed afresh.

Figures at 800 ps
=================

The figures per level and flat are given in the table below. Setup is at
SS with 5% OCV and 25 ps of uncertainty, hold at FF. Sign-off extracts the
parasitics afresh, while ``make flat-timing`` reads the layouts'
``final.spef``, so both are shown.

==============================  =============  =========  ==========  ===============  =========
View                            Parasitics     WNS (ps)   TNS (ps)    Failing ends     Hold (ps)
==============================  =============  =========  ==========  ===============  =========
``adu_chan_1250``, sign-off     sign-off's     -23.9      -3,621.6    596 of 17,271    +6.7
``adu_top_1250``, sign-off      sign-off's     -48.5      -2,137.3    136 of 15,563    +8.2
flat, ``make flat-timing``      the layouts'   -64.0      -19,314.9   2,207            +8.7
flat                            sign-off's     -55.2      -7,886.0    841              +8.2
partition alone                 the layouts'   -33.1      -5,449.7    735              --
top alone                       the layouts'   -37.7      -1,004.3    99               --
==============================  =============  =========  ==========  ===============  =========

Extrapolated from R21 by the change of period, the levels were expected
near -24, -58 and -64 ps. The layouts' parasitics read the partition's
register paths about 9 ps slower and the top's fabric inputs about 11 ps
faster than sign-off's extraction. The top's sign-off also fails the
minimum period of the partition's timing view, 833.1 ps at each of the
eight clock pins. Flat, the ``ctl_clk`` skew over all registers is 71.8 ps
at SS and 44.1 ps at FF (partitions 40.5 ps, the top's registers 31.8 ps,
port registers 66.5 ps), within 120 ps. Sign-off's lines::

  adu_chan_1250: fail setup/func/SS: -0.023925 ns (at least 0), g_pc[1].u_bankq.g_class[0].g_bank[14].u_queue.total[0]$_SDFF_PP0_/QN to g_pc[1].u_issue.u_order.normal_count[10][7]$_SDFF_PP0_/D; 596 of 17271 endpoints miss, by 3.622 ns in all
  adu_top_1250:  fail setup/func/SS: -0.048525 ns (at least 0), req_data[511] to gen_port[3].u_port.capture_data[127]$_DFFE_PP_/D; 136 of 15563 endpoints miss, by 2.137 ns in all
  adu_top_1250:  fail min_period/func/SS: -0.033101 ns (at least 0), u_chan0/ctl_clk; 8 of 8 endpoints miss, by 0.2648 ns in all

The commands behind the figures are given in the table below.

=====================  ==============================================================================
Figures                Command
=====================  ==============================================================================
partition              ``signoff run signoff/adu_chan_1250.toml --only slack -j 4 --out S/so_chan``
top                    ``signoff run signoff/adu_top_1250.toml --only slack -j 4 --out S/so_top``
flat                   ``make flat-timing BUILD=B CTL_PERIOD_PS=800 FLAT_THREADS=4`` with
                       ``FLAT_NETLIST_adu_chan``, ``FLAT_NETLIST_adu_top``, ``FLAT_SPEF_adu_chan``
                       and ``FLAT_SPEF_adu_top`` set to copies of ``B``'s ``final.v`` and
                       ``final.spef``, or to sign-off's exported netlists and extraction
open timer             the same with ``FLAT_RUN="sta -exit -no_splash" FLAT_CORNERS=slow``
classes and paths      scratch sessions in the layout tool's timer and the open timer on the same
                       netlists, parasitics and constraints; the flat one sources
                       ``scripts/flat_timing.tcl`` itself
=====================  ==============================================================================

The TNS and counts of the flat and alone rows come from the scratch
sessions, whose worst slacks equal the flat runs' and sign-off's within
0.2 ps. An endpoint is counted once, under the start of its worst path.

Failing endpoints by class
==========================

Units are those of the specification's unit tables, taken from the
instance names. Distance is the Manhattan distance in um between the start
and end cells (or pin) in the routed DEF. The failing endpoints of the
partition's sign-off are classed in the table below.

==============================  ==================  =====  ==========  ==========  =========
Start                           End                 Ends   Worst (ps)  TNS (ps)    Median um
==============================  ==================  =====  ==========  ==========  =========
``ctl_rst_n``                   ``chan_bankq`` pc1  190    -16.5       -993.7      74.1
``ctl_rst_n``                   ``chan_bankq`` pc0  117    -17.3       -661.5      71.4
``ctl_rst_n``                   ``chan_issue`` pc0  101    -20.7       -583.5      64.4
``ctl_rst_n``                   ``chan_issue`` pc1  78     -20.8       -447.2      69.4
``ctl_rst_n``                   ``chan_cfg``        34     -13.4       -343.9      39.6
``ctl_rst_n``                   ``chan_in``         2      -11.1       -17.8       32.8
``chan_bankq`` pc1              ``chan_bankq`` pc1  21     -22.7       -178.2      13.1
``chan_bankq`` pc1              ``chan_issue`` pc1  9      -23.9       -125.7      36.9
``chan_bankq`` pc0              ``chan_bankq`` pc0  18     -18.2       -124.4      11.8
``chan_issue`` pc1              ``chan_issue`` pc1  8      -12.6       -49.3       54.6
``chan_issue`` pc0              ``chan_issue`` pc0  7      -8.3        -43.1       37.3
``chan_map``                    ``chan_map``        4      -9.9        -26.9       35.5
``chan_bankq`` pc0              ``chan_issue`` pc0  5      -7.3        -18.5       38.3
``chan_map``                    ``chan_bankq`` pc1  1      -5.2        -5.2        35.3
``chan_issue`` pc0              ``chan_bankq`` pc0  1      -2.4        -2.4        26.2
==============================  ==================  =====  ==========  ==========  =========

522 of the 596 ends (TNS -3,047.7 ps) start at ``ctl_rst_n``, whose 520 ps
outside budget leaves 255 ps for the reset tree inside. Flat, the top's
station reaches each partition's ``ctl_rst_n`` pin at most 267.6 ps after
that partition's mean clock arrival (``u_chan0``), and no path through the
pin misses (worst +230.2 ps). Of the 74 register-to-register ends, 39 run
between the bank queues' counters (``macro_count``, ``total``,
``window_used``) or into their queue macro's read address, 14 run from the
queues into the issue stage's order counters (``normal_count``), 9 from the
normal pick (``after``) to ``cmd_data``, and 12 from ``head_epoch``, the
table read and the mapper.

At the top, 135 of the 136 ends are fabric inputs, as given in the table
below.

=============================  ==================  =====  ==========  ==========  =========
Start                          End                 Ends   Worst (ps)  TNS (ps)    Median um
=============================  ==================  =====  ==========  ==========  =========
``req_data``, ``req_valid``    ``adu_port`` 3      93     -48.5       -1,487.6    34.6
``req_data``, ``req_valid``    ``adu_port`` 2      42     -41.9       -640.9      56.0
``adu_walker`` 2               ``adu_port`` 2      1      -8.7        -8.7        25.2
=============================  ==================  =====  ==========  ==========  =========

Flat timing (``make flat-timing``, the layouts' parasitics) is classed in
the table below, with each partition class summed over the eight
partitions. No path between the top and a partition misses.

==============================  ==================  =====  ==========  ==========  =========
Start                           End                 Ends   Worst (ps)  TNS (ps)    Median um
==============================  ==================  =====  ==========  ==========  =========
``chan_bankq`` pc1              ``chan_bankq`` pc1  448    -33.1       -4,363.2    12.6
``chan_bankq`` pc0              ``chan_bankq`` pc0  488    -29.3       -4,149.0    12.0
``chan_issue`` pc0              ``chan_issue`` pc0  355    -64.0       -3,458.5    57.5
``chan_issue`` pc1              ``chan_issue`` pc1  384    -20.1       -2,689.5    63.3
``chan_bankq`` pc1              ``chan_issue`` pc1  121    -38.8       -1,778.8    36.6
``req_data``, ``req_valid``     ``adu_port`` 3      69     -37.7       -773.3      32.0
``chan_bankq`` pc0              ``chan_issue`` pc0  120    -15.7       -697.6      35.6
``chan_map``                    ``chan_bankq`` pc1  120    -13.0       -667.0      24.0
``chan_map``                    ``chan_map``        40     -11.6       -289.3      35.4
``req_data``, ``req_valid``     ``adu_port`` 2      24     -26.1       -212.7      56.2
``chan_issue`` pc0              ``chan_bankq`` pc0  24     -11.1       -187.7      22.5
other classes                                       14     -8.9        -48.4       --
==============================  ==================  =====  ==========  ==========  =========

The partitions are given one by one in the table below, in the layout
tool's timer as ``make flat-timing`` runs it, in the same timer without its
term for gate inputs that switch together, and in the open timer.

=====================  =========================  =========================  =========================
Partition              Layout tool's timer        Without the switching      Open timer
                       (ends, worst ps)           term (ends, worst ps)      (ends, worst ps)
=====================  =========================  =========================  =========================
``u_chan1``            280, -64.0                 251, -33.1                 251, -33.1
``u_chan4``            262, -38.8                 251, -33.1                 251, -33.1
``u_chan7``            261, -38.0                 251, -33.1                 251, -33.1
each of the other 5    261, -33.1                 251, -33.1                 251, -33.1
=====================  =========================  =========================  =========================

Without the term every partition reads flat what it reads alone, -33.1 ps
with these parasitics (-23.9 ps with sign-off's), and flat setup is the
top's -37.7 ps (2,106 ends, TNS -17,675.4 ps).

The worst 50 endpoints of each view, grouped by start, average as given in
the table below. Gates are the data path's cell delays after the
clock-to-output, and delay cells are the ``HB`` cells among them. Raw skew
is the launch clock's late arrival (for an input, the reference register's
late arrival and the input driver) less the capture clock's early arrival,
and CRPR is credited against it. Vt is the share of the path's cells. The
levels use sign-off's extraction and the flat the layouts' parasitics.

==========================  =====  ======  =====  ======  =====  =====  ======  =====  =====  =====  ==============
Group                       Paths  Slack   Clk-Q  Gates   Delay  Wire   Stages  Raw    CRPR   um     Vt R / L / SL
                                   (ps)    (ps)   (ps)    cells  (ps)           skew                 (%)
==========================  =====  ======  =====  ======  =====  =====  ======  =====  =====  =====  ==============
partition, registers        18     -16.2   111.6  626.5   28.7   6.4    16.8    25.3   13.1   27.7   20 / 69 / 12
partition, reset            32     -14.5   --     174.1   0      22.4   6.5     40.1   0      66.6   5 / 95 / 0
top, fabric inputs          50     -27.7   --     303.1   209.3  4.9    6.4     67.7   0      46.7   92 / 8 / 0
flat, ``u_chan1`` issue     19     -42.9   73.5   685.3   6.6    18.4   17.7    58.9   37.9   59.7   28 / 66 / 6
flat, other registers       28     -32.0   115.7  641.8   45.7   5.9    17.6    46.4   40.7   35.4   23 / 68 / 10
flat, fabric inputs         3      -33.7   --     305.9   210.3  6.2    5.7     65.8   0      92.1   100 / 0 / 0
==========================  =====  ======  =====  ======  =====  =====  ======  =====  =====  =====  ==============

On the partition's register paths the launch and capture clocks' mean
arrivals differ by +1.7 ps on average, so the 25.3 ps of raw skew is almost
all derate on tree branches that part early, of which CRPR returns
13.1 ps. The launching queue counters are mostly x1 flops with about
112 ps of clock-to-output. The fabric inputs carry about 209 ps of delay
cells that hold repair put in. On the worst one (``req_data[511]``) a delay
cell drives the 117.6 um wire to ``gen_port[3].u_port.capture_data[127]``
at a slew of 223 ps. The reference register's late arrival is 515.2 ps and
the capture register's early arrival 448.6 ps, while their mean arrivals
(484.1 and 480.2 ps) lie 3.9 ps apart, so 62.7 ps of the 66.6 ps is
derate, which no CRPR offsets on an input delay. At FF the same inputs hold
by +10.0 ps.

Skew between head_epoch and cmd_data
====================================

The flat worst path runs from ``u_chan1/g_pc[0].u_issue.u_order.head_epoch[2]``
to ``u_chan1/g_pc[0].u_issue.cmd_data[23]``, 64.7 um and 17 gates apart, as
in R19. Its clock arrivals with the layouts' parasitics, stage by stage in
the partition alone and flat, are given in the table below (late for the
launch, early for the capture, in ps).

=========================================  ============  ============  =============  =============
Stage, launch / capture                    Launch alone  Launch flat   Capture alone  Capture flat
=========================================  ============  ============  =============  =============
partition clock pin                        7.1           246.2         5.5            216.8
``clkbuf_0_ctl_clk``                       36.6          275.5         31.4           243.0
``clkbuf_1_0_0_ctl_clk``                   81.5          320.5         71.0           282.6
``clkbuf_2_3_0`` / ``clkbuf_2_0__f``       124.5         363.5         111.8          323.3
``clkbuf_3_4__f`` / ``clkbuf_leaf_6``      168.9         407.8         148.2          359.8
``clkbuf_leaf_99`` / ``clkbuf_leaf_34``    220.2         459.1         189.6          401.2
register clock pin                         222.5         461.4         191.5          403.1
=========================================  ============  ============  =============  =============

Launch less capture is 31.0 ps alone and 58.3 ps flat, which is the skew
that the flat report seems to show. CRPR is 10.6 ps alone and 37.9 ps flat,
so the skew that costs slack is 20.4 ps in both. Below the pin the stage
delays agree to 0.1 ps, and the mean arrivals of the two registers (206.6
and 210.3 ps alone, 431.8 and 435.6 ps flat) put the capture 3.7 ps later in
both. The candidates are quantified for this pair in the table below.

============================================  =====================================  ==========
Candidate                                     Measured                               On slack
============================================  =====================================  ==========
top's tree above the pin, with derates        216.8 / 246.2 ps early / late at the   0.0 ps
                                              pin; common to both registers, and
                                              CRPR rises by 27.4 ps
slew at the partition clock pin               16.7 ps at the first buffer in the     0.0 ps
                                              top against 20.0 ps from the BUFx2
                                              driving cell; 1.1 ps on that buffer,
                                              common to both
macro clock gates                             neither register is below one          0.0 ps
partition tree                                8,431 registers, 23.1 ps spread alone  0.0 ps
                                              (199.1 to 222.2 ps) and 23.1 ps in
                                              ``u_chan1`` flat (424.3 to 447.5 ps)
the layout tool's term for gate inputs that   +52.2 ps on the last six gates         -52.4 ps
switch together                               (``_32550_`` to ``_32574_``), flat in
                                              ``u_chan1`` only
============================================  =====================================  ==========

The open timer reads -4.8 ps for this pair both alone and flat. The
layout tool's timer reads -11.6 ps alone and flat in ``u_chan0``,
``u_chan4`` and ``u_chan7``, and -64.0 ps in ``u_chan1``. Both timers see
the same clocks. The layout tool's timer adds delay to a gate for inputs
that switch together: about 7 ps on this path alone and flat, upstream of
the last six gates, and flat in ``u_chan1`` only another 52.2 ps on those
six, up to 15.1 ps a gate, whose inputs come from the same source
registers. The partitions have the same
netlist and parasitics, the inputs' arrival windows at those gates overlap
alike alone and flat, and the clock arrival at the partition pins does not
order the partitions as the term does, so the term is not a property of
the partition's layout. With sign-off's extraction the figures are -3.6
and -55.2 ps in the layout tool's timer, +3.2 ps in the open timer, and
20.9 ps of skew in both views. The excerpt ``signoff/r22_head_epoch_pair.txt``
gives the report lines. The flat-only skew of J-2 is therefore not seen on
these layouts. R19's 55 ps is close to the raw launch less capture arrival
before CRPR (58.3 ps here), and the partition tree spreads over 23.1 ps in
both views.

What it means for the order of work
===================================

* The flat-only miss of the partition is the timer's term, not the clock.
  Before repair margins are taken from flat timing, flat timing should
  judge with a timer that treats the eight partitions alike (the open timer,
  or the layout tool's timer without that term). Timing the partition with
  the slew and latency of its pin in the top changes neither skew nor
  slack on these paths.
* The two extractions differ by about 10 ps in opposite directions at the
  two levels. Repair targets should follow sign-off's extraction, or the
  difference should be understood first.
* The partition's largest class in its sign-off is ``ctl_rst_n`` (88%
  of its ends and 84% of its TNS). The top's flights use at most 267.6 ps
  of the 520 ps outside budget, so a split derived from them would remove
  these ends without layout work. The specification keeps 520 ps for now,
  so that is a change of its budget table. The ``in_data`` flight uses up
  to 548.7 ps (``u_chan6``) and keeps its budget.
* The partition's register paths are deep and local: 17 gates, 28 um,
  6 ps of wire, 69% LVT. Vt swaps on them and upsizing the x1 counter flops
  come next. Useful skew has little to give (the clocks differ by +1.7 ps),
  and a tree that parts later between the queues and the issue stage would
  earn back part of the about 10 ps of uncredited derate.
* The top's input ends need the hold padding on ``req_*`` resized and port
  3's capture registers placed at their pins (up to 117.6 um away), a move
  that run R10 did not try. Vt alone will not help, since the padding is
  sized for hold at FF. The top's minimum-period miss follows the
  partition.
* No class calls for an RTL change yet.

What failed
===========

The first flat run, ``make flat-timing BUILD=B CTL_PERIOD_PS=800``,
resynthesized and rebuilt both layouts of ``B`` at 800 ps and 8 threads,
because the period is part of every stage's inputs (commit 3b085c8), and
timed those instead (flat +25.1 ps). Those figures are not release 1.3's
and are not used here. Commit b1f8772 has since given flat timing a
period separate from the build's (``FLAT_PERIOD_PS``). A rebuild of ``B``
at 869.5 ps from the project's working tree, which by then held the SLVT
swaps by query, gave another layout (29,075 placed cells). ``B`` was
rebuilt again from the worktree of 288a4af at 869.5 ps and 4 threads, and
its routed DEFs of both levels equal sign-off's exported copies of the
first layouts from the components on. The flat runs then read copies of ``B``'s netlists and
parasitics, for which make holds no rule.

Not run or not checked
======================

* Why the two extractions differ was not looked into.
* Why the switching term reaches ``u_chan1`` and, by a few ps,
  ``u_chan4`` and ``u_chan7`` was not found.
* The open timer ran flat at SS only. TT, the shift mode and the hold
  paths were not classified.
* R21's layouts, built at 8 threads, were not timed. The partition's
  figures agree with them; the top's do not, for the reason above.
