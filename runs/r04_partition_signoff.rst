.. ----------------------------------------------------------------------
.. r04_partition_signoff.rst   First whole sign-off run of the partition
.. ----------------------------------------------------------------------

=============================================
R04 First whole sign-off run of the partition
=============================================

The whole sign-off run of ``adu_chan`` was made on the routed partition of
run R03 (commit ``d5c6a91``), on eight cores, in about eleven minutes. It
ended with SIGNOFF FAIL: 25 checks passed, 6 had nothing to judge, and three
failed. The verdict lines are kept in ``runs/signoff/adu_chan_r04.txt``.

The main figures of the run are given in the table below.

================================  ====================  ===============
Figure                            Measured              Limit
================================  ====================  ===============
setup slack, func, SS             +32.3 ps              >= 0
hold slack, func, FF              +5.6 ps               >= 0
clock latency / skew              215 ps / 43 ps        --
port-register skew                31 ps                 30 ps or 5%
clock-pin slew at TT              109.7 ps              60 ps
placed cells / utilization        29,453 / 62.8%        63%
power, workload                   46.8 mW               --
static IR drop                    0.36%                 0.5%
router violations / DRC           0 / 0                 0
lines / branches covered          99.5% / 99.4%         90%
mutants caught, all / control     86.7% / 95%           85% / 70%
================================  ====================  ===============

The power and IR drop rest on the macros' stated power (2.2 mW a queue
macro and 1.8 mW a table macro) and on typical-only macro views, so they
are estimates. The deck ran on 36 of the die's 120 windows.

Failures
========

``structure`` found 14 unread inputs: ``in_data[27]`` to ``in_data[39]``,
which the mapper never reads because the row takes burst bits up to
*k* + 19 only, and ``scan_mode``, which nothing inside the partition needs
because its clock gates open on ``scan_en``. Both are by design and are now
listed under ``[[allow]]`` with those reasons.

``clocks`` found 128 of 8,411 register clock pins with a slew over 60 ps at
the typical corner, the worst 109.7 ps at
``g_pc[0].u_issue.cmd_data[64]``. Its leaf buffer also drives a queue
macro's two clock pins, which the flow hangs on the nearest leaf after the
tree is built, so the long wire to the macro loads the leaf. The fix goes
into the flow's clock stage.

``record`` has no row yet in ``runs/signoff.csv``; the figures are recorded
once the run passes.

Not run
=======

Coverage, mutants and the gate-level runs used the bench at the top with
the partition tested where it stands (``dut.u_chan0``). No ``[[fault]]`` of
the project's own is listed yet.
