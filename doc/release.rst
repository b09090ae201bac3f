.. ----------------------------------------------------------------------
.. release.rst   Releases of Selayar-ADU
.. ----------------------------------------------------------------------

=========================
Selayar-ADU releases
=========================

Each release is one commit of the project, signed off from a clean
checkout of it, and each stays buildable from its commit (a worktree of
the release commit and ``make signoff``). Release 2.0, in progress, is
the 1,250 MHz speed grade of release 1.3's function. Release 1.3 is a new base of
both levels with spare cells and a change of the top in metal alone on
it. Release 1.2 is release 1.1's
partition and release 1.1's top with a functional ECO of the AHB-Lite
slave; at its commit ``make`` builds release 1.1's databases first and
applies the ECO to them.

Release 2.0 (in progress)
=========================

Status
------

Release 2.0 is not released. Its layouts are those of commit 2da5bee
(run R23), and commit f743165, which records their whole sign-off runs
under all four configurations in the project's checkout (run R24), is its
candidate release commit. From a clean checkout of f743165 with an empty
``build/``, ``make signoff`` rebuilt both routed layouts byte for byte,
gave the same four verdicts and passed every own check (run R25).
``signoff run --release`` on the four configurations and ``make views``
with the grade's standalone SDC read back at 800 ps have not been run.
Since then the AHB-Lite slave's reset has changed (below), so f743165 is
no longer the candidate; the change is signed off under all four
configurations in the project's checkout (run R26). From a clean
checkout of d4f8eff, which holds it, ``make signoff`` rebuilt both routed
layouts byte for byte, gave the same four verdicts and passed every own
check (run R27), after the target was made to build the top's RTL
synthesis, which the configurations name and which the top's layout no
longer needs. ``signoff run --release`` and ``make views`` have not been
run from a clean checkout of a commit that holds the change.

Changes since release 1.3
-------------------------

* The AHB-Lite slave's reset values depend on the bus inputs alone
  (commit fb4c6de), so that every control output of a netlist is known
  after reset in four-state simulation. The behaviour on the bus is
  unchanged. The top takes the
  change on nine of its spare cells in metal (commit 53a771b, run R26).

* ``ctl_clk`` closes at 800 ps (1,250 MHz) at SS with 5% OCV, and the
  same layouts sign off at 869.5 ps (1,150 MHz). The grade is signed off
  under ``adu_chan_1250`` and ``adu_top_1250`` with the locked limits of
  the grade, and the requirements' ``adu_chan`` and ``adu_top`` stay. The
  accelerator's faster bin needs the block at 1,250 MHz.
* Release 1.3's RTL and testbench changes are folded into ``rtl/`` and
  ``tb/`` (commit 86024e7). The function is release 1.3's and ADU_ID stays
  0x4144_5503. Release 1.3's metal-only recipe left the main branch, and
  its 52 spares are free again.
* One constraint set serves both periods, which the sign-off mode or the
  build gives as ``CTL_PERIOD_PS``. A read without it stops.
* Both outlines are fixed at release 1.3's dimensions (partition 93.636 x
  116.91 um, top 830.196 x 144.45 um), and utilization takes the growth
  (63.3% in the partition).
* Layout gives SLVT by query to cells on setup paths within 30 ps of
  failing, after placement, after the clock tree and in the routed ECO
  stage, with hold repaired after the tree's swaps (run R23). The cell
  report judges the SLVT cap on the share of logic instances.
* Placement pads each clock gate of the partition by a site on each side,
  and the top's placement takes its spare flops' clocks again and
  stitches the chains again (run R23).

Verdicts
--------

The verdicts of the whole runs in the project's checkout (run R24) are
given in the table below.

==============  =========================================================
Configuration   Verdict
==============  =========================================================
adu_chan_1250   SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim
adu_top_1250    SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim, levels
adu_chan        SIGNOFF PASS, 28 passed
adu_top         SIGNOFF PASS, 29 passed
==============  =========================================================

Figures
-------

