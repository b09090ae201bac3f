.. ----------------------------------------------------------------------
.. r14_rail_stacks.rst   Rail via stacks of the top's grid (not kept)
.. ----------------------------------------------------------------------

==================================================================
R14 Rail via stacks of the top's grid (not kept)
==================================================================

Commit bc0f6ae (the top's grid), reverted by commit 39b1ac6. This record
holds a change to the top's rail via stacks against the global-route
overflow, its two trials, and the sign-off of the kept trial from a clean
checkout. The change passed the top's whole sign-off but for its recorded
figures, and the project's flat timing then missed hold at FF, so it was
reverted, and release 1.0 stays the design of run R13.

Report lines
============

The flow-results check (``make check-flow``) on the layout of runs R12 and
R13 lists the open target::

  pending  flow_adu_top_gr_overflow               18.0

and the global router's congestion report put 12 of the 18 gcells in one
column, x = 540.36 to 540.93 um, across the band::

  violation type: Horizontal congestion
        comment: capacity:27 usage:28 congestion:2
        bbox = (540.3600, 128.8200) - (540.9300, 129.3900) on Layer -

Diagnosis
=========

Run record R12 traced the overflow to the columns of the top's M5 straps,
which move with the straps (trial e11). In the top's DEF each strap column
crosses every rail of the band with a via stack from M2 to M5
(``VIA23_1_3_36_36``, ``VIA34_1_2_58_52``, ``VIA45_1_2_58_58``), whose M4
pad, 104 x 24 nm, lies on the rail. The rails are 0.27 um apart, so each
gcell of 0.57 um in a strap column holds about two such pads across its M4
tracks (48 nm pitch), on top of the 10% that global routing keeps back.
The band's own cells draw about 17.5 mW of the block's 205.4 mW (run
record R11), so their rails need far fewer feeds than a stack at every
strap on every rail.

Change
======

In commit bc0f6ae ``build_top_grid`` called a new procedure,
``thin_rail_stacks``, after pdngen. Each rail kept its stack at one strap
column in three, shifted by one column from one rail of a net to the next,
and the other stacks were removed with their M3 and M4 patches, so that
each rail of the band was fed every 16.2 um. A rail segment that crossed
too few columns to keep one kept all its stacks; which segments did so was
not listed. A first version without that rule failed the floorplan's supply
connectivity check (PSM-0069) on the short rails at the die's west end, and
a second left the removed stacks' M3 patches unconnected; both stopped at
the floorplan stage and are not counted as trials.

Trials
======

Both trials ran from the floorplan in a scratch build at 8 threads, with
the partition's layout unchanged (its DEF is byte for byte that of R12):

=====  ======================  ==============  ==========  =============
Trial  Stacks kept / removed   Overflow        Router      Setup / hold
                                               violations  (flow, ps)
=====  ======================  ==============  ==========  =============
R12    19,526 / 0              18 gcells       0           +18.0 / +6.2
                               (M2 4, M4 15)
e16    10,976 / 8,550          3 gcells        0           -15.9 / +8.1
       (one column in two)     (M2 2, M4 1)
e17    9,153 / 10,373          6 gcells        0           +43.6 / +9.1
       (one column in three)   (M2 4, M4 2)
=====  ======================  ==============  ==========  =============

In e16 the worst paths were ``cmd_data`` outputs of ``u_chan5``, each
through four hold buffers that the clock-tree stage had placed. After
extraction the top's tree put the partition's clock pin 207 ps ahead of
the reference registers of the port budget, against 250 ps in the global
route's estimate, so the paths lost 40 ps between global and detailed
routing while their hold slack grew to 123 ps. An ECO that removes one
hold buffer from each such path would have mended it; e17, whose draw met
timing, was taken on instead.

In e17 the M4 overflow fell from 15 tracks to 2; four of the six gcells
left still lie in strap columns (x = 421.8, 529.5 and 540.4 um), and two
lie at x = 607.1 um, between columns. The scratch
build's sign-off checks ``slack``, ``electrical``, ``grid``, ``routing``,
``lvs`` and ``ir`` (``--only``) passed with setup +44.5 ps and hold +4.6 ps.

Sign-off of e17
===============

Commit bc0f6ae holds e17's grid. It was cloned into a new folder whose
``build/`` was an empty link to a new cache folder, and ``make signoff
THREADS=8`` ran there (``signoff/make_signoff_r14_e17.txt``). The routed
partition is byte for byte that of R12, and its whole run gave SIGNOFF PASS
with 28 checks passed. The top's whole run passed 28 checks and failed one:

* ``record``: setup slack 44.5 ps and wire length 682,975 um lie outside
  2% of the recorded 16.4 ps and 697,909 um (``runs/signoff.csv``). Both
  moved for the better, and the figures would have been recorded again
  with ``--record``.

Its other figures: hold +4.6 ps at FF, power 205.31 mW, IR drop 1.025%
(VDD) and 1.077% (VSS) at ``u_chan3`` as in R12, DRC on 252 windows
passed, 42,611 placed cells. The project's own checks then failed one:
flat timing of the whole block at FF gave hold -2.5 ps (R12: +6.2 ps) on
three inputs into port 1's capture registers::

  req_data[212] -> gen_port[1].u_port.capture_data[84]   -2.5 ps
  req_data[191] -> gen_port[1].u_port.capture_data[63]   -2.1 ps
  req_data[167] -> gen_port[1].u_port.capture_data[39]   -2.0 ps

Each path is an input buffer and two gates, about 64 ps. Flat timing counts
the port budget from the mean clock arrival over all 74,526 registers of the
block, 243.8 ps at FF, most of them inside the partitions; the top's own
sign-off, which sees the partitions through their timing models, counts it
from the mean over the top's registers, 284.1 ps, which puts these paths
about 40 ps further from a miss (an estimate from the two means; sign-off's
reports of these paths were not read). The capture registers are clocked at 296.4 ps, 12 ps after
the top's mean, in this draw of the tree. The flat check is the project's
own check of the whole block and stays as it is.

Decision
========

The change removes most of the M4 overflow (15 tracks to 2) but leaves 6
gcells over, so it does not close the target, and its layout misses the
flat hold check by 2.5 ps. Mending that needs a hold buffer on each of the
three inputs by ECO on the routed top, a stage that the flow does not have
yet, or another draw of the whole top. Commit 39b1ac6 reverts the grid
change, so the layouts are again byte for byte those of R12 and R13, and
release 1.0 stays commit cede27e (run record R13). The pending row stays at
18 gcells. The change is the first candidate for the next closure round,
together with an ECO stage for the last hold paths.

Clock and parasitics figures of the release layout
==================================================

After the revert, the layouts were built again in the project's checkout
(routed DEFs byte for byte those of R12 and R13), and sign-off's
``clocks`` and ``parasitics`` checks of the top ran alone on them
(``--only clocks,parasitics``), for the integration notes, whose tables
still held run R07's figures. Both passed. The mean clock arrival at the
top's own registers:

==========  ========  ========  ========  ==========
Clock       SS        TT        FF        Skew, SS
==========  ========  ========  ========  ==========
ctl_clk     465.8 ps  345.9 ps  277.7 ps  17.7 ps
fab_clk     104.4 ps  78.1 ps   63.5 ps   --
==========  ========  ========  ========  ==========

The clock-pin slew at TT is 30.3 ps, and sign-off's wire capacitance
138.5 pF at every corner, against 148.7 pF summed over the nets of the
delivered ``final.spef``.

On the same layout, the top's DRC check alone with a third draw of its
windows (``--only drc --seed 3``, 252 of 1,260 windows) passed, after the
draws of the whole runs and of ``--seed 2`` (run record R12). A clean-clone
run of ``.ci/run`` with an empty HOME on commit ee49abc, which holds this
record, ended ``ci: 31 passed, 0 failed`` in 21 minutes.

Not run
=======

* ``signoff run --release`` was not run on bc0f6ae. A whole run of the
  top with ``--record`` was started in the project's checkout and stopped
  once flat timing had failed, so ``runs/signoff.csv`` is unchanged.
* No scan shift simulation ran on e17's netlist: ``make own-checks`` stops
  before it once flat timing fails.
* e16's layout was judged by the flow alone.
