.. ----------------------------------------------------------------------
.. r27_clean_signoff.rst   make signoff from a clean checkout of d4f8eff
.. ----------------------------------------------------------------------

=========================================================
R27 make signoff from a clean checkout, after R26
=========================================================

Cause
=====

``make signoff`` from a clean checkout of 4719553 failed the top's
``size``, ``equiv`` and ``gatesim`` synthesis items under ``adu_top`` and
``adu_top_1250``: ``files.synth: there is no file
build/synth/adu_top/synth.v``. Since R26 the top's layout is built from
the base synthesis (``build/synth/adu_top_base``), and the target's
prerequisites (``route gds abstracts``) made no other synthesis of the
top. The project's checkout held that netlist from earlier targets, so
the whole runs of R26 did not show it.

Change
======

Commit d4f8eff makes the target depend on ``signoff-inputs``, whose
prerequisites ``scripts/signoff_inputs.py`` lists from the four
configurations and their included files: every path under ``build/``
that they name, but the partition's sign-off reports, which the order of
the runs provides. Twelve results are listed: both levels' RTL synthesis,
routed DEF and GDS, and the partition's LEF and five timing views. A
name without a make rule stops the target before its first run.

``make signoff-inputs-fail-case`` shows the list failing (exit 1) on a
configuration whose include is missing and make stopping (exit 2) on a
configuration that names a netlist no rule makes. CI dry-runs ``make -n
signoff-inputs`` from its empty build folder and runs the fail case.

Run
===

A fresh clone of d4f8eff with an empty ``build/``, ``make signoff
THREADS=8``. It built both levels at 800 ps, ran the whole sign-off of
``adu_chan_1250``, ``adu_chan``, ``adu_top_1250`` and ``adu_top`` one
after another, and then the project's own checks, and ended with exit 0
(about 1 h 50 min). An excerpt of its log is
``signoff/make_signoff_r27.txt``.

The routed DEFs are byte for byte those of R26 (partition md5 34d9167c,
top md5 bf9972f8, the top's base ``eco.def`` md5 318d1c39), and every
figure of the four reports equals R26's. The lock check is N/A, since no
locked copy lies beside the clone.

==============  =========================================================
Configuration   Verdict
==============  =========================================================
adu_chan_1250   SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim
adu_chan        SIGNOFF PASS, 28 passed
adu_top_1250    SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim, levels
adu_top         SIGNOFF PASS, 29 passed
==============  =========================================================

The top's ``size`` (2 of 2), ``equiv`` (6 of 6) and ``gatesim`` items
passed under both top configurations, but for the ``reset_fab`` rows of
``gatesim`` at 800 ps that ``signoff/pending`` lists. The open items of
the grade are those rows (the locked testbench's ``reset_fab`` run at
800 ps and the coverage and mutant runs that it stops), as in R24 to R26.
The record checks passed against ``runs/signoff.csv`` in all four runs.
The top's RTL check rests 124 of its 24,688 compare points, all of them
bits of ``u_cpl.delta``, on 20,000 random cycles.

The own checks passed: cell reports (SLVT 5.61% and 2.16% of logic
instances routed), flow results (no router violation, no overflow), the
floorplan check (utilization 63.3%, channels 10 um), the spare check on
the partition, the top's base and the top's changed layout, flat timing
at 800 ps (+31.7 ps setup at SS, +7.0 ps hold at FF, skew 58.3 and
42.2 ps), at 869.5 ps (+101.2 ps) and in shift mode (+6,388.3 ps), the
four-state reset check of the RTL and of the synthesized and routed
netlists, the SDC check and the scan shift through every chain.

Not checked here
================

``signoff run --release`` on the four configurations, ``make views`` with
the grade's standalone SDC read back at 800 ps, and the record of either.
Release 2.0 is therefore not released.