The figures of the grade's layouts against release 1.3's are given in the
table below (runs R21, R22 and R24; flat timing from ``make flat-timing``
and ``make flat-timing-1150``).

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 2.0 layouts
==========================================  ======================  ======================
Partition setup at SS, 869.5 / 800 ps       +45.6 / -23.9 ps        +89.7 / +20.2 ps
Top setup at SS, 869.5 / 800 ps             +11.0 / -48.5 ps        +101.8 ps / +32.3 ps
Hold at FF, partition / top                 +6.7 / +7.4 ps          +6.7 / +4.8 ps
Flat setup at SS, 869.5 / 800 ps            +5.5 / -64.0 ps         +101.2 / +31.7 ps
SLVT, logic instances, partition / top      0.45% / 0.13%           5.61% / 2.16%
Placed cells, partition / top               29,058 / 40,568         30,268 / 40,445
Power, whole block, 1,150 / 1,250 MHz       205.7 mW / --           206.7 mW / 216.9 mW
IR drop, top, 1,150 / 1,250 MHz             1.081% / --             1.085% / 1.146%
==========================================  ======================  ======================

Open items
----------

* ``signoff run --release`` on the four configurations and ``make views``
  from a clean checkout of a commit that holds the slave's change have
  not been run.
* The locked testbench's ``+test=reset_fab`` fails at 800 ps on its own
  check that traffic is still outstanding after a fixed count of
  ``fab_clk`` transfers, on the RTL and on every netlist, with every
  response check passing. Coverage and mutants are therefore not measured
  at 800 ps. The rows stand in ``signoff/pending`` under the grade's names
  alone, and the testbench is frozen for this release.
* The remaining open items of the README stand.

Release 1.3
===========

Commit
------

