.. ----------------------------------------------------------------------
.. r21_release_1_3.rst   Release 1.3: release run from a clean checkout
.. ----------------------------------------------------------------------

==================================================
R21 Release 1.3
==================================================

Release 1.3 is the base of both levels with spare cells (run R19) and the
top's change in metal alone on that base (run R20). This run is the
release run from a clean checkout of the release commit d532cd5, with an
empty ``build/``, one step at a time, each at 8 threads. The recorded
figures did not move since the whole runs of run R20, so the release
commit's ``runs/signoff.csv`` is the one that those runs wrote with
``--record`` (commit db4838a).

First attempt
=============

``make signoff THREADS=8`` in a clean clone of db4838a rebuilt the
partition, the base top and the ECO'd top with routed DEFs byte for byte
those of the project's checkout (md5 ``2c18b2b2``, ``ca3cb09b`` and
``a5f17fbd``) and gave SIGNOFF PASS for the partition and the base top,
but failed the ECO'd top (``signoff/make_signoff_r21_db4838a.txt``)::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/eco/synth/adu_top/synth.v
  FAIL  record       14 of 15 items passed, 0 s
          fail measured: 1 recorded figures were not measured: synth_cells
  SIGNOFF FAIL adu_top_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: lock, antenna, rebuilt, faults

The ECO'd top's configuration names the patched RTL's own synthesis as
its synthesized netlist, which its layout does not need. In the project's
checkout it had been built by the ECO's equivalence rule before the
sign-off ran; ``make signoff`` builds the own checks only after the
sign-off runs, so a clean build reached the sign-off without it. Its
frozen check (16 of 16) and goals (7 of 7) passed in that run. The
``signoff`` target now builds ``eco-synth`` first (commit d532cd5), which
is the release commit. The run was stopped during the own checks.

Clean checkout
==============

A clean clone of d532cd5, with an empty ``build/``, ran the steps in the
table below in this order, one at a time.

====================================================  ==========  =====================================
Step                                                  Time        Result
====================================================  ==========  =====================================
``make signoff THREADS=8``                            5,390 s     exit 0
``signoff run signoff/adu_chan.toml --release``       686 s       SIGNOFF PASS adu_chan, 28 passed
``signoff run signoff/adu_top.toml --release``        1,933 s     SIGNOFF PASS adu_top, 29 passed
``signoff run signoff/adu_top_eco.toml --release``    1,952 s     SIGNOFF PASS adu_top_eco, 30 passed
``make views VIEWS_RUN=R21``                          65 s        exit 0
====================================================  ==========  =====================================

``make signoff`` rebuilt every layout from the committed files, byte for
byte those of the project's checkout and of runs R19 and R20 (routed DEFs
of the partition ``2c18b2b2``, the base top ``ca3cb09b`` and the ECO'd top
``a5f17fbd``), and gave (``signoff/make_signoff_r21.txt``)::

  SIGNOFF PASS adu_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS adu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed at each level against ``runs/signoff.csv`` (15,
16 and 16 items). The project's own checks passed in the same run:
``own-checks`` on the base (flow results, cell reports with 0 cells
outside the approved list, floorplan and scan check, the spare check at
both levels, flat timing in both modes, the four-state reset check, the
standalone SDC read back with 0.0000 ps difference, and the scan shift of
every chain) and ``eco-own-checks`` on the ECO'd top (the ECO'd netlist
equivalent to the patched RTL with exit 0, flow results, cell report,
floorplan and scan check, the spare check with the spares used and left,
flat timing in both modes and the scan shift of all 405 chains).

The ``--release`` runs (``signoff/adu_chan_r21_release.txt``,
``signoff/adu_top_r21_release.txt``, ``signoff/adu_top_eco_r21_release.txt``)
gave::

  SIGNOFF PASS adu_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS adu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO'd top's frozen check (16 of 16 items) and goals (7 of 7) passed
there too, and the record check passed at each level.

In the clean clone the lock check is N/A, since no locked copy lies
beside it.

``make views`` wrote the views of the partition, the base top and the
ECO'd top (``build/views/adu_chan``, ``build/views/adu_top``,
``build/eco/views/adu_top``), each manifest naming R21 and d532cd5. The
ECO'd top's standalone SDC of each mode was read back with 0.0000 ps
difference over 74,628 and 75,564 slacks; those of the base levels had
been read back in the same way by ``make signoff``'s own checks (74,620 to
79,808 slacks, 0.0000 ps).

