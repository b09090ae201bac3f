.. ----------------------------------------------------------------------
.. r17_eco_1_2.rst   Release 1.2 functional ECO of the top
.. ----------------------------------------------------------------------

==================================================
R17 Release 1.2 functional ECO of the top
==================================================

Commits fd54be4 to 765570a. Release 1.2 gives an AHB-Lite transfer to an
unmapped address the ERROR response and sets ADU_ID to 0x4144_5502, as a
functional ECO of release 1.1's routed top (commit 09f2d4d, run R16). The
RTL and testbench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``; ``rtl/`` and ``tb/`` stay release 1.1's. All runs were
made in the project's checkout at 8 threads, on the layouts of release 1.1
(routed DEFs byte for byte those of R15 and R16).

Review and tests
================

The changed interface section was reviewed before the patch was written,
from the requirements and that section alone (design review, findings U-1
to U-14). The patched testbench was written from the changed section by
another author than the RTL patch. On the patched copy all twelve runs pass
in the four-state simulator (``make eco-sim``). On the unpatched RTL each
of the four extended runs fails with its own message
(``make eco-sim-fail-case``), for example::

  registers: unmapped read 00000008: cycles 00/00000008 x6 10/00000000, specified 00/0 01/0 11/0
  reset_fab: unmapped read 00007ffc taken at F + 0 after fab_rst_n: cycles 00 x7 10, specified 00 00 01 11

Derivation of the cell changes
==============================

The patched RTL was synthesized with the release's script and settings.
``scripts/eco_cones.py`` proved every endpoint of that netlist against the
release's synthesized netlist with z3::

  endpoints compared    10401 (registers 7330, output bits 1615, partition pins 1456)
  proved equal          10364
  different                37
  undecided                 0

The 37 are ``u_ahb.ahb_hrdata[31:0]``, ``u_ahb.ahb_hresp``,
``u_ahb.state[1]``, ``u_ahb.state[2]`` and ``u_cfg.hs_rdata[0]`` and
``[1]`` (ADU_ID's two changed bits). Their cones in the patched netlist hold
121 cells. Copied whole, the read-data mux of ``hs_rdata[0]`` and ``[1]``
over the eight partitions' ``u_flight.cfg_rdata`` registers, 43 cells each
sized by synthesis, missed setup by 45 to 48 ps after repair, because the
release's own mux had been placed and repaired where it stands. Each
copied cone now stops at the first net of the release's routed netlist
that is proved to carry the same function (24 cut points, one of them
through an added inverter), so 64 cells are copied and the routed mux
stays in use.

ECO
===

``eco/adu_top_eco.tcl`` on release 1.1's routed top, then the flow's timing
ECO and final stages:

=====================================  ==========
Figure                                 Value
=====================================  ==========
cells copied from the patched cones    64
repair buffers on the new nets         50
cells added                            114
cells removed                          106
start cells moved or resized           0
nets rerouted (layout script)          289
global-route overflow                  0
router violations                      0
timing ECO targets after the ECO       0
setup / hold, flow, SS / FF            +32.8 / +8.3 ps
setup / hold, release 1.1, SS / FF     +33.1 / +8.3 ps
=====================================  ==========

The ECO'd routed netlist is equivalent to the patched RTL (``make
eco-equiv``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The project's own checks on the ECO'd top (``make eco-own-checks``) passed:
flow results, cell report (0 outside the approved list, SLVT 0.05%),
floorplan and scan check, flat timing in both modes and the scan shift of
all 405 chains.

Sign-off of the ECO'd top
=========================

``signoff run signoff/adu_top_eco.toml -j 4 --record`` in the project's
checkout (``signoff/adu_top_eco_r17.txt``) ended::

  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with the same locked limits as the top. Its ``frozen`` check on release
1.1's routed top found no change of ports, pins, pin order, outline or
clock tree, and the 106 removed cells listed under ``except``; its goals
on the check's figures passed:

===================  ========  ==========
Figure               Value     Goal
===================  ========  ==========
cells added          114       at most 130
cells removed        106       at most 106
cells resized        0         at most 0
cells moved          0         at most 0
nets rerouted        468       at most 600
===================  ========  ==========

Sign-off counts 468 rerouted nets against the layout script's 289, since it
also counts the nets whose wires the router moved to make room. The other
figures, with release 1.1's top (run R16) beside them:

==============================  ===============  ===============
Figure                          1.1 top          1.2 ECO'd top
==============================  ===============  ===============
setup WNS at SS                 +22.1 ps         +21.5 ps
hold WNS at FF                  +8.2 ps          +8.2 ps
wire length                     678,949 um       680,729 um
power on the workload (TT)      205.27 mW        205.27 mW
static IR drop, worst rail      1.078%           1.078%
placed cells                    41,422           41,430
coverage, lines / branches      98.6 / 98.5%     98.9 / 98.8%
mutants, all / control          100 / 80%        100 / 80%
RTL points on random runs       111              111
==============================  ===============  ===============

The worst setup path of the ECO'd top is the release's
(``req_data[362]`` into port 2's capture registers), not a path of the ECO.
The ``rtl`` check rests 111 of its 24,656 compare points on its random
runs, all of them bits of the completion counter's element sums
(``u_cpl.delta``), as in release 1.1's top; the ``equiv`` check proves all
7,330 register next states against the patched top's synthesized netlist,
and ``make eco-equiv`` proves the ECO'd netlist equal to the patched RTL.

Clean checkout
==============

A clean clone of commit aa28959 (the candidate's code, with later commits
of documents and the pictures' rule), with an empty ``build/``, started
``make signoff THREADS=8``, which builds release 1.1's databases, applies
the ECO and signs off the three levels. Its routed DEFs are byte for byte
those of the project's checkout (partition ``b1fabe93``, top ``b13c5a3b``,
ECO'd top ``957ef35d``, with 114 cells added and 106 removed), and it gave::

  SIGNOFF PASS adu_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS adu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

(``signoff/make_signoff_r17.txt``). The ECO'd top's record check passed
against the figures recorded in commit 2fb72a4. The project's own checks of
that ``make signoff`` (``own-checks`` and ``eco-own-checks``) were still
running when the session ended, so their result is not recorded here.

Not run
=======

* The release run of release 1.2 from a clean checkout is not complete:
  the own checks of its ``make signoff`` did not finish before the session
  ended, and ``--release`` on the partition and the ECO'd top and the ECO'd
  top's views from that checkout were not run.
* The testbench runs of sign-off (Verilator) on the patched copy ran only
  inside the ECO'd top's whole sign-off.
