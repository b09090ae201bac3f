.. ----------------------------------------------------------------------
.. r18_release_1_2.rst   Release 1.2: shift views at the top, release run
.. ----------------------------------------------------------------------

==================================================
R18 Release 1.2
==================================================

Release 1.2 is release 1.1's partition and top, and the top with the
functional ECO of run R17 (ERROR for unmapped AHB-Lite addresses, ADU_ID
0x4144_5502). This run adds one change to the top's sign-off configuration,
records the top and the ECO'd top under it, and gives the release run from
a clean checkout of the release commit 4c002f5. All runs are at 8
threads.

The top's sign-off in shift mode
================================

Up to release 1.1 the top's sign-off read one partition timing view a
corner for both modes, so in shift mode it timed the partitions by their
func views, which have no arc into ``scan_in``; a pending row with a reason
starting 'tool:' (``flat_adu_top_shift_partition_models``) said so, and flat
timing in shift mode stood in. The sign-off command's [[macro]] lib is
chosen by role or corner name. The top's configuration
(``signoff/adu_top.common.toml``, commit dc424ab) now runs the func mode at
SS, TT and FF and the shift mode at two corners of its own, SS_rcmax and
FF_rcmin, which are the SS and FF libraries with max and min RC, as at SS
and FF; the partition's lib gives the func views at the first three and
the shift views at the other two. The pending row is removed.

A timing-only run of a copy of that configuration on release 1.1's top
(``signoff/adu_top_r18_shift_trial.txt``) shows each session reading the
view of its mode and corner, and the shift mode's setup paths ending at the
partitions' ``scan_in`` pins, which the func views do not time:

===========  ===================  ==============  ======================================
Corner       Setup, shift         Hold, shift     Worst setup path
===========  ===================  ==============  ======================================
SS_rcmax     +6,367.7 ps          +24.9 ps        ``scan_in[39]`` to ``u_chan7/scan_in[39]``
FF_rcmin     +6,975.8 ps          +8.2 ps         ``scan_in[25]`` to ``u_chan7/scan_in[25]``
===========  ===================  ==============  ======================================

The worst shift-mode hold paths are those of the func mode, inside the top.
Flat timing in shift mode (run R15: +6,320.6 ps setup at SS to a bank queue
flop of ``u_chan7``, +7.4 ps hold at FF) stays an own check, since it also
times the paths inside the partitions together with those across their
edges.

Whole runs in the project's checkout
====================================

``signoff run signoff/adu_top.toml -j 8 --record`` on commit dc424ab
(``signoff/adu_top_r18.txt``)::

  SIGNOFF PASS adu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure is that of run R16 except the timed endpoints, 34,284 against
33,900: the 384 setup ends at the partitions' ``scan_in`` pins (eight
partitions, 48 chains each) that the shift views add.

``signoff run signoff/adu_top_eco.toml -j 8 --record`` on the same commit
(``signoff/adu_top_eco_r18.txt``)::

  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check and goals give the figures of run R17: 114 cells added,
106 removed (all under ``except``), 0 resized, 0 moved, 468 nets rerouted.
Setup is +21.5 ps at SS and hold +8.2 ps at FF; in shift mode, with the
partitions' shift views, +6,367.3 ps setup at SS_rcmax and +8.2 ps hold at
FF_rcmin. As at the top, the only recorded figure that moved is the timed
endpoints (33,900 to 34,284)

The partition's configuration did not change; its figures are those of run
R16. The two runs' ``runs/signoff.csv`` is that of the release commit
4c002f5.

Clean checkout
==============

A clean clone of the release commit 4c002f5, with an empty ``build/``, ran
these steps in this order, one at a time, each at 8 threads:

====================================================  ==========  ====================================
Step                                                  Time        Result
====================================================  ==========  ====================================
``make signoff THREADS=8``                            4,405 s     exit 0
``signoff run signoff/adu_chan.toml --release``       574 s       SIGNOFF PASS adu_chan, 28 passed
``signoff run signoff/adu_top_eco.toml --release``    1,572 s     SIGNOFF PASS adu_top_eco, 30 passed
``make views VIEWS_RUN=R18``                          47 s        exit 0
====================================================  ==========  ====================================

``make signoff`` built release 1.1's databases and the ECO from the
committed files. The routed DEFs are byte for byte those of the project's
checkout and of runs R16 and R17 (partition ``b1fabe93``, top ``b13c5a3b``,
ECO'd top ``957ef35d``). It gave (``signoff/make_signoff_r18.txt``)::

  SIGNOFF PASS adu_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS adu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

and the record check passed at each level against the figures of
``runs/signoff.csv``. The project's own checks passed in the same run:
``own-checks`` on release 1.1's layouts and ``eco-own-checks`` on the
ECO'd top (flow results, cell reports with 0 cells outside the approved
list, floorplan and scan check, flat timing in both modes, the standalone
SDC read back with 0.0000 ps difference, scan shift of every chain, and
the ECO'd netlist equivalent to the patched RTL). Flat timing of the ECO'd
top:

======  ======  ============  ========  =============
Mode    Corner  Setup         Hold      ctl_clk skew
======  ======  ============  ========  =============
func    SS      +13.8 ps      +24.4 ps  55.3 ps
func    FF      +200.7 ps     +7.4 ps   38.0 ps
shift   SS      +6,320.3 ps   +24.4 ps  55.3 ps
shift   FF      +6,953.5 ps   +7.4 ps   38.0 ps
======  ======  ============  ========  =============

The ``--release`` runs (``signoff/adu_chan_r18_release.txt``,
``signoff/adu_top_eco_r18_release.txt``) passed every check; the ECO'd
top's frozen check and goals pass there too. In the clean clone the lock
check is N/A, since no locked copy lies beside it; ``signoff lock`` in the
project's checkout gave LOCK PASS.

``make views`` wrote the views of the partition, release 1.1's top and the
ECO'd top (``build/eco/views/adu_top``), each manifest naming R18 and
4c002f5, the ECO'd top's after its standalone SDC of each mode was read
back with 0.0000 ps difference over 74,484 and 75,420 slacks. The
partition's and release 1.1's top's views are byte for byte those of run
R16 except the GDS files, whose records differ only in the date records of
the library and its structures (compared record by record with those
records left out).

Two more DRC draws of the ECO'd top in the project's checkout
(``signoff run signoff/adu_top_eco.toml --only drc --seed 2`` and
``--seed 3``, each another 252 of the 1,260 windows) passed
(``signoff/adu_top_eco_r18_drc_seed2.txt``, ``..._seed3.txt``).

Not run
=======

* The testbench runs of sign-off (Verilator) on the patched copy run only
  inside the ECO'd top's whole sign-off.
* ``--release`` was not run on release 1.1's top under the new
  configuration; its whole runs (project checkout and clean checkout)
  passed.
* DRC reads a sample of windows in each run (252 of the top's 1,260).
