.. ----------------------------------------------------------------------
.. r20_eco_1_3.rst   Release 1.3 metal-only change and partition trial
.. ----------------------------------------------------------------------

==================================================
R20 Release 1.3 metal-only change on the spares
==================================================

This run makes release 1.3's change, ADU_STATUS with its sticky UNMAPPED
bit and ADU_ID 0x4144_5503 (``eco/rtl.patch``), on the routed base top of
run R19 in metal alone, and runs the partition's spare trial. The base
layouts are those of R19, rebuilt from commit 0bbe282 with the same
routed DEFs (top md5 ``ca3cb09b``). The change's flow is that of commits
169c459 to 39e0acd.

Flow of the change
==================

The patched RTL is synthesized onto the spare mix alone, the changed cones
are copied back to nets of the routed base that carry the same function,
and each copied cell is given a free spare (``make eco-spares``). The
layout session (``eco/adu_top_eco.tcl``) then only connects: spare inputs
leave their tie nets, spare outputs drive the cone nets, and the changed
registers' data pins move onto the new cones. The changed nets are routed
on M2 to M5 in a scratch session in which every other net is held as
special wiring (``flow/stages/eco_route.tcl``), and their wiring is spliced
into the patched DEF (``scripts/eco_route_def.py``), which the flow's
final stage then reads. The figures of the connection session::

  spares_used              52
  inputs_lifted            119
  endpoints_moved          6
  nets_changed             117
  nets_unwired             21

The scratch route::

  eco_route_def hold: 43431 nets held with 959794 shapes, 117 left to route
  changed_nets         117
  overflow_gcells      0
  router_violations    0

The spares used are given by kind in the table below, counted from the
connection session's list of the final layout (``connect.used``) and equal
to the spare check's used column. The flop is a ``fab_clk`` spare flop of
the register-interface cluster and holds UNMAPPED. The table first given
here (band 22, register interface 30) was that of an earlier mapping, and
was corrected in run R21.

=========  ====  ====  =====  =====  =====  =====  =====  =====  ====  ====
Region     INV   BUF   NAND2  NOR2   NAND3  NOR3   AOI22  OAI22  XOR2  flop
=========  ====  ====  =====  =====  =====  =====  =====  =====  ====  ====
band       2     0     5      6      3      2      1      3      1     0
regif      4     0     6      6      3      3      2      3      1     1
=========  ====  ====  =====  =====  =====  =====  =====  =====  ====  ====

The spare check on the ECO'd top lists the spares used and left
(``make eco-own-checks``); the register-interface cluster keeps 1 to 4 of
each gate kind, 8 buffers and 3 flops (corrected in run R21).

Misses on the way
=================

The first layout of the change, with the trial mapping of R19 (61 cells),
routed with no violation but missed setup by 832 ps at
``u_cfg.hs_rdata[0]``. The new cone of that register, bit 0 of ADU_ID's
read path, had been synthesized with a read mux whose nodes match no net
of the base, so the copy ran back to the flight registers
``u_flight.cfg_rdata[128..224]``, 250 um away along the band. The first
spare gate's input slew was 675 ps behind 68 fF of wire::

  u_flight.cfg_rdata[224]$_DFF_P_/QN   217.00   647.12 v
  spare_band_13_oai22_0/Y              624.94  1272.06 ^
  ...
  u_cfg.hs_rdata[0]$_DFFE_PP_/D          0.63  2012.94 ^
                                               -832.00   slack (VIOLATED)

The cone tool now looks for patches (commit 394c2f0): a node of a changed
cone that equals a net x of the base combined with one more net, proved at
the endpoint with the node replaced. Random patterns alone found none,
because the change lies behind a full address decode; solver patterns on
which the endpoint changes, and the same with one leaf flipped, sort the
true patches out. The register keeps its old data net and takes the
change through ``XOR(_09020_, NOR(_09011_, _09089_))``, three local nets,
in two cells where the copy took 18. The change then needs 52 cells and
meets timing on the spares alone.

The first sign-off of the frozen table failed on M6 and V5: two changed
nets, the outputs of ``u_ahb.hs_addr[2]`` and ``hs_addr[9]``, gained a
spare input and lost their M6 wiring and VIA56 when they were routed again
on M2 to M5::

  fail layer/V5: 2 changes: _00361_ (VIA56 gone from 121.98 138.64), _00368_ (VIA56 gone from 122.46 138.832)
  fail layer/M6: 2 changes: _00361_ (VIA56 gone from 121.98 138.64), _00368_ (VIA56 gone from 122.46 138.832)

A net that only gains pins now keeps its wiring, held as fixed wiring of
the net in the scratch session, and the router joins the new pins to it
(49.8 um and 9.9 um of new wire); only the 21 nets that lost a pin are
routed afresh. The frozen check then passed all 16 items.

The first whole sign-off of the ECO'd top passed 29 checks and failed one
item of the electrical check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[0]

A copied NAND3 of the clearing write's cone read the AHB-Lite input at the
port, ahead of its input buffer, because the cut search looked only at
the outputs of copied cells. Each top input that a copied cell reads is
now a source of the cut search too, so the copy reads the buffered net of
the routed base (``net19``) like every other cell (commit b8504bd). The
change keeps its 52 cells and 117 nets.

The second whole run then failed the slew limit at SS on five pins of
``u_ahb.hs_addr[2]``'s output net::

  fail slew/func/SS: 5 pins over; worst load_slew18588/A 0.3259 ns (at most 0.32), spare_regif_01_nand3_0/B 0.3253 ns (at most 0.32)

