.. ----------------------------------------------------------------------
.. r07_top_second_signoff.rst   Second whole sign-off run of the top
.. ----------------------------------------------------------------------

========================================
R07 Second whole sign-off run of the top
========================================

The second whole run of ``adu_top`` was made after the partition passed
(run R06), on the routed top with the clock and port-buffer fixes (commit
``549aef7``), on twelve cores, in about 30 minutes, with ``--record``. 28
checks passed and one failed, the static IR drop. The verdict lines are
kept in ``runs/signoff/adu_top_r07.txt``. The gate-level runs, the crossings,
the structure, the port buffers and the ``levels`` check, which failed in
run R05, all passed.

The main figures are given in the table below.

================================  ====================  ===============
Figure                            Measured              Limit
================================  ====================  ===============
setup slack, func, SS             +47.3 ps              >= 0
hold slack, func, FF              +6.5 ps               >= 0
ctl_clk latency / skew (own)      457 ps / 17.4 ps      --
clock-pin slew at TT              26.3 ps               60 ps
power, workload                   392 mW                --
of it, the eight partitions       375 mW                --
static IR drop, VDD / VSS         7.84% / 8.58%         2.0%
router violations / DRC           0 / 0                 0
mutants caught, all / control     100% / 75%            85% / 70%
cells at both levels              230,532               --
================================  ====================  ===============

IR drop
=======

Run R05 read 1.18%, because the partitions had no passing run of their own
then and their power was not counted. With each partition's own workload
power (46.8 mW) the top's grid carries about 0.56 A, and the drop reaches
54.9 mV on VDD inside ``u_chan7`` and 60.1 mV on VSS inside ``u_chan3``.

Each partition draws 4.3 W/mm2, against the plan's 1.9 W/mm2, and 39 mW of
its 46.8 mW is macro power: the queue and table macros' Liberty gives each
clock pin an internal energy of 1.345 pJ an edge, and sign-off adds the
specification's 2.2 and 1.8 mW a macro to that. The top's M8 and M9 straps
were 1.6 um wide on a 20 um pitch, and at about 0.4 ohm a square on M9 a
20 um run of such a strap is 5 ohm, so most of the drop lies above M7.

The fix taken is to widen the M8 and M9 straps to the layers' 2.0 um
maximum on a 6.0 um pitch, the closest that the 1.0 um spacing of wide
metal allows (run record R08).
