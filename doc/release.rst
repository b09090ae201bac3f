.. ----------------------------------------------------------------------
.. release.rst   Release 1.0 of Selayar-ADU
.. ----------------------------------------------------------------------

=========================
Selayar-ADU release 1.0
=========================

Commit
======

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
========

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
=======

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
=======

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
==========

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
