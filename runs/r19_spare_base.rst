.. ----------------------------------------------------------------------
.. r19_spare_base.rst   Release 1.3 base: spare cells at both levels
.. ----------------------------------------------------------------------

==================================================
R19 Release 1.3 base with spare cells
==================================================

Release 1.3's base is release 1.2's function (its RTL and testbench
patches folded into ``rtl/`` and ``tb/``, commit 87ed95b) with spare cells
in the base layers of both levels. This run builds the base, closes both
levels to SIGNOFF PASS, and maps release 1.3's metal-only change onto the
placed base's spares in a trial. The layouts are those of the tree of
commit 0bbe282, built at 8 threads; a second build in another folder gave
the same routed top (md5 ``ca3cb09b``), and so did a build of that commit
on another machine. The changes of this run landed as commits 87ed95b to
0bbe282, which the hashes below name.

Spare stage
===========

A flow stage after the first global placement (``flow/stages/spares.tcl``,
commit 11bd7c3, with its high tie cells and clock rule) places the groups of the specification's section on spare cells:
20 full groups in the partition, and 30 full groups in the band, four at
the register interface and 45 buffer groups in the channels, end columns
and strip at the top. It legalizes the whole design once, fixes the
spares, and leaves the chain stitch to put the spare flops on chains.

The spare check (``make check-spares``, commit 30bc78f) on the routed
databases::

  check-spares adu_chan: PASS
  check-spares adu_top: PASS

Its first run on a trial layout showed three band groups over the AHB-Lite
slave with ``ctl_clk`` flops among ``fab_clk`` registers. The flow now
gives each band flop the clock of most of its nine nearest registers, and
five band flops are on ``fab_clk``. The check's reach figures are given in
the specification's section on spare cells.

Equivalence and the rtl check with spare flops
==============================================

The spare flops have no RTL register. The equivalence run (``make equiv``)
proved both routed netlists equal to the RTL with exit 0, with registers
free rather than paired one to one, so the spare flops, whose data inputs
are tied and whose outputs reach only the scan chains, are no finding.
Sign-off's ``rtl`` check compares the RTL's registers with the netlist and
leaves the netlist's extra registers out without a finding: on the
partition it proved 8,607 of 8,607 registers' next states and 8,476 clocks
and resets, and its ``equiv`` check likewise compares the synthesized
netlist's registers. Neither needed a configuration entry.

Misses on the way and their fixes
=================================

The first base top routed with -49.5 ps setup on nine link outputs. Each
path ran through four HB delay cells with +158 ps of hold slack at FF. Hold
repair at global route had placed them on estimated wires whose clock
trunks carried 1.7 times their extracted load (72.8 fF against 41.5 fF on
the clock root net), which made the top's registers' clock look about
100 ps late at the fast corner, and the padded link outputs then missed
setup once routed. Two fixes followed. The ECO stage now swaps a delay
cell on a setup miss, or driving a slew miss, for a plain buffer while the
worst hold slack stays met, and never upsizes a delay cell, whose next size
is slower (11bd7c3). At the cause, the estimates now
follow the extraction rules in every stage (a4c2020, 11bd7c3): on the same
layout the root net then read 28.7 fF against 28.8 fF extracted. Hold
repair at the top's global route put in 2,469 delay cells instead of 4,261,
and the top routed with +71.2 ps and no ECO.

With the same estimates the partition, repaired to the clock itself, kept
only +4.6 ps after routing. A repair margin of 10 ps gave +29.5 ps in its
own sign-off, but flat timing across the hierarchy read -2.9 ps on a path
inside ``u_chan1`` (``head_epoch`` to ``cmd_data`` of pseudo-channel 0's
issue stage, with 55 ps of clock skew between them). The margin is now
20 ps, and flat timing reads +5.5 ps. A margin of 25 ps
also passed flat timing but left one M4 gcell edge over its share at
global route, among the slot clock gates of bank queue 0, and a margin of
15 ps left flat timing at -0.6 ps.

A clean checkout's CI run then built a different top from the project's
build: only the top's floorplan listed the partition's views among its
inputs, so the project's build had kept a top placed against an older
partition. Every stage now lists them (a4c2020). The clean top had one
register-interface group 11.4 um from any slave cell, among ctl_clk
registers, which the spare check failed; each group now stands on its
block's register nearest to its point (11bd7c3). That top routed with one
M4 gcell edge a track over its share at the band's south edge (421.8,
124.3 um, among ``u_flight`` registers). Trials at target densities of
0.56 and 0.58 routed with no overflow; at 0.56 two band spare flops on
``ctl_clk`` ended among ``fab_clk`` registers after the slave's registers
moved, and the spare check failed it, so 0.58 is kept. A trial that chose
the band flops' clock from 45 neighbours instead of nine failed the check
on four flops and was not kept.