Release 1.3 is the design at commit d532cd5. Its ``runs/signoff.csv``
holds the figures of the whole runs in the project's checkout with
``--record`` (commit db4838a, runs R19 and R20); no recorded figure moved
after them. Its sign-off was run from a clean checkout of d532cd5 with an
empty ``build/``: ``make signoff`` (both levels of the base, the ECO'd top,
the whole sign-off of all three and the project's own checks on the base
and the ECO'd top), ``signoff run --release`` on the partition, the base
top and the ECO'd top, and ``make views`` (run record R21). Every layout
was rebuilt byte for byte as in the project's checkout. A first clean
checkout of db4838a failed the ECO'd top's sign-off, because ``make
signoff`` had not built the patched RTL's synthesis that its configuration
reads; commit d532cd5 adds it to the target (run R21).

Changes since release 1.2
-------------------------

* Release 1.2's RTL and testbench patches are folded into ``rtl/`` and
  ``tb/`` (commit 87ed95b), so the base gives release 1.2's function.
  Release 1.2's ECO recipe, which applies to release 1.1's RTL only, is not
  on the main branch; releases 1.0 to 1.2 are built from their own
  commits.
* Both levels hold spare cells: 20 full groups in each partition, and 34
  full groups and 45 buffer groups at the top (specification, section on
  spare cells). They give future changes a place in metal alone, since no
  earlier release could be changed without a full mask set. The base is
  closed at both levels (run R19).
* AHB-Lite gains ADU_STATUS at 0x0008 in the ``fab_clk`` domain. Bit 0,
  UNMAPPED, is set by every transfer at an unmapped address that ends in
  ERROR, cleared by a write of 1, reset by ``fab_rst_n`` only; bits 31:1
  read 0. The unmapped ranges become 0x000C to 0x7FFF and 0xC000 to
  0xFFFF, and ADU_ID reads 0x4144_5503 (interface specification; design
  review, H-1 to H-4 and S-1 to S-3). Software can thus see that an access
  was refused after the fact.
* The change is made on the routed base top in metal alone
  (``eco/adu_top_eco.tcl``, run R20): 52 spare cells take the changed
  cones, 119 spare inputs leave their ties, six registers' data pins move,
  and 117 nets are routed again on M2 to M5 around every other net held in
  place. No cell is added, removed, resized or moved, and M6 to M9 with
  their vias are unchanged. The ECO'd netlist is proved equivalent to the
  patched RTL. The RTL and testbench changes stay patches
  (``eco/rtl.patch``, ``eco/tb.patch``).
* The ECO'd top has its own sign-off configuration
  (``signoff/adu_top_eco.toml``): the top's settings and locked limits, a
  frozen check on the routed base top (ports, pins, pin order, outline,
  clock tree, base layers, and V5 to M9 with Pad), and goals of no cell
  change and at most 117 rerouted nets.

Release 1.2's behaviour
-----------------------

In release 1.2 (and in release 1.3's base) 0x0008 is unmapped: every
transfer at 0x0008 to 0x7FFF and 0xC000 to 0xFFFF gets the two-cycle ERROR
after one wait state, no status of it is kept, and ADU_ID reads
0x4144_5502.

Verdicts
--------

The verdicts of the clean checkout of d532cd5 (run R21) are given in the
table below. In it the lock check is N/A, since no locked copy lies beside
it; ``signoff lock`` in the project's checkout passed.

===========  =========================================  ============================
Level        ``make signoff`` (whole run)               ``--release``
===========  =========================================  ============================
adu_chan     SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
adu_top      SIGNOFF PASS, 29 passed                    SIGNOFF PASS, 29 passed
adu_top_eco  SIGNOFF PASS, 30 passed                    SIGNOFF PASS, 30 passed
===========  =========================================  ============================

The project's own checks in the same ``make signoff`` passed on the base
and on the ECO'd top, the spare check among them (with the spares used and
left on the ECO'd top), and ``make views`` wrote the views of the
partition, the base top and the ECO'd top with the standalone SDC files
read back with 0.0000 ps difference.

Figures
-------

The figures of release 1.2, of release 1.3's base and of its ECO'd top
are given in the table below. Slacks are sign-off's unless marked flat.

========================================  ==================  ============  ============
Figure                                    Release 1.2         1.3 base      1.3 ECO'd
========================================  ==================  ============  ============
partition setup / hold                    +37.1 / +5.2 ps     +45.6 / +6.7  as base
top setup at SS                           +22.1 ps            +11.0 ps      +11.0 ps
top hold at FF                            +8.2 ps             +7.4 ps       +7.4 ps
flat setup / hold, func                   +13.8 / +6.2 ps     +5.5 / +7.6   +5.5 / +7.6
power, block                              205.27 mW           205.7 mW      205.7 mW
placed cells, partition / top             29,310 / 41,422     29,058 /      as base
                                                              40,568
spares used                               --                  0             52
cells added / removed / resized / moved   --                  --            0 / 0 / 0 / 0
nets rerouted                             --                  --            117
layers changed above M5                   --                  --            none
========================================  ==================  ============  ============

Open items
----------

* The partition's spare trial (not shipped) misses its raised hold target
  on four untouched endpoints by up to 0.31 ps and leaves one endpoint
  unmended (run R20).
* The set-wins rule of UNMAPPED is covered by an equivalence proof that
  the set and the clear never meet (``make eco-set-wins``), not by a bench
  case, since no bench can make them meet.
* The mapping's reach of 56 um (two band pitches) is the project's choice.
* Make rules run with another ``BUILD`` folder rebuild from synthesis,
  because the stage signatures hold paths.
* The review findings U-3, U-5, U-6, U-9, U-12, U-13 and U-14 of release
  1.2's change have no covering test; each is a rule for the system or a
  document item (design review).
* The band is placed by connection, not along the data flow as the plan
  asks (run record R10).
* The sign-off DRC check reads a sample of windows: 36 of the partition's
  120 and 252 of the top's 1,260.
* Power and IR drop are estimates that rest on the macros' own Liberty and
  the specification's macro power, on one extraction rule set for every
  corner, and on the typical-only macro views.
* The window depth is 1, so row-grouping lookahead and the pass limit act
  only at depth 2 (``make sim-w2``). The pass counter is 3 bits wide.
* The plan's workload shape is out of reach (run record R09).
* Six mutants survive the present draws (partition 94 and 100, top 90, 95,
  108 and 111), each without effect at the ports of ``adu_top`` at
  *W* = 1; the testbench document gives the reasons. Partition mutant #28,
  a survivor in run R19, was proved equivalent by the sign-off command in
  runs R20 and R21.
* The top's RTL check rests some compare points of the completion
  counter's element sums (``u_cpl.delta``) on its random runs (106 of
  24,679 at the base top and 104 of 24,681 at the ECO'd top in run R21),
  for the reason given under release 1.1.
* The top's layout stages after the floorplan do not list the partition's
  timing views among their inputs, so a partition change that keeps its
  outline and pins does not rerun the top's placement and repair (run R19).

Release 1.2
===========

Commit
------

Release 1.2 is the design at commit 4c002f5. Its ``runs/signoff.csv``
holds the figures of the whole runs of the top and the ECO'd top in the
project's checkout, with ``--record``, on the configuration of commit
dc424ab; the partition's figures are those of release 1.1. Its sign-off was
run from a clean checkout of 4c002f5 with an empty ``build/``:
``make signoff`` (release 1.1's databases, the ECO, the whole sign-off of
the partition, the top and the ECO'd top, and the project's own checks on
both tops), ``signoff run --release`` on the partition and the ECO'd top,
and ``make views`` (run record R18).
``make signoff`` rebuilt every layout byte for byte (routed DEFs of the
partition, the top and the ECO'd top as in runs R16 and R17), gave SIGNOFF
PASS for all three with the record check passing, and passed every own
check; both ``--release`` runs gave SIGNOFF PASS, and ``make views`` wrote
the views of all three with manifests naming R18 and 4c002f5.

Changes since release 1.1
-------------------------

* An AHB-Lite transfer to an unmapped address (0x0008 to 0x7FFF and 0xC000
  to 0xFFFF of ``ahb_haddr[15:0]``) gets the two-cycle ERROR response after
  one wait state: a write takes no effect and a read returns 0. A transfer
  taken while ``fab_rst_n`` is low and held until the slave runs is decoded
  like any other. ADU_ID reads 0x4144_5502. Mapped addresses, the reset
  behaviour and the ERROR while the ``ctl_clk`` side is in reset are those
  of release 1.1 (interface specification, section on the AHB-Lite slave;
  design review, findings U-1 to U-14).
* The change is a functional ECO of release 1.1's routed top
  (``eco/adu_top_eco.tcl``, run record R17). The RTL and testbench changes
  are the patches ``eco/rtl.patch`` and ``eco/tb.patch``; ``rtl/`` and
  ``tb/`` stay release 1.1's. The cell changes were derived by proving
  every endpoint of the patched synthesized netlist against release 1.1's
  (37 registers changed) and copying their cones back to the first nets of
  the routed top proved to carry the same function: 64 cells copied and 50
  repair buffers added, 106 cells removed, no other cell moved or resized.
  The ECO'd routed netlist is proved equivalent to the patched RTL.
* The partition is not touched; the ECO'd top reads release 1.1's
  partition LEF, GDS and timing views.
* The ECO'd top has its own sign-off configuration
  (``signoff/adu_top_eco.toml``): the top's settings and locked limits, a
  frozen check on release 1.1's routed top (ports, pins, pin order,
  outline, clock tree and placement, the 106 removed cells excepted), and
  goals on the cells added, removed, resized and moved and the nets
  rerouted.
* The top's sign-off times the partitions by their shift views in shift
  mode, at two shift-mode corners under which the views are chosen (SS and
  FF libraries and RC). Setup and hold from the top's ``scan_in`` into the
  partitions are thus signed off, and the pending row with a reason
  starting 'tool:' (``flat_adu_top_shift_partition_models``) is removed.
  This applies to the top's and the ECO'd top's configurations; the top's
  layout is unchanged.

Verdicts
--------

===========  =========================================  ============================
Level        ``make signoff`` (whole run)               ``--release``
===========  =========================================  ============================
adu_chan     SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
adu_top      SIGNOFF PASS, 29 passed                    not run (release 1.1: PASS, R16)
adu_top_eco  SIGNOFF PASS, 30 passed                    SIGNOFF PASS, 30 passed
===========  =========================================  ============================

The verdicts are those of the clean checkout of 4c002f5 (run R18). In it
the lock check is N/A, since no locked copy lies beside it; ``signoff
lock`` in the project's checkout passed. The project's own checks in the
same ``make signoff`` passed on release 1.1's layouts and on the ECO'd top.

Figures
-------

The ECO's own figures, from the frozen check of the ECO'd top's whole run
(run R18; the same as in R17) and the layout script's log (R17):

=====================================  ==========  ===========
Figure                                 Value       Goal
=====================================  ==========  ===========
cells added                            114         at most 130
cells removed                          106         at most 106
cells resized                          0           at most 0
cells moved                            0           at most 0
nets rerouted (sign-off's count)       468         at most 600
nets rerouted (layout script's count)  289         --
global-route overflow                  0           none
router violations                      0           none
=====================================  ==========  ===========

The figures of the ECO'd top's whole run (R18), with those of release
1.1's top (R16 and R18) beside them, are given in the table below.

==============================  ===============  ===============  ===========
Figure                          adu_top, 1.1     adu_top, 1.2     Limit
==============================  ===============  ===============  ===========
setup WNS at SS                 +22.1 ps         +21.5 ps         >= 0
hold WNS at FF                  +8.2 ps          +8.2 ps          >= 0
shift setup, SS_rcmax (R18)     +6,367.7 ps      +6,367.3 ps      >= 0
timed endpoints (R18)           34,284           34,284           --
wire length                     678,949 um       680,729 um       --
power on the workload (TT)      205.27 mW        205.27 mW        estimate
static IR drop, worst rail      1.078%           1.078%           2.0%
placed cells                    41,422           41,430           --
coverage, lines / branches      98.6 / 98.5%     98.9 / 98.8%     90%
==============================  ===============  ===============  ===========

The worst setup path of the ECO'd top is release 1.1's (``req_data[362]``
into port 2's capture registers), not a path of the ECO. The whole block of
release 1.2 holds 8 x 29,310 + 41,430 = 275,910 placed cells, taps and fill
aside.

Open items
----------

* The review findings U-3, U-5, U-6, U-9, U-12, U-13 and U-14 have no
  covering test; each is a rule for the system or a document item (design
  review).
* The ECO's make rules (``eco/eco.mk`` and the ECO's layout rules) rebuild
  by file dates, not by content as the layout stages do, so a touched input
  rebuilds the ECO even where its content did not change.
* The open items of release 1.1 below stand for release 1.2, except the
  top's shift-mode timing of the partitions, which is closed above.

Release 1.1
===========

Commit
------

Release 1.1 is the design at commit 09f2d4d. Its sign-off was run from a
clean checkout of that commit, with an empty ``build/``: ``make signoff``
(every layout step, the whole sign-off of both levels and the project's own
checks), ``signoff run --release`` at each level, and ``make views`` (run
record R16). The top's whole run of that ``make signoff`` was killed when
the machine ran out of memory, and was run again by hand in the same build,
with the own checks, which rebuilt nothing. The whole runs of both levels in the project's checkout, with
``--record``, gave the figures of ``runs/signoff.csv`` (commit ea783f1).
Commit 09f2d4d adds only a fix of the project's floorplan check, which
release 1.1's layout showed (below). The RTL is that of release 1.0.

Changes since release 1.0
-------------------------

The behaviour at the ports is that of release 1.0. In particular, a
transfer to an unmapped AHB-Lite address (0x0008 to 0x7FFF and 0xC000 to
0xFFFF) crosses to ``ctl_clk`` and completes with OKAY: a read returns 0
and a write is ignored. ADU_ID reads 0x4144_5501. Release 1.2 changes both.
The changes of release 1.1 lie in the layout, the flow and the checks:

* Global routing of the top ends with no overflow (release 1.0: 18 gcells
  one track over, 4 on M2 and 15 on M4). The top's rails keep their via
  stack to the M5 straps at one strap column in three, and the core grid's
  M6 straps, which outside the partitions feed only the top's own cells,
  stand 10.8 um apart instead of 5.4 um. At the last gcells over capacity
  M2, M4 and M6 had all been full, and the straps took an eighth of the
  band's M6 tracks (run record R15). The pending row of the overflow is
  removed.
* The flow has an ECO stage after detailed routing at both levels, which
  the final stage, the views and sign-off read. It finds its targets by
  query (setup and hold ends, slew, capacitance and fanout misses, and
  flat hold misses listed for the top), mends them with delay cells and
  sizing with every other cell locked, and routes the changed nets again.
  On the release layouts it has nothing to mend and passes the routed
  database on (run record R15).
* Flat timing counts the top's port budgets from the mean clock arrival at
  the top's own registers, as the integration notes state and the top's
  sign-off does, and also reports them against the mean over every
  register, not judged. It runs in shift mode as well, standing in for the
  top's sign-off, which times the partitions by their func models in
  shift mode; ``signoff/pending`` lists that under the project's key
  ``flat_adu_top_shift_partition_models``.
* The hand-off SDC of each mode stands alone, with every value resolved
  and the port delays against the chosen register's clock pin, and is read
  back to equal slack against its mode file before the views' manifest is
  written.
* A failing testbench run ends with exit status 1. The refill pick's
  surviving mutant is killed by a new case of ``+test=ordering``; the other
  six survivors of release 1.0's draws cannot change a port of ``adu_top``
  at window depth 1, and the bench document gives the reason for each.
* The floorplan check follows scan chains through clock inverters, which
  repair had put on the top's chain 0 in this layout.

Verdicts
--------

=========  =========================================  ============================
Level      ``make signoff`` (whole run)               ``--release``
=========  =========================================  ============================
adu_chan   SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
adu_top    SIGNOFF PASS, 29 passed                    SIGNOFF PASS, 29 passed
=========  =========================================  ============================

In the clean checkout the lock check is N/A, since no locked copy lies
beside it; ``signoff lock`` in the project's checkout passed. The project's
own checks in the same ``make signoff`` passed.

Figures
-------

The figures of run R16, with those of release 1.0 (run R13) beside them, are
given in the table below.

==============================  ===============  ===============  ===========
Figure                          adu_top, 1.0     adu_top, 1.1     Limit
==============================  ===============  ===============  ===========
setup WNS at SS                 +16.4 ps         +22.1 ps         >= 0
hold WNS at FF                  +4.6 ps          +8.2 ps          >= 0
global-route overflow           18 gcells        0                none
wire length                     697,909 um       678,949 um       --
power on the workload (TT)      205.44 mW        205.27 mW        estimate
static IR drop, worst rail      1.077%           1.078%           2.0%
placed cells                    42,321           41,422           --
flat setup / hold, SS / FF      +13.8 / +6.2 ps  +13.8 / +7.4 ps  >= 0
ctl_clk skew, flat, SS          52.5 ps          55.3 ps          120 ps
==============================  ===============  ===============  ===========

Flat timing of release 1.0 counted the port budgets from the mean over
every register of the block, that of release 1.1 from the top's own
registers; on release 1.1's layout the ports have +14.8 ps hold at FF
against the top's mean and +9.7 ps against the block's. The partition is
unchanged: its routed DEF is byte for byte that of release 1.0, with +37.1 ps setup, +5.2 ps hold, 23.48 mW and 0.249% IR
drop. The whole block holds 8 x 29,310 + 41,422 = 275,902 placed cells,
taps and fill aside.

Open items
----------

* The band is placed by connection, not along the data flow as the plan
  asks (run record R10).
* The sign-off DRC check reads a sample of windows: 36 of the partition's
  120 and 252 of the top's 1,260.
* Power and IR drop are estimates that rest on the macros' own Liberty and
  the specification's macro power, on one extraction rule set for every
  corner, and on the typical-only macro views.
* The top's sign-off times the partitions by their func models in shift
  mode; flat timing in shift mode stands in (pending row
  ``flat_adu_top_shift_partition_models``, reason starting 'tool:').
* The window depth is 1, so row-grouping lookahead and the pass limit act
  only at depth 2 (``make sim-w2``). The pass counter is 3 bits wide.
* The plan's workload shape is out of reach (run record R09).
* Six mutants of release 1.0's draws survive, as equivalent at the ports
  of ``adu_top``; the testbench document gives the reasons.
* The top's RTL equivalence check rests 111 of its 24,656 compare points
  (107 in release 1.0's run),
  bits 1 to 3 of the completion counter's element sums (``u_cpl.delta``),
  on its random runs. Synthesis builds each sixteen-input sum as one
  carry-save tree of full adders in place of the RTL's tree of two-input
  adders, and the check's fixed proof effort per point is too small for
  that rewrite, although every such point is proved with ten times the
  effort outside the check. The random runs found no difference, and the
  flow's equivalence run proves the routed netlist equal to the RTL at
  every output and partition pin. The register names are kept, so the
  flow is not the cause.

Release 1.0
===========

Commit
------

Release 1.0 is the design at commit cede27e. Its sign-off was run once from
a clean checkout of that commit, with an empty ``build/``: ``make signoff``
(every layout step, the whole sign-off of both levels and the project's own
checks), then ``signoff run --release`` at each level (run record R13).
The commits after cede27e change ``doc/``, ``runs/`` and ``README.md``,
and add the Makefile target ``run-images`` for the run records' pictures;
a grid change in between (commit bc0f6ae) was reverted (commit 39b1ac6),
so ``rtl/``, ``constraints/``, ``flow/``, ``scripts/``, ``tools/`` and
``signoff/`` are as at cede27e.

Verdicts
--------

=========  =========================================  ============================
Level      ``make signoff`` (whole run)               ``--release``
=========  =========================================  ============================
adu_chan   SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
adu_top    SIGNOFF PASS, 29 passed                    SIGNOFF PASS, 29 passed
=========  =========================================  ============================

Both levels are signed off. In the clean checkout the lock check is N/A,
since no locked copy lies beside it; ``signoff lock`` in the project's
checkout passed. The project's own checks in the same ``make signoff``
passed, with one flow target listed as open (below).

Content
-------

The release holds, at commit cede27e:

* the RTL of ``adu_top`` and ``adu_chan`` (``rtl/``), frozen at commit
  6c59440 with one later change, the macro clock gates of commit 7800260
  (reason: the IR reports of runs R07 and R08, review finding F-3);
* the testbench, its reference model and the macro watch (``tb/``), the
  protocol models (``model/``) and the bad inputs of the project's own
  checks (``tests/cases/``);
* the constraints of each level and mode (``constraints/``), the layout
  scripts and settings (``flow/``), and the project's scripts
  (``scripts/``, ``tools/``);
* the sign-off configurations, the locked limits and the pending list
  (``signoff/``);
* the specification, interface specification, review table and
  integration notes (``doc/``), and the run records (``runs/``).

The hand-off views are built from these files by ``make views``: for each
level the merged GDS, the LEF abstract, timing models in func and shift
mode at the slow, typical and fast corners, the routed netlist with scan,
SPEF under each corner's name and the SDC of each mode, with a manifest
that names the run and the commit. The integration notes describe them.

Figures
-------

From run record R13:

==============================  ===============  ===============  ===========
Figure                          adu_chan         adu_top          Limit
==============================  ===============  ===============  ===========
setup WNS at SS                 +37.1 ps         +16.4 ps         >= 0
hold WNS at FF                  +5.2 ps          +4.6 ps          >= 0
power on the workload (TT)      23.48 mW         205.44 mW        estimate
static IR drop, worst rail      0.249%           1.077%           0.5% / 2.0%
die area                        10,947 um2       119,922 um2      11,000 /
                                                                  120,000 um2
commands per 1,000 cycles       1000             1000             >= 990
SLVT share, routed              0.24%            0.04%            28%
cells outside approved list     0                0                0
placed cells                    29,310           42,321           --
==============================  ===============  ===============  ===========

Flat timing of the whole block gives +13.8 ps setup at SS and +6.2 ps hold
at FF, and the ``ctl_clk`` skew across the hierarchy is 52.5 ps at SS and
33.5 ps at FF, against 120 ps. The whole block holds 8 x 29,310 + 42,321 = 276,801 placed cells, taps and
fill aside, and 40 macros.

Open items
----------

* Global routing of the top ends with 18 gcells one track over (19 tracks:
  4 on M2, 15 on M4), where none is asked for before detailed routing. The
  cause is the M4 pads of the via stacks under the top's M5 straps, which
  take tracks in every strap column; twelve trials moved the figure
  between 0 and 20 tracks, and the one that reached 0 left detailed
  routing with 121,401 violations (run records R10 and R12). Two later
  trials kept a rail's via stack at one strap column in two or three and
  left 3 and 6 gcells; the second passed the top's whole sign-off but for
  its recorded figures, and missed the project's flat hold check at FF by
  2.5 ps on three ``req_data`` inputs, so it is not in this release (run
  record R14). Detailed routing ends with no violation, and DRC passes.
  ``signoff/pending`` lists it under the project's own key
  ``flow_adu_top_gr_overflow``.
* The band is placed by connection, not along the data flow as the plan
  asks: register groups raised the most crowded cut from 956 nets to
  between 1,236 and 2,535 (run record R10).
* The sign-off DRC check reads a sample of windows: 36 of the partition's
  120 and 252 of the top's 1,260. Two other draws at the partition and two
  at the top passed as well (run records R12 and R14).
* Power and IR drop are estimates: they rest on the macros' own Liberty and
  the specification's macro power, on one extraction rule set for every
  corner, and on the typical-only macro views. The top's shift mode times
  the partitions by their func models.
* The window depth is 1, so row-grouping lookahead and the pass limit never
  act in the delivered design; they are exercised at depth 2 by
  ``make sim-w2`` and by the issue-pipeline model. The pass counter is
  3 bits wide, so a pass limit of 8 or more would be cut short; the
  specified limit is 4.
* The plan's workload shape (four links backlogged at once) is out of
  reach, since a port holds at most 16 outstanding requests; the workload
  fills one link from all four ports (run record R09).
* The top's clock-tree and parasitics figures in the integration notes come
  from a run of sign-off's ``clocks`` and ``parasitics`` checks alone on
  this release's layout (run record R14), not from the release run.
