.. ----------------------------------------------------------------------
.. r26_ahb_reset_eco.rst   The slave's reset from the bus inputs, on spares
.. ----------------------------------------------------------------------

====================================================================
R26 AHB-Lite slave reset from the bus inputs, on the top's spares
====================================================================

The AHB-Lite slave's reset branch chose between HELD and IDLE from
``state`` and ``held_age``, which no reset clears. A four-state simulation
of the synthesized netlist of ``adu_top`` from unknown registers, with both
resets held and the bus idle, kept ``ahb_hreadyout`` unknown through the
whole reset and after it, then ``ahb_hresp`` and ``ahb_hrdata``, and, once
the configuration transfers stalled, ``req_ready``, ``cpl_credit`` and
``cmd_valid`` from about 1.57 us. RTL simulation hid it, because an ``if``
on an unknown condition takes its ``else`` branch. The RTL change is
commit fb4c6de: in reset the slave takes an address phase from the bus
inputs alone, and ``held_first``, loaded in reset with that take and
cleared out of reset, marks the first held cycle. No other reset branch of
the RTL reads a register that no reset clears. This record covers the
layout of the change and its sign-off. Runs are at 8 threads.

Netlist X check
===============

``tests/xcheck_netlist_tb.sv`` (``make sim-xcheck-netlist``, ``make
sim-xcheck-routed``) runs the netlists of both levels in four states with
the stimulus above, then link credits, ADU_ID and ADU_STATUS reads, table
writes and four requests a port. Results are given in the table below.

==============================================  ==============================
Netlist                                         Result
==============================================  ==============================
top synthesized from the former slave           BENCH FAIL: ``ahb_hreadyout``
(``make sim-xcheck-netlist-fail-case``)         unknown from ``fab_clk`` edge
                                                6 of reset, AHB response and
                                                ``ahb_hrdata`` from 40 ns,
                                                ``req_ready``, ``cpl_credit``
                                                and ``cmd_valid`` from about
                                                1.57 us
top synthesized from ``rtl/``                   BENCH PASS, 0 unknown samples
top laid out anew from ``rtl/`` (attempt 1)     BENCH PASS, 0 unknown samples
top of the change on spares (attempt 2)         BENCH PASS, 0 unknown samples
==============================================  ==============================

Attempt 1: a new layout run
===========================

The top was laid out again from the synthesized netlist of the mended RTL
with the flow of commit 2da5bee. The partition is unchanged (routed DEF md5
34d9167c). Flow figures: setup +31.5 ps, hold +7.1 ps, no router
violation. Two of the project's checks failed:

* Global-route overflow: 22 gcell edges a track over their adjusted
  capacity (11 on M2, 11 on M4), in columns at x = 378.5 and 389.3 um,
  y = 122 to 138 um, under the M5 straps of the band's middle; the first
  global route, before hold repair, left 9.
* Spare check: register-interface group 3 stood 10.6 um from the nearest
  ``u_ahb`` or ``u_cfg`` cell and its flop 10.8 um from the nearest
  ``ctl_clk`` flop of ``u_cfg`` (limit 10 um), because the incremental
  placement drew the configuration block's registers at x = 205 um into
  the channel below.

The cause is the global placement. With the changed slave the placer laid
the band out in another order: ``u_cpl`` between x = 265 and 430 um and
``u_xbar`` between 470 and 600 um, where the base has ``u_xbar`` between
240 and 400 um and ``u_cpl`` between 490 and 640 um. The most crowded cut
at global placement (``scripts/cut_count.py``) rose from 961 nets at
x = 530 um to 1,027 at x = 350 um, and the band's horizontal tracks at its
middle ran out. Two trials in scratch folders did not help: a placement
density of 0.56 left 7 overflow edges and six spare problems, and the
placer's routability pass from the global router's estimate did not act
(the same result as without it). A new layout is thus a new draw of the
band's order, which the closure of R23 had fixed at 961 nets.

Attempt 2: the change on the spare cells
========================================

The top keeps its signed-off layout and takes the change on spares:

* ``eco/base.patch`` gives the base slave from ``rtl/``, which synthesis
  turns into the top's base netlist (``build/synth/adu_top_base``). The
  base netlist, and the layout through the timing ECO, are rebuilt byte
  for byte (netlist md5 69a5279f, ``eco.def`` md5 318d1c39, both those of
  commit 2da5bee).
* The layout's ``spare_eco`` stage runs the list of
  ``flow/adu_top/spare_eco.tcl`` on the routed database: it checks seven
  base nets by their drivers, lifts nine spare gates off their ties (an
  inverter and a NAND2 of band group 1 beside the take logic; two
  inverters, a NAND2, a NOR2 and an AOI22 of register-interface group 0
  and an inverter and an AOI22 of group 1 beside the slave's state
  registers), moves the data pins of ``state[0]``, ``ahb_hreadyout`` and
  ``held_age`` and the take's state input onto the new nets, and renames
  ``held_age`` to ``held_first``. No cell is added, moved or resized. 22
  nets are routed again, with no router violation.

