.. ----------------------------------------------------------------------
.. r24_grade_signoff.rst   Both grades signed off on the 800 ps layouts
.. ----------------------------------------------------------------------

==================================================
R24 Sign-off of both grades on the grade's layouts
==================================================

This run signs off the layouts of commit 2da5bee (run R23), built at
800 ps and 8 threads, under all four configurations in the project's
checkout, each as a whole run with ``--record``, one at a time:
``adu_chan_1250``, ``adu_top_1250``, ``adu_chan`` and ``adu_top``. The
commit that holds the recorded ``runs/signoff.csv`` also holds this
record. The project's own checks ran on the same layouts (``make -k
own-checks``, exit 0). Short excerpts of the four runs are in
``runs/signoff/r24_*.txt``.

Verdicts
========

The verdicts are given in the table below.

==============  =========================================================
Configuration   Verdict
==============  =========================================================
adu_chan_1250   SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim
adu_top_1250    SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants,
                gatesim, levels
adu_chan        SIGNOFF PASS, 28 passed
adu_top         SIGNOFF PASS, 29 passed
==============  =========================================================

Every timing, electrical, layout, power and IR check of the grade passes.
Its open items are one run of the locked testbench and what that run
stops. ``+test=reset_fab`` fails at 800 ps on the RTL and on both
netlists with one error, the bench's own check that traffic is still
outstanding after a fixed count of ``fab_clk`` transfers (``bench:
traffic over before the ADU_STATUS transfers after fab_rst_n``), and every
response check of the run passes. At 800 ps the traffic drains in fewer
``fab_clk`` cycles. Coverage and mutants need every run to pass, so they
are not measured at 800 ps; at 869.5 ps the same bench and RTL give 99.5%
of lines and 99.4% of branches at the partition, 98.9% and 98.8% at the
top, and 100% of mutants (90% and 80% of control mutants). The top's
level check is open because the partition's grade run is. The four rows
stand in ``signoff/pending`` under ``adu_*_1250`` alone.

A first whole run of ``adu_top`` failed its level check (``no run of its
own has judged this GDS``). The partition had been signed off before the
top's placement change of commit 2da5bee, whose rebuild wrote the
partition's GDS again from the same routed DEF (md5 34d9167c), so the
partition's run no longer named that file. ``adu_chan`` and ``adu_top``
were run again in that order.

Figures against release 1.3
===========================

Release 1.3's figures are those of R21. Its layouts at 800 ps are those
of R22 (release 1.3's RTL change folded in, built at 869.5 ps), and its
cell and delay-cell counts come from a rebuild of commit d532cd5 at
8 threads. The figures are given in the table below.

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 2.0 layouts
==========================================  ======================  ======================
Partition setup at SS, 869.5 / 800 ps       +45.6 / -23.9 ps        +89.7 / +20.2 ps
Top setup at SS, 869.5 / 800 ps             +11.0 / -48.5 ps        +101.8 ps / +32.3 ps
Hold at FF, partition / top                 +6.7 / +7.4 ps          +6.7 / +4.8 ps
Flat setup at SS, 869.5 / 800 ps            +5.5 / -64.0 ps         +101.2 / +31.7 ps
Flat hold at FF                             +7.6 ps                 +7.0 ps
Skew across the hierarchy, SS / FF          54.2 / 49.2 ps          58.3 / 42.2 ps
SLVT, logic instances, partition / top      0.45% / 0.13%           5.61% / 2.16%
Placed cells, partition / top               29,058 / 40,568         30,268 / 40,445
Cell area, partition / top                  4,855.3 / 5,420.9 um2   4,927.3 / 5,472.2 um2
Partition utilization                       62.7%                   63.3%
Delay cells (HB), partition / top           1,412 / 4,501           1,976 / 3,853
Power, partition, 1,150 / 1,250 MHz         23.56 mW / --           23.68 / 24.76 mW
Power, whole block, 1,150 / 1,250 MHz       205.7 mW / --           206.7 mW / 216.9 mW
IR drop, partition, 1,150 / 1,250 MHz       0.184% / --             0.187% / 0.203%
IR drop, top, 1,150 / 1,250 MHz             1.081% / --             1.085% / 1.146%
==========================================  ======================  ======================

The partition grew by 72 um2 of cell area, a fifth of the grade's budget
of about 354 um2. The top's hold slack fell from +7.4 to +4.8 ps, on paths
that the SLVT swaps made faster, and stays met at FF. Power and IR are
estimates on the workload run, with the macros' power as their Liberty
and the specification give it.

Not checked here
================

The release run from a clean checkout of the release commit (``make
signoff``, ``--release`` on all four configurations, ``make views`` with
the grade's standalone SDC read back at 800 ps) was not made in this run.
Sign-off's DRC reads a sample of windows. The figures of release 1.3 at
800 ps are of a build of its RTL with the fold at 869.5 ps (R22), not of
its released databases.
