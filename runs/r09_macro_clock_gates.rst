.. ----------------------------------------------------------------------
.. r09_macro_clock_gates.rst   Macro clock gates, the macro backlog and the partition's supply
.. ----------------------------------------------------------------------

=====================================================================
R09 Macro clock gates, the macro backlog and the partition's supply
=====================================================================

Commits 7800260 (RTL), 8cea943 (bench) and 8db997a (partition flow); the
figures below are from the partition's whole sign-off run on commit
4c5b58f, which gave SIGNOFF PASS with 28 checks passed.

Reasons for the RTL change
==========================

The IR reports of runs R07 and R08 put the top's static drop at 4.5 to
8.6% against 2.0%, and 39 mW of each partition's 46.8 mW (R06) was macro
power: every edge of every macro clock pin costs 1.345 pJ in the macros'
Liberty, every macro was clocked in every cycle, and sign-off adds the
specification's 2.2 and 1.8 mW to each macro on top (review finding F-3).
The RTL frozen at 6c59440 was changed in the memory wrappers alone:

* ``adu_rf_128x64``: the read clock passes ``u_read_gate`` (an
  ``adu_clk_gate``) enabled by the read enable, the write clock
  ``u_write_gate`` enabled by the write enable;
* ``adu_sram_256x64``: the clock passes ``u_gate``, enabled by a read or a
  write;
* every gate is held open by ``scan_en``, which is carried to the wrappers
  through ``chan_map``, ``chan_bankq`` and ``adu_chan``.

The bench, the four-state runs, the reset check, equivalence, scan shift
and the mutants pass as before (sign-off checks bench, gatesim, equiv,
mutants; CI's sim-xcheck and scan-shift).

Workload with a macro backlog
=============================

At *W* = 1 the earlier workload never wrote a queue macro (F-4). A port
holds at most 16 requests outstanding and a normal request is one element,
so four links cannot be filled to four entries in each of their 16 bank
queues at once. The workload therefore has two intervals: a stream
interval in the plan's traffic shape on all four ports, and a backlog
interval in which all four ports send into link 0 (``u_chan0``,
pseudo-channel 0) while its credits are withheld until each of its 16 bank
queues holds at least four entries, 127 cycles, after which they are
returned at once. The macro watch (``tb/adu_macro_watch.sv``) asserts that
a refill occurs at least every 100 cycles of the measured interval and
that no queue macro is read and written at one address in one cycle. It
gave, in the backlog interval:

=======================================  ===================
Access                                   Rate per cycle
=======================================  ===================
normal queue macro reads (refills)       1.000
normal queue macro writes                0.993
table macro reads                        0.994
=======================================  ===================

``FIGURE cmd_per_kcycle`` is 1,000 (goal at least 990). The power
activity of both levels comes from this run.

Partition layout
================

* The macro clock gates are taken off the clock net before clock tree
  synthesis, fed from the nearest ungated leaf-buffer net, swapped to
  ``ICGx2_ASAP7_75t_L`` and placed beside the macro clock pins
  (``flow/lib/clock.tcl``, ``detach_macro_gates`` and
  ``drive_macro_gates``).
* A 60 nm M5 obstruction over the queue macros' pin edge keeps the pin
  vias off the M5 straps, which removed 7 to 9 router violations there.
* Router violations left after detailed routing are rerouted net by net
  in up to two passes.
* The partition's M5 straps are 0.312 um wide (from 0.12 um), since the
  top's drop map showed the partition's current crossing its 0.12 um M5
  pieces at about 3.9 ohm per um.

Figures before and after
========================

The R06 run recorded only the total power; the macro share is the
estimate of run record R07. The other rows are from sign-off's power and
IR checks.

=======================================  ===========  =============
Figure                                   R06          R09
=======================================  ===========  =============
power, workload                          46.8 mW      23.48 mW
of it, macros                            about 39 mW  15.56 mW
of it, clock network                     --           2.44 mW
of it, sequential cells                  --           5.25 mW
of it, combinational cells               --           0.23 mW
internal / switching / leakage           --           10.31 / 1.91 / 0.66 mW
IR drop, worst                           0.39%        0.249% (1.74 mV, VSS)
setup WNS, sign-off                      +32.3 ps     +37.1 ps
hold WNS, sign-off                       +4.6 ps      +5.2 ps
setup / hold WNS, flow                   --           +31.6 / +7.4 ps
die area                                 10,953 um2   10,947 um2
placed cells (without taps and fill)     29,511       29,310
=======================================  ===========  =============

The worst VDD point is 1.37 mV at (31.32, 68.31) um, the worst VSS point
1.74 mV at the clock buffer ``clkbuf_leaf_16_ctl_clk`` (71.82, 26.46) um.
The figure of about 28 mW that the plan expected is bettered because the
queue macros' write clocks run only on arrivals and their read clocks only
on refills. Coverage is 99.52% of lines and 99.37% of branches (not covered:
``rtl/chan/chan_queue.sv`` lines 282 and 283, a branch that cannot act at
*W* = 1); sign-off's mutants are caught at 86.7% (26 of 30, at least 85%)
and its control mutants at 85% (17 of 20, at least 70%).

Not run
=======

The R06 layout was not given a power breakdown by class, so the "before"
column has the total and the R07 estimate alone.