The flow-results check counted one overflowed gcell on a top whose last
global route had none: the router leaves the congestion file alone when it
finds no overflow, so the first route's marker stayed in it. The stage now
removes the file before the last route (11bd7c3).

Trial mapping of the change
===========================

Before the base was frozen, release 1.3's change (``eco/rtl.patch``) was
synthesized onto the spare mix alone and its changed cones mapped onto the
routed base top's spares (``make eco-spares``)::

  eco_cones: 10395 endpoints proved equal, 6 different, 61 cells to add (26.6 s)
  eco_spares: FIT, 61 cells on spares, see build/eco/spares/report.txt

The changed endpoints are ``u_ahb.ahb_hrdata[0]``, ``ahb_hreadyout``,
``ahb_hresp``, ``state[0]``, ``state[2]`` and ``u_cfg.hs_rdata[0]``. The
cells needed and the free spares within the mapping's 56 um are given in
the table below (from ``build/eco/spares/report.txt``).

=========  ======  =========  ===========
Kind       Needed  Same kind  Larger gate
=========  ======  =========  ===========
NAND2      16      32         32
NOR2       16      30         30
OAI22      9       17         --
INV        8       28         --
NAND3      6       9          --
AOI22      3       12         --
NOR3       2       8          --
flop       1       5          --
=========  ======  =========  ===========

The flop goes onto a ``fab_clk`` spare flop of the register-interface
cluster. The gates go to that cluster and to the band groups around the slave and
the configuration block; the largest distance from a spare to the middle
of its connections is 30.6 um. The
spare plan needed no correction. The cones of ``u_cfg.hs_rdata[0]`` (bit 0
of ADU_ID's read path) reach into the band's flight registers; their
timing and routing are not yet checked. Synthesized without the restriction the change took 50
gates, 32 of kinds that no spare serves.

Sign-off
========

Whole runs in the project's checkout, partition first, each with
``--record`` (excerpts ``signoff/adu_chan_r19.txt`` and
``signoff/adu_top_r19.txt``)::

  SIGNOFF PASS adu_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS adu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the same build (``make own-checks``, with the
spare check, flat timing in both modes and the scan shift), and ``make
equiv`` proved both routed netlists equal to the RTL. In the partition's
mutant draw three mutants survived: #94 and #100, equivalent as recorded
in the testbench document, and #28 (``chan_bankq.sv:206``, one bit of
``landing_open`` stuck at 0), new in this draw, which has no test yet.

Before and after
================

The figures of release 1.2's base layouts (run R18, release 1.1's
layouts) and of this base are given in the table below. Slacks are
sign-off's unless marked flow or flat.

========================================  ====================  ====================
Figure                                    Release 1.2 base      R19
========================================  ====================  ====================
partition setup at SS                     +37.1 ps (R16)        +45.6 ps
partition hold at FF                      +5.2 ps (R16)         +6.7 ps
top setup at SS                           +22.1 ps              +11.0 ps
top hold at FF                            +8.2 ps               +7.4 ps
top shift setup, SS_rcmax                 +6,367.7 ps           +6,433.2 ps
flat setup / hold, func                   +13.8 / +6.2 ps       +5.5 / +7.6 ps
flat setup / hold, shift                  +6,320.6 / +7.4 ps    +6,366.3 / +7.6 ps
ctl_clk skew, flat, slow / fast           55.3 / 38.0 ps        54.2 / 49.2 ps
power, partition / block                  23.48 / 205.27 mW     23.56 / 205.7 mW
IR drop, partition / top                  0.249% / 1.078%       0.184% / 1.081%
placed cells, partition / top             29,310 / 41,422       29,058 / 40,568
partition utilization                     62.8%                 62.7%
longest chain, partition / top / fab_clk  176 / 362 / 92        176 / 364 / 100
wire length, partition / top              159,435 / 678,949 um  160,154 / 680,180 um
global-route overflow                     0 / 0                 0 / 0
router violations                         0 / 0                 0 / 0
========================================  ====================  ====================

Not run or not checked
======================

* The metal-only change itself: its layout script, the scratch routing of
  the changed nets, its equivalence and the ECO'd top's sign-off under a
  frozen table are not built yet.
* The partition's spare trial (spare buffers mending raised timing
  targets with M5 and above frozen) is not run.
* ``make views`` and ``--release`` runs were not made on this base.
* The reach limit of the mapping (56 um) is the project's choice, two band
  pitches; at one pitch the trial on an earlier base left three cells
  outside it.
* The top's layout stages after the floorplan do not list the partition's
  timing views among their inputs, so a partition change that leaves its
  outline and pins alone does not rerun the top's placement and repair;
  the top's sign-off reads the new views.
