.. ----------------------------------------------------------------------
.. r25_grade_release_part.rst   make signoff from a clean checkout of f743165
.. ----------------------------------------------------------------------

===========================================================
R25 Release 2.0: make signoff from a clean checkout
===========================================================

This run is the first part of release 2.0's run from a clean checkout of
its candidate release commit f743165: a fresh clone with an empty
``build/``, ``make signoff THREADS=8``. It built both levels at 800 ps,
ran the whole sign-off of ``adu_chan_1250``, ``adu_chan``,
``adu_top_1250`` and ``adu_top`` one after another, and then the
project's own checks. The target ended with exit 0. ``signoff run
--release`` on the four configurations and ``make views`` were not run in
it, so release 2.0 is not yet released.

The routed DEFs are byte for byte those of the project's checkout
(partition md5 34d9167c, top md5 8795d204), and so are the figures. The
verdicts are given in the table below. The lock check is N/A, since no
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

The open items of the grade are the rows of ``signoff/pending`` (the
locked testbench's ``reset_fab`` run at 800 ps and the coverage and
mutant runs that it stops), as in R24. The record checks of ``adu_chan``
and ``adu_top`` passed against ``runs/signoff.csv``.

The own checks passed: cell reports (SLVT 5.61% and 2.16% of logic
instances routed), flow results (setup +19.5 and +34.0 ps, hold +7.0 and
+7.2 ps, no router violation, no overflow), the floorplan check
(utilization 63.3%, channels 10 um, chains of at most 400), the spare
check at both levels, flat timing at 800 ps (+31.7 ps setup at SS,
+7.0 ps hold at FF, skew 58.3 and 42.2 ps), at 869.5 ps (+101.2 ps) and in
shift mode, the four-state reset check, the SDC check and the scan shift
through every chain.

Not checked here
================

``signoff run --release`` on the four configurations, ``make views`` with
the grade's standalone SDC read back at 800 ps, and the record of either.