The spare NAND3 had joined the flop's own net, which repair had already
split with a slew buffer and whose M6 wiring stays fixed, so the new
branch took it over its limit. Where a register's output drives a
functional buffer in the routed base, a copied cell now reads the
buffer's output (commit 39e0acd); five register outputs of the change moved so, and
the electrical and slack checks passed on the new layout. The change keeps
52 cells and 117 nets, and its flow timing is that of the base.

Equivalence
===========

The ECO'd routed netlist was proved equal to the patched RTL (``make
eco-equiv``). The first run ended without an answer when its 1,800 s
budget ran out::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
  diagnosis: 23 points rest on registers without partner and were not compared in full

The used spare flop holds ``u_ahb.unmapped`` under the name
``spare_regif_02_flop_0``, and the search was guided by the patched
synthesis alone, whose names the ECO'd netlist does not carry. The
netlist copy for the check now gives the spare flop the register's name
(the routed netlist keeps the spare's), and the search reads the base
synthesis' stages as well (commit 3acfdb2)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0

Sign-off
========

Whole runs in the project's checkout, the partition first, then the base
top, then the ECO'd top with ``--record`` (excerpts
``signoff/adu_chan_r20.txt``, ``signoff/adu_top_r20.txt`` and
``signoff/adu_top_eco_r20.txt``)::

  SIGNOFF PASS adu_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS adu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS adu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's and the base top's figures are those of R19, within the
record check's 2%. The ECO'd top's frozen check passed all 16 items (ports,
pins, pin order, outline, clock tree, base layers, and V5, M6, V6, M7, V7,
M8, V8, M9, V9 and Pad with no change), its goals all 7 (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0,
``nets_rerouted`` at 117 against 117), and its ``equiv`` and ``rtl`` checks
passed. ``make eco-own-checks`` passed on the same build: flow results,
cell report, floorplan and scan check, the spare check with the spares
used and left, flat timing in both modes and the scan shift of all 405
chains. ``make eco-views`` wrote the ECO'd top's views and read its
standalone SDC files back with no slack difference.

The figures of the base top and the ECO'd top are given in the table
below.

=====================================  ==============  ==============
Figure                                 Base top        ECO'd top
=====================================  ==============  ==============
setup at SS, sign-off                  +11.0 ps        +11.0 ps
hold at FF, sign-off                   +7.4 ps         +7.4 ps
setup / hold, flow final timing        +14.2 / +7.6    +14.2 / +7.6
flat setup / hold, func                +5.5 / +7.6     +5.5 / +7.6
flat setup, shift                      +6,366.3 ps     +6,366.2 ps
power on the workload                  205.69 mW       205.69 mW
wire length                            680,180 um      681,609 um
placed cells                           40,568          40,568
spares used                            0               52
=====================================  ==============  ==============

Partition spare trial
=====================

The trial on the routed partition of the base is not shipped. It raises
the hold target to 10 ps at the fast corner in the flow's extracted timing
(the base's worst is 9.2 ps), which leaves 28 register inputs short by
0.02 to 0.79 ps, 27 of them scan inputs and ``u_in.in_data_q[80]/D``.
The edit (``eco/adu_chan_trial.tcl``) gives each short endpoint a spare
buffer or inverter pair within one grid pitch (28 um) by a matching, and
the changed nets are routed on M1 to M4 with every other net held
(``make eco-chan-trial``). 27 endpoints were mended with 17 buffers and
10 inverter pairs of 11 groups, at 1.7 to 26.4 um; one endpoint
(``u_in.g_slot[5].slot_q[76]/SI``) had no free spare in reach, because
eight short endpoints of the input stage lie within reach of groups 18
and 19, which hold six slots.

::

  eco_route_def changed: 75 nets
  changed_nets         75
  overflow_gcells      0
  router_violations    0

Sign-off's frozen check with V4 and every layer above it frozen, the
placement check and the goals (``signoff/adu_chan_spare_trial.toml``)::

  PASS  placement    4 of 4 items passed
  PASS  frozen       18 of 18 items passed
  PASS  goals        6 of 6 items passed

The figures are 0 cells added, removed, resized and moved and 75 nets
rerouted against a bound of 75, the change's own count. The slacks before
and after are given in the table below, from the flow's extracted timing
and from sign-off's slack check in the func mode.

==========================================  ===============  ===============
Figure                                      Base             Trial
==========================================  ===============  ===============
flow hold at FF, worst                      +9.2 ps          +9.7 ps
flow hold at FF, endpoints under 10 ps      28               4
mended endpoints, hold at FF (flow)         +9.21 to +9.98   +22.5 to +52.3
mended endpoints, setup at SS (flow)        +171.6 to +714   +61.1 to +675
sign-off setup at SS                        +45.6 ps         +45.6 ps
sign-off hold at FF                         +6.7 ps          +7.0 ps
==========================================  ===============  ===============

The raised target is missed on four endpoints that the change did not
touch, by 0.01 to 0.31 ps (``u_in.g_slot[0].slot_q[50]/SI`` from 10.02 to
9.69 ps): new M2 to M4 wires pass beside their clock leaf wiring, and
their capture clock arrives up to 0.34 ps later. These and the unmended
endpoint are left as they are.

Not run or not checked
======================

* The release runs from a clean checkout of the release commit (``make
  signoff``, ``--release`` on the three configurations, ``make views``)
  are not made in this run.
* The buffered-output rule for register leaves and the port rule of the
  cut search have no case of their own in ``make eco-cones-selftest``;
  they are exercised by the change itself.
* The partition trial was judged by the frozen, placement, goals and slack
  checks alone; its equivalence, DRC, LVS and the rest of sign-off, and
  flat timing of a top with the trial partition, were not run.
* CI (``.ci/run`` from a clean clone with an empty HOME) ran 48 steps
  with no failure on commit db4838a, which records this run, in about
  36 minutes.
