.. ----------------------------------------------------------------------
.. r05_top_signoff.rst   First whole sign-off run of the top
.. ----------------------------------------------------------------------

=======================================
R05 First whole sign-off run of the top
=======================================

The whole sign-off run of ``adu_top`` was made on the routed top of run R03
with the partition's routed views (commit ``6f2ec81``), on eight cores, in
about 45 minutes. It ended with SIGNOFF FAIL: 24 checks passed and six
failed. The verdict lines are kept in ``runs/signoff/adu_top_r05.txt``.

The main figures of the run are given in the table below.

================================  ====================  ===============
Figure                            Measured              Limit
================================  ====================  ===============
setup slack, func, SS             +41.1 ps              >= 0
hold slack, func, FF              +7.8 ps               >= 0
ctl_clk latency / skew (own)      489 ps / 11.7 ps      --
port-register skew                5.7 ps                30 ps or 5%
clock-pin slew at TT              27.9 ps               60 ps
placed cells                      42,223                --
die                               830.6 x 158.2 um      --
power, workload (top's own)       17.3 mW               --
static IR drop                    1.18%                 2.0%
router violations / DRC           0 / 0                 0
lines / branches covered          98.6% / 98.5%         90%
mutants caught, all / control     86.7% / 75%           85% / 70%
================================  ====================  ===============

The IR drop is fed from the 84 bumps as points on the M9 straps. The top is
timed with the partition's Liberty views, so its slack leaves out paths
inside the partitions; flat timing across the hierarchy is the project's own
script (run record R03).

Failures and what followed
==========================

``gatesim`` failed every run on the synthesized and final netlists from
random starts. The AHB slave could power up in its held state and keep
``ahb_hreadyout`` low through a whole ``fab_clk`` reset, and the issue
stage's internal RTL assertions fired before the reset pipeline had reached
the partitions. The held state is now bounded to the two cycles of the
synchronizer's gap and the assertions are left to the bench, which checks
every command at the links; all eleven runs then pass from random initial
states in the simulator.

``structure`` found 41 unread inputs, all AHB bits that the slave does not
decode (``haddr[1:0]``, ``haddr[31:16]``, ``hburst``, ``hprot``, ``hsize``,
``htrans[0]``) and the reserved bits 71 to 69 of each request word. They are
now listed under ``[[allow]]`` with their reasons.

``crossings`` found 775 crossings with no entry. They are the reset pins
into their synchronizers, the handshake's request and acknowledge, each
domain's reset state, the held address, data and read data of the
handshake, and scan data into the partitions, and are now listed by scheme.

``electrical`` found ``fab_rst_n`` driving its synchronizer with no input
buffer, where every other port has one.

``levels`` found no passing run of the partition on the GDS that the top
uses, because the partition's own run (R04) had not passed.

``record`` has no row yet in ``runs/signoff.csv``.

Not run
=======

No ``[[fault]]`` of the project's own is listed yet. The deck ran on a
sample of the die's windows, as sign-off does for a die of this size.
