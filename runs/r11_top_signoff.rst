.. ----------------------------------------------------------------------
.. r11_top_signoff.rst   Third whole sign-off run of the top
.. ----------------------------------------------------------------------

=======================================
R11 Third whole sign-off run of the top
=======================================

The top built from commit 4c5b58f (band 22.4 um, macro clock gates in the
partitions, M6 straps over the partitions) was given a whole sign-off run
on commit 30cd32e, whose only difference is the pending list. It passed 28
checks and failed DRC (``signoff/adu_top_r11.txt``).

=======================  ===============  ======================
Figure                   R07              R11
=======================  ===============  ======================
setup WNS, sign-off      +47.3 ps         +16.4 ps
hold WNS, sign-off       +6.5 ps          +4.6 ps
power, workload          392 mW           205.4 mW
IR drop, VDD / VSS       7.84% / 8.58%    1.02% / 1.08%
die area                 131,422 um2      119,922 um2
DRC                      pass             52 markers, M4.W.3
=======================  ===============  ======================

An earlier run with only the power and IR checks gave the same drop and
failed because the pending row for the drop no longer had a failure to
cover, so the row was removed before this run.

The DRC markers say that M4 vertical wires in the top at about
x = 616.6 um, y = 67.9 to 72.5 um (over ``u_chan6``) have a width that is
an even multiple of the minimum. The deck ran on 252 of the 1,260 windows.
The cause was not traced before the run's end, so the rule stands in
``signoff/pending``.
