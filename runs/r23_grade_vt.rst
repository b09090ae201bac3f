.. ----------------------------------------------------------------------
.. r23_grade_vt.rst   1,250 MHz grade: SLVT by query and clock gate padding
.. ----------------------------------------------------------------------

==========================================================
R23 1,250 MHz grade: SLVT by query, clock gate padding
==========================================================

This run closes both levels at 800 ps. The base is the tree of commit
288a4af (release 1.3's RTL change folded in, fixed outlines, one
constraint set for both periods), built at 800 ps and 8 threads with no
other change. The fixes are commits d9499c7 (SLVT by query) and b1f8772
(clock gate padding). Flow figures are the layout flow's own, at the slow
corner from extracted parasitics for setup and at the fast corner for
hold. Flat figures come from ``make flat-timing`` (800 ps) and ``make
flat-timing-1150`` (869.5 ps) on the same layouts.

Paths at the start
==================

Synthesized at 800 ps and laid out with release 1.3's flow, the partition
missed by 37.5 ps on 1,343 endpoints (TNS -11,180 ps). 1,340 of them start
at the ``ctl_rst_n`` input, the synchronous reset of the partition's
registers, and only two are register to register (-11.2 ps, between
``macro_count`` registers of two queues, and -0.6 ps). The failing ends by
unit are given in the table below.

=============================================  ==========  ==========
Start to end unit                              Endpoints   Worst (ps)
=============================================  ==========  ==========
``ctl_rst_n`` to ``u_bankq ... u_queue``       851         -37.5
``ctl_rst_n`` to ``u_issue.u_order``           201         -33.2
``ctl_rst_n`` to ``u_issue``                   106         -16.1
``ctl_rst_n`` to ``u_refill_pick``             49          -26.9
``ctl_rst_n`` to ``u_cfg``                     46          -15.7
``ctl_rst_n`` to other units                   87          -20.4
``u_queue`` to ``u_queue`` or ``u_macro``      2           -11.2
=============================================  ==========  ==========

The worst path has 520 ps outside the partition from the mean clock
arrival (239.1 ps), 226.2 ps from the pin through the input buffer and
seven LVT buffers and inverters of the reset tree to a NOR2 and the
queue's ``total`` register, whose clock arrives 42 ps before the mean, and
a setup time of 24.3 ps. The inside share at 800 ps is 255 ps. The top
passed alone (+10.2 ps). Flat timing of the whole block missed by 11.2 ps
on the same ``macro_count`` path, and its reset paths passed, because the
top's station reaches each partition pin well inside the 520 ps budget.

The clock lever of the plan (timing the partition with the clock that its
pin sees in the top, and useful skew) cannot move this miss. Its paths
start at a port, whose budget counts from the mean arrival, and the
registers on port paths must stay near the mean. The cells on the failing
paths were all LVT or RVT, since placement repair may not use SLVT and
resized synthesis's SLVT cells away (9.6% of logic in the netlist, 1.9%
after the timing-driven global placement).

SLVT by query
=============

After placement, after the clock tree (ahead of hold repair) and in the
routed ECO stage, the flow takes every cell on a setup path at the slow
corner with less than 30 ps of slack, worst path first, and swaps the RVT
and LVT ones to their SLVT twins of the same footprint, up to 15% of the
logic instances (``flow/lib/vt.tcl``). Registers are not swapped. Hold is
repaired after the tree's swap, and the ECO stage finds its hold targets
on the swapped cells. Each stage writes its counts to ``<stage>.vt``.

With the swaps alone (commit d9499c7) the partition met 800 ps (+12.6 ps,
hold +5.4 ps), and flat timing passed (+25.1 ps setup, +7.0 ps hold). The
partition's global route then left one M3 edge a track over capacity, at
(27.9, 27.4) um, in a cluster of 11 ICGx8DC and 12 ICGx1 clock gates of
the queue slots among 77 of their flops. Placement now pads every clock
gate by one site on each side (commit b1f8772), and the overflow is gone.
The logic shares by stage of the layout of commit 2da5bee are given in
the table below.

========================  ===================  ===================
Stage                     Partition            Top
========================  ===================  ===================
placed                    1.46% to 2.84%       0.36% (none swapped)
clock tree                2.29% to 6.13%       0.33% to 2.43%
routed ECO                5.22% to 5.61%       2.08% to 2.16%
========================  ===================  ===================

Repair between the stages resizes some swapped cells back, because its
cell list leaves SLVT out, so each stage starts below the last one's end.

Results
=======

The figures before and after are given in the table below. The last
column is the layout of commit 2da5bee, whose top also takes its spare
flops' clocks again after placement (below); its partition is that of
b1f8772 unchanged.

==================================  ==============  ==============  ==============  ==============
Figure                              Start           SLVT only       SLVT, padding   2da5bee
==================================  ==============  ==============  ==============  ==============
Partition setup, 800 ps             -37.5 ps        +12.6 ps        +19.5 ps        +19.5 ps
Partition hold, FF                  +6.7 ps         +5.4 ps         +7.0 ps         +7.0 ps
Partition global-route overflow     not recorded    1 edge          0               0
Top setup, 800 ps                   +10.2 ps        +30.2 ps        +30.1 ps        +34.0 ps
Top hold, FF                        +11.2 ps        +7.4 ps         +8.2 ps         +7.2 ps
Flat setup, 800 ps, SS              -11.2 ps        +25.1 ps        +30.2 ps        +31.7 ps
Flat hold, FF                       +6.7 ps         +7.0 ps         +7.0 ps         +7.0 ps
Flat setup, 869.5 ps, SS            not run         not run         +99.7 ps        +101.2 ps
Skew across the hierarchy, SS/FF    69.1 / 50.2 ps  42.9 / 32.1 ps  59.8 / 43.5 ps  58.3 / 42.2 ps
SLVT, logic, partition / top        not recorded    7.60% / 0.37%   5.61% / 1.26%   5.61% / 2.16%
==================================  ==============  ==============  ==============  ==============

The worst partition path is still a reset path (+19.5 ps), now through
four SLVT buffers, with its capture register clocked 38 ps before the
mean arrival.

Band cut count
==============

No placement move of the band was made. ``scripts/cut_count.py`` on the
top's global placement gives a most crowded cut of 961 nets (at
x = 530 um), against 916 in a build of the same RTL at 869.5 ps and 956
in R10, and global routing of the top ends with no overflow.

Spare flops after placement
===========================

The spares stage gives each spare flop of the top's band the clock of most
of its nine nearest registers after the first global placement. At 800 ps
the incremental placement drew the top's 95 ``fab_clk`` registers from
x = 41 to 204 um into 41 to 177 um, and two band spare flops on
``fab_clk`` (``spare_band_03`` and ``spare_band_06``) ended among
``ctl_clk`` registers, which the spare check failed. The placement stage
now takes the vote again after its incremental placement, moves both to
``ctl_clk``, and stitches the chains again by clock and place (commit
2da5bee): 20 ``ctl_clk`` chains of 363 or 364 flops and one ``fab_clk``
chain of 99, and ``make check-spares`` passes at both levels.

Not checked here
================

The sign-off figures of these layouts are in the sign-off record of the
grade. The start's overflow was not kept, because its build folder was
reused, and the start was built once, so its figures have no second run.
