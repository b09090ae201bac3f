.. ----------------------------------------------------------------------
.. r16_release_1_1.rst   Release 1.1 sign-off from a clean checkout
.. ----------------------------------------------------------------------

==================================================
R16 Release 1.1 sign-off from a clean checkout
==================================================

Release 1.1 is commit 09f2d4d. Its figures were recorded by whole runs of
both levels in the project's checkout with ``--record`` on the same
layouts (commit ea783f1, which holds ``runs/signoff.csv``). Commit 09f2d4d
adds only the floorplan check's fix for scan chains through clock
inverters, which the routed top of this release showed; no layout input
changed.

The commit was cloned into a new folder whose ``build/`` was an empty link
to a new cache folder. The runs, in order:

1. ``make signoff THREADS=8``: synthesis, layout, GDS and timing models of
   both levels, the whole sign-off of each level and the project's own
   checks (``signoff/make_signoff_r16.txt``).
2. ``signoff run signoff/adu_chan.toml --release -j 8``, then
   ``signoff run signoff/adu_top.toml --release -j 8``
   (``signoff/adu_chan_r16_release.txt``, ``signoff/adu_top_r16_release.txt``).
3. ``make views VIEWS_RUN=R16 THREADS=4``: the hand-off views of both
   levels, with their standalone SDC files read back, and manifests that
   name this run and commit 09f2d4d.

The first ``make signoff`` built every layout and view, gave SIGNOFF PASS
for the partition's whole run and passed every own check, but its top run
was killed by the machine's out-of-memory killer 444 s in, while two other
sign-off runs and a CI run shared the machine (``make signoff`` exit 2).
The top's whole run and the own checks were then run again by hand in the
same clone and build, with no other sign-off run beside them
(``signoff run signoff/adu_top.toml -j 8``, ``make -k own-checks``), which
rebuilt nothing. The partition's release run shared the machine with the
whole run of the ECO'd top of run R17, and the top's release run ran with
no other sign-off run beside it.

Verdicts
========

=========  =========================================  ============================
Level      Whole run                                  ``--release``
=========  =========================================  ============================
adu_chan   SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
adu_top    SIGNOFF PASS, 29 passed                    SIGNOFF PASS, 29 passed
=========  =========================================  ============================

In the clean checkout the lock check is N/A at both levels, because no
locked copy lies beside it. In the project's own checkout ``signoff lock``
passed (``LOCK PASS``, 0 of 2 locked files missing or changed). The record check
compared every recorded figure with ``runs/signoff.csv`` of commit ea783f1
and passed at both levels (16 figures at the top, 15 at the partition).

The project's own checks passed: cell reports (0 outside the approved
list; SLVT 0.24% and 0.05% routed), flow results (setup, hold, router
violations and global-route overflow of both levels), floorplan and scan
check of both routed levels, flat timing in both modes, the X check, the
standalone SDC round trips (largest difference 0.0000 ps in all four
files) and the scan shift of all chains.

The routed DEFs of this build are byte for byte those of the project's
checkout and of run R15: partition md5 ``b1fabe93``, top md5 ``b13c5a3b``.
``make views VIEWS_RUN=R16`` ended with exit 0 and manifests that name run
R16, commit 09f2d4d and a clean tree; the standalone SDC files had been
written and read back by the own checks of the first ``make signoff``.

Figures
=======

The figures of the whole runs, equal to those recorded from the project's
checkout:

==============================  ===============  ===============  ===========
Figure                          adu_chan         adu_top          Limit
==============================  ===============  ===============  ===========
setup WNS at SS                 +37.1 ps         +22.1 ps         >= 0
hold WNS at FF                  +5.2 ps          +8.2 ps          >= 0
power on the workload (TT)      23.48 mW         205.27 mW        estimate
static IR drop, worst rail      0.249%           1.078%           0.5% / 2.0%
die area                        10,947 um2       119,922 um2      11,000 /
                                                                  120,000 um2
placed cells                    29,310           41,422           --
wire length                     159,435 um       678,949 um       --
coverage, lines / branches      99.5 / 99.4%     98.6 / 98.5%     90%
mutants, all / control          100 / 90%        100 / 80%        85 / 70%
clock-pin slew at TT            33.6 ps          27.7 ps          60 ps
==============================  ===============  ===============  ===========

The top's ``ctl_clk`` tree has a mean arrival of 452.4 ps at SS, 336.1 ps
at TT and 270.0 ps at FF with 15.6 ps of skew at SS, and ``fab_clk``
106.4, 80.8 and 66.5 ps. The top's RTL check rests 111 of its 24,656
compare points, all in ``u_cpl.delta``, on its random runs (release notes).

Not run
=======

* No further draw of the DRC windows was made on this layout; the whole
  runs and the release runs read their default sample (36 of the
  partition's 120 windows, 252 of the top's 1,260).
* Flat timing at TT was not run.