The change in metal alone
=========================

The ECO'd top of this run is that of run R20, byte for byte. Its figures,
from the ``--release`` run's frozen, goals and slack checks, the
connection session's report and ``make eco-own-checks``, are given in the
tables below.

===================================  ==============================================
Figure                               ECO'd top
===================================  ==============================================
spares used                          52 (23 band, 29 register interface)
cells added / removed                0 / 0
cells resized / moved                0 / 0
spare inputs lifted from ties        119
register data pins moved             6
nets rerouted                        117 (bound 117), on M2 to M5
layers changed                       none of V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
frozen check                         16 of 16 items pass (ports, pins, pin order, outline, clock tree, base layers, V5 to M9 and Pad)
goals                                7 of 7 pass
===================================  ==============================================

The spares used are given by kind in the table below, from the spare
check's used column on the ECO'd top, which agrees with the connection
session's list (``connect.used``). The flop is a ``fab_clk`` spare flop of
the register-interface cluster and holds UNMAPPED. Run R20 first gave a
table of an earlier mapping (band 22, register interface 30), now
corrected there. The register-interface cluster keeps 1 to 4 of each gate
kind, 8 buffers and 3 flops; the band keeps 27 to 60 of each kind.

=========  ====  ====  =====  =====  =====  =====  =====  =====  ====  ====
Region     INV   BUF   NAND2  NOR2   NAND3  NOR3   AOI22  OAI22  XOR2  flop
=========  ====  ====  =====  =====  =====  =====  =====  =====  ====  ====
band       2     0     5      6      3      2      1      3      1     0
regif      4     0     6      6      3      3      2      3      1     1
=========  ====  ====  =====  =====  =====  =====  =====  =====  ====  ====

Timing of the base top and the ECO'd top in this run is given in the table
below.

=====================================  ==============  ==============
Figure                                 Base top        ECO'd top
=====================================  ==============  ==============
setup at SS, sign-off                  +11.0 ps        +11.0 ps
hold at FF, sign-off                   +7.4 ps         +7.4 ps
shift setup at SS_rcmax, sign-off      +6,433.2 ps     +6,433.2 ps
flat setup / hold, func                +5.5 / +7.6     +5.5 / +7.6
flat setup, shift, SS                  +6,366.3 ps     +6,366.1 ps
ctl_clk skew, flat, slow / fast        54.2 / 49.2 ps  54.2 / 49.2 ps
power on the workload                  205.69 mW       205.69 mW
wire length                            680,180 um      681,609 um
timed endpoints                        34,352          34,354
=====================================  ==============  ==============

The worst slacks at SS and FF are those of the base, since no changed net
lies on a worst path there; at TT the worst setup slack moved from +145.4
to +145.3 ps.

Checks added for this release
=============================

Three items that run R20 listed as open were answered before the release
commit; the first two run in CI:

* ``make eco-set-wins`` proves a copy of the patched slave in which the
  clear of UNMAPPED is tested ahead of the set equivalent to the patched
  slave from reset (exit 0), so the set and the clear never meet and the
  set-wins rule cannot change an output; ``make eco-set-wins-fail-case``
  gives exit 1 on a copy in which a write of 0 clears too.
* ``make eco-cones-selftest`` has a case (``tests/cases/eco_cut``) for the
  cut search's port rule and buffered-register rule. The cone script from
  before each rule fails the case's diff, reading the bare port and the
  register's own pin.
* Partition mutant #28 (``chan_bankq.sv:206``), a survivor in run R19,
  was proved equivalent by the sign-off command's own proof in the
  partition's whole runs of run R20 and of this run; in R19 that proof had
  not ended within its minute. No test can catch it.

CI (``.ci/run`` from a clean clone with an empty HOME) ran 50 steps with
no failure on commit d532cd5, at 6 threads beside the release run's
``make signoff``, in about 35 minutes.

Not run or not checked
======================

* In the clean clone the lock check is N/A; ``signoff lock`` in the
  project's checkout gave LOCK PASS.
* DRC reads a sample of windows in each run (36 of the partition's 120,
  252 of the top's 1,260).
* The partition spare trial (run R20) is not part of the release and was
  not run again.
* The RTL check rests 106 compare points of the base top and 104 of the
  ECO'd top (``u_cpl.delta``) on random cycles, for the reason given in the
  release notes under release 1.1.
* CI was run at 6 threads beside ``make signoff``, not at its usual 8.