The change in gates is: the take reads ``open | !rst_n`` in place of
``open``, so that the root of the take tree carries the new take, which
also loads ``hs_addr`` and ``hs_write`` in reset;
``held_first`` loads ``!rst_n & take``; ``state[0]`` and
``ahb_hreadyout`` load their former value out of reset and ``take |
held_first`` (HELD, low) in reset.

Flow figures of the changed top: setup +34.0 ps and hold +7.2 ps, as the
base (the change is on ``fab_clk`` paths far from critical), global-route
overflow 0 (the change routes after the last global route of the base),
router violations 0, 40,445 placed cells. The spare check passes on the
base and lists the nine used spares on the changed layout. The routed DEF
of the top is md5 bf9972f8.

Equivalence
===========

``make equiv`` proves the routed netlists against ``rtl/``. The
partition: EQUIVALENT. The top's proof with the inner stages of the
synthesis of ``rtl/`` as hints, and again with those of the base's
synthesis alone, ran out of its 1,800 s budget while a whole sign-off
shared the machine (INCONCLUSIVE, exit 2, no trace in which the designs
part, 5,432 compare points without a found relation). The base layout of
commit 2da5bee against its own RTL, with its own stages, proved
EQUIVALENT in 11 s, so the search wanted stages that lead from ``rtl/``
to a netlist of the base. With both sets of stages as hints (commit
6a755ae) the changed top proved EQUIVALENT (exit 0) in 27 s, and
``make equiv-fail-case`` still fails on its changed gate (exit 1).
Sign-off's own ``equiv`` and ``rtl`` checks pass on the changed top.

Sign-off
========

The four whole runs, one at a time with ``--record`` in the project's
checkout, on the partition of commit 2da5bee (routed DEF md5 34d9167c,
rebuilt byte for byte on this machine, GDS unchanged) and the changed
top (routed DEF md5 bf9972f8). Excerpts are in ``runs/signoff/r26_*.txt``.
The verdicts are given in the table below.

==============  =========================================================
Configuration   Verdict
==============  =========================================================
adu_chan_1250   SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim (the locked testbench's ``reset_fab`` run at
                800 ps, as in R24)
adu_chan        SIGNOFF PASS, 28 passed
adu_top_1250    SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim, levels (as in R24)
adu_top         SIGNOFF PASS, 29 passed
==============  =========================================================

Every figure of ``runs/signoff.csv`` is that of R24 but the top's
``synth_cells`` (27,948 to 27,965, the netlist of ``rtl/``) and
``wire_length_um`` (673,701 to 673,961, the 22 rerouted nets): setup
+32.3 / +101.8 ps at 800 / 869.5 ps, hold +4.8 ps, power 216.9 / 206.7
mW, IR 1.146% / 1.085%. The partition's figures are R24's.

The top's mutant draw changes with the RTL's line numbers: 29 of 30
caught (96.7%, at least 85) and 16 of 20 control mutants (80%, at least
70). Survivor 13 holds the slave's new ``open`` term at 1. It changes the
loads of ``hs_addr`` and ``hs_write`` only at an address phase seen while
the slave holds a data phase, when the bus's HREADY is the slave's own
low HREADYOUT; ``make open-bus`` proves the mutant equal to the RTL with
HREADY tied to HREADYOUT, and ``make open-bus-fail-case`` shows them
differ with HREADY free (verification plan, section on the slave's open
term). Coverage of the top: 98.9% of lines and 98.8% of branches.

The project's own checks (``make -k own-checks``, exit 0) on these
layouts: flat timing at 800 ps +31.7 ps setup at SS and +7.0 ps hold at
FF, at 869.5 ps +101.2 ps, shift mode +6,388.3 ps, ``ctl_clk`` skew
58.3 ps slow and 42.2 ps fast; the scan shift through all 405 chains
(longest 364 flops); the X check on the RTL and on the synthesized and
routed netlists; the floorplan check; the spare check; the cell reports
(SLVT share of logic instances 5.61% and 2.16% routed); the flow results;
and the SDC round trip. These are R24's figures.

Not checked here
================

``signoff run --release`` and ``make views`` from a clean checkout were
not run, so release 2.0 is still not released. ``make signoff`` from a
clean checkout was not run; CI's clean-checkout run is recorded in the
README. The ECO's edit list names nets of the base netlist (``_09406_``,
``net4322`` and others), which stand only while the base rebuilds byte for
byte; the stage stops if a named net is not driven as listed. Other
mutant draws (``--seed``) were not run.
