.. ----------------------------------------------------------------------
.. r13_release.rst   Release 1.0 sign-off from a clean checkout
.. ----------------------------------------------------------------------

==================================================
R13 Release 1.0 sign-off from a clean checkout
==================================================

Commit cede27e, cloned into a new folder whose ``build/`` was an empty
link to a new cache folder. The runs, in order:

1. ``make signoff THREADS=8``: synthesis, layout and GDS of both levels,
   their timing models, the whole sign-off of each level and the project's
   own checks (``signoff/make_signoff_r13.txt``). It ended with exit 0.
2. ``make views VIEWS_RUN=R13 THREADS=4``: the hand-off views of both
   levels, with manifests that name this run and commit cede27e.
3. ``signoff run signoff/adu_chan.toml --release -j 8``, then
   ``signoff run signoff/adu_top.toml --release -j 8``
   (``signoff/adu_chan_r13_release.txt``, ``signoff/adu_top_r13_release.txt``).

An earlier attempt on commit 5f48d4c stopped at the top's sign-off: its
``make signoff`` built no timing models, and the top's run found no
``adu_chan_typical.lib``. Commit cede27e makes ``signoff`` depend on
``abstracts``.

Verdicts
========

=========  =========================================  ============================
Level      ``make signoff`` (whole run)               ``--release``
=========  =========================================  ============================
adu_chan   SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
adu_top    SIGNOFF PASS, 29 passed                    SIGNOFF PASS, 29 passed
=========  =========================================  ============================

In the clean checkout the lock check is N/A at both levels, because there
is no locked copy beside it to compare with. ``signoff lock`` in the
project's own checkout passed (``LOCK PASS``, 0 of 2 locked files missing
or changed), and so did the lock check of the whole runs R12.

The routed DEFs of both levels from this build are byte for byte those of
run R12. The GDS files streamed from them have other checksums than R12's;
their shapes were not compared.

Figures
=======

Sign-off figures, the same in the whole runs and the release runs but for
the one noted below the table:

==============================  ===============  ===============  ===========
Figure                          adu_chan         adu_top          Limit
==============================  ===============  ===============  ===========
setup WNS at SS                 +37.1 ps         +16.4 ps         >= 0
hold WNS at FF                  +5.2 ps          +4.6 ps          >= 0
power on the workload (TT)      23.48 mW         205.44 mW        estimate
static IR drop, worst rail      0.249%           1.077%           0.5% / 2.0%
die area                        10,947 um2       119,922 um2      11,000 /
                                                                  120,000 um2
cmd_per_kcycle                  1000             1000             >= 990
cells at synthesis              25,282           27,850           --
timed endpoints                 34,990           33,900           --
DRC windows read                36 of 120        252 of 1,260     --
mutants, all / control          96.7% / 90%      100% / 75%       85% / 70%
==============================  ===============  ===============  ===========

The partition's release run drew other control mutants than its whole
run and caught 19 of 20 (95%), against 18 of 20 (90%).

The project's own checks in the same ``make signoff``:

* flow results: setup +31.6 / +18.0 ps and hold +7.4 / +6.2 ps in the
  flow, 0 router violations at both levels, global-route overflow 0 in the
  partition and 18 gcells in the top (pending row
  ``flow_adu_top_gr_overflow``);
* cell reports: 0 cells outside the approved list in every netlist and
  database; SLVT 6.17% and 2.46% of the synthesized partition and top,
  0.24% and 0.04% of the routed ones;
* floorplan checks of both levels: passed;
* flat timing: +13.8 ps setup at SS and +6.2 ps hold at FF; ``ctl_clk``
  skew across the hierarchy 52.5 ps at SS and 33.5 ps at FF;
* the four-state reset check (BENCH PASS) and the scan shift through all
  48 partition chains and 405 top chains.
