.. ----------------------------------------------------------------------
.. r15_overflow_eco.rst   Top global route without overflow, ECO stage
.. ----------------------------------------------------------------------

==================================================================
R15 Top global route without overflow, and the ECO stage
==================================================================

Commits 5cd2ebb, c2c5eca and e86195a (the ECO stage), 2c92076 (the top's
grid) and 9359fa1 (flat timing's port reference and shift mode). All runs
were made at 8 threads. The partition's layout is unchanged: its routed
DEF is byte for byte that of runs R12 and R13.

Report lines
============

Trial e17 of run record R14 (one rail via stack in three strap columns)
left six gcells over capacity, all horizontal and all in the band's south
third::

  violation type: Horizontal congestion
        comment: capacity:22 usage:22 congestion:1
        bbox = (540.3600, 122.5500) - (540.9300, 123.1200) on Layer -
  ...
        comment: capacity:25 usage:25 congestion:1
        bbox = (607.0500, 129.9600) - (607.6200, 130.5300) on Layer -

Diagnosis
=========

The congestion report counts the three horizontal layers together. The
routed wires of e17, counted from its DEF in each gcell of the column at
x = 540.4 um across the band, show why: M2, M4 and M6 are all near full
over the whole band, not only at the marked gcells.

=====================  =====  =====  =====
Gcell row, y (um)      M2     M4     M6
=====================  =====  =====  =====
122.55 to 123.12       15     15     9
124.83 to 125.40       22     12     3
126.54 to 127.11       15     14     10
135.66 to 136.23       17     12     2
143.07 to 143.64       11     13     9
=====================  =====  =====  =====

A gcell of 0.57 um holds about 9 M6 tracks, so M6 is full wherever no
strap lies. The rows with 2 or 3 M6 wires are the rows of the core grid's
M6 straps, a pair 0.672 um wide every 5.4 um, which took an eighth of the
band's M6 tracks. Outside the partitions these straps feed only the top's
own cells, about 17.5 mW of the block's 205 mW (run record R11). The
partitions are fed by their own M6 straps, 2.7 um apart, which are not
changed.

Change
======

Commit 2c92076 takes up the grid of e17 again (one rail via stack in
three strap columns) and sets the core grid's M6 pitch to 10.8 um, the
pitch of its M7 straps, so that every M7 strap still meets M6 at each
crossing. The band then has two M6 strap pairs across its 22.4 um instead
of four.

Trials
======

=====  ===========================  ==============  ==========  ===============
Trial  Grid                         Overflow        Router      Setup / hold
                                                    violations  (flow, ps)
=====  ===========================  ==============  ==========  ===============
R12    every stack, M6 5.4 um       18 gcells       0           +18.0 / +6.2
                                    (M2 4, M4 15)
e17    one stack in three,          6 gcells        0           +43.6 / +9.1
       M6 5.4 um                    (M2 4, M4 2)
e18    one stack in three,          0               0           +33.1 / +8.3
       M6 10.8 um                   (M2 0, M4 0)
=====  ===========================  ==============  ==========  ===============

The first global route of e18 ended with no overflow, and so did the
incremental route after repair. The global route's layer usage: M2
27.5%, M4 37.7%, M6 13.4%. Built again from a clean folder of the
project's checkout at 8 threads, the top's routed DEF is byte for byte
that of e18 (md5 ``b13c5a3b``). The pending row of the overflow is
removed, and the flow-results check reads::

  ok       flow_adu_top_gr_overflow                  0.0

Sign-off's ``slack``, ``electrical``, ``grid``, ``routing``, ``lvs`` and
``ir`` checks alone on e18 (``--only``, ``-j 8``) all passed::

  figures: wire_length_um=6.7895e+05 period_ns=0.8695 setup_slack_ns=0.022116 hold_slack_ns=0.008225

The IR drop is 1.049% on VDD (at a ctl_clk tree buffer in the band) and
0.957% on VSS, against 1.025% and 1.077% in run R12.

ECO stage
=========

The ECO stage runs after detailed routing at both levels and hands its
database to the final stage. On the layouts of this run it found no
target at either level and passed the routed database on::

  eco before: setup 0, hold 0, slew 0, capacitance 0, fanout 0, flat 0
  eco before: setup 33.1 ps, hold 8.3 ps
  eco: nothing to mend, the routed database is passed on unchanged

Two scratch runs on e18's routed top, each from a copy of it, with
targets raised by ``ECO_SETTINGS`` to give the stage work:

===================  ========  ========  =======  =====  ========  ==========  ==============
Targets              Ends      Added     Resized  Moved  Rerouted  Router      Slack after
                     before                                        violations
===================  ========  ========  =======  =====  ========  ==========  ==============
hold 15 ps           94 hold   94        0        0      188       0           hold +15.0 ps
setup 36 ps          2 setup   0         20       9      48        0           setup +38.1 ps
===================  ========  ========  =======  =====  ========  ==========  ==============

In the hold run every end got one delay cell (``HB1xp67_ASAP7_75t_R``)
and one end was left at exactly 15.0 ps, the target. In the setup run the
nine cells that moved were all among the twenty resized ones, and the
stage checks that no other cell has moved. These runs check the stage and
were not kept.

Flat timing
===========

``make flat-timing flat-timing-shift`` on the layout of 2c92076. The port
budgets count from the top register nearest the mean clock arrival at the
top's own registers; the lines against the mean over all 74,526 registers
are shown and not judged.

=====================================  ==================  ==================
Figure (ps)                            SS                  FF
=====================================  ==================  ==================
func setup / hold                      +13.8 / +24.7       +200.7 / +7.4
func ports against the top's mean      +21.4 / +45.7       +200.7 / +14.8
func ports against the block's mean    +39.5 / +23.4       +202.8 / +9.7
shift setup / hold                     +6,320.6 / +24.7    +6,955.0 / +7.4
ctl_clk mean arrival, top / block      443.7 / 423.5       261.6 / 256.5
ctl_clk skew, all registers            55.3                38.0
=====================================  ==================  ==================

Not run
=======

* No whole sign-off ran on e18 in this record; release 1.1 (run record
  R16) holds the whole runs.
* Only one trial was needed, so no further global-route attempts were made.
