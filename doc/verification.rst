.. ----------------------------------------------------------------------
.. verification.rst   Testbench, its runs and its mutant record
.. ----------------------------------------------------------------------

=========================
Selayar-ADU testbench
=========================

.. sectnum::

The testbench drives ``adu_top`` at its ports only and checks it against a
reference model written from the Selayar-ADU interface specification. It
models the four fabric ports, the sixteen controller links with their
credits and memory modes, and an AHB-Lite master. Sign-off runs it in
Verilator on the RTL and on both netlists, and the four-state simulator runs
it in CI.

Structure
=========

The bench is made of the files in the table below.

========================  ======================================================
File                      Contents
========================  ======================================================
``adu_tb.sv``             clocks, resets, the design, the tests and the end of
                          a run
``adu_ref_pkg.sv``        error count, random numbers, request and element
                          records, and the scoreboard with its table image,
                          mapping, order and completion checks
``adu_link_pkg.sv``       controller of one link: credit return, memory mode
                          and the checks on each command
``adu_port_pkg.sv``       fabric port driver
``adu_ahb_master.sv``     AHB-Lite master with its protocol checks
``adu_macro_watch.sv``    second top of the four-state runs only: macro access
                          counts, the refill check of the workload and the
                          queue macro collision check
========================  ======================================================

Runs
====

The design description lists twelve runs, the most that sign-off takes.
They are given in the table below.

=========================  ===================================================
Run                        Covers
=========================  ===================================================
``+test=workload``         throughput of four streamed links and of one link
                           with a macro backlog, and the access rates for power
``+test=latency``          latency of normal, compute and all-channel requests
                           on every link
``+test=registers``        registers, table halves, channel selection and a
                           table write with its region in flight
``+test=credits``          full bank queues, credits at zero, the use of a
                           credit two edges after its pulse, backlog drain
                           rates and crossbar credits
``+test=ordering``         no open row after reset, same-address entries, the
                           pass limit, compute order and batches, refill
                           collisions, batch close, and the refill wait of
                           every link
``+test=passlimit``        the row-hit lookahead and its limit of 4 passes
``+test=allchannel``       all-channel operations from several ports, with a
                           link short of credits and behind a long batch
``+test=reset_ctl``        ``ctl_rst_n`` alone in mid-traffic
``+test=reset_fab``        ``fab_rst_n`` alone, with abandoned AHB transfers
``+test=reset_both``       both resets together
``+test=random +seed=1``   mixed random traffic on random tables
``+test=random +seed=2``   the same with another seed
=========================  ===================================================

``make sim`` runs the twelve runs on the RTL in the four-state simulator,
with ``ctl_clk`` at 869.5 ps, and prints the verdict and time of each. A
single run is ``make sim-NAME``, named after its plusargs (``make
sim-reset_ctl``, ``make sim-random_seed2``). A run that failed is run again
at the next call. Sign-off runs the same list at the period of its
configuration, 869.5 ps under ``adu_chan`` and ``adu_top`` and 800 ps under
``adu_chan_1250`` and ``adu_top_1250``.

``make sim-w2`` repeats the ordering, pass-limit, credit, all-channel and
random runs on a copy of the RTL built at *W* = 2, where the row-hit
lookahead acts.

End of a run
============

Every check counts its errors and prints the first 40. A fault of the
reference model itself, such as a command that matches no element, a
lockstep fault, a pass beyond the limit, a missing refill in the workload
or a queue macro collision, also raises ``$error``. The outcomes of a run
are given in the table below.

=======================================  ================  ===========
Outcome                                  Last BENCH line   Exit status
=======================================  ================  ===========
no error                                 ``BENCH PASS``    0
errors of the checks                     ``BENCH FAIL``    1
an ``$error`` of the reference model     ``BENCH FAIL``    1
the watchdog at 20 us                    ``BENCH FAIL``    1
=======================================  ================  ===========

A failing run ends with ``$fatal``, so its exit status is 1 even where only
the bench's own checks fired. A simulator that stops at its first
``$error``, as sign-off's does, ends such a run before any BENCH line, with
a non-zero status. Release 1.0 ended a failing run with ``$finish`` and
exit 0 unless ``$error`` had fired.

Runs that must fail
===================

A run is rejected when it exits with 1, prints ``BENCH FAIL`` and no
``BENCH PASS``, and holds the expected error. Exit 0 after ``BENCH FAIL``,
a crash or a missing simulator is not a rejection. The cases of CI are
given in the table below.

==================================  =============================================  ==========================================
Target                              Bad input                                      Expected error
==================================  =============================================  ==========================================
``sim-bench-faults``                ``+fault=duplicate``, ``lockstep``,            one each, from
                                    ``credit``, ``error_short`` and                ``tests/cases/bench_faults.txt``
                                    ``error_long`` in the bench's own models
``sim-bench-faults-fail-case``      a fault that the bench lacks, and the credit   the runner itself fails, on no BENCH FAIL
                                    fault with ``exit_zero``                       and on exit 0
``sim-workload-fail-case``          credits held too briefly for a backlog         no read of a queue macro
``sim-w2-fail-case``                pass limit raised to 7, at *W* = 2             oldest entry passed 5 times
``sim-collision-fail-case``         refill read address taken from the write side  queue macro collision
``sim-refill-fail-case``            refill pick fixed to the lowest bank           oldest element not issued in 35 cycles
``sim-w2-open-row-fail-case``       row 0 open after reset, at *W* = 2             no open row after reset
==================================  =============================================  ==========================================

With ``+fault=credit,exit_zero`` the credits run prints ``BENCH FAIL`` and
exits 0. The fault runner of release 1.0 took that run as rejected, and the
present one reports it as not rejected and fails.

Mutants
=======

Sign-off's mutants check draws 30 mutants over all modules and 20 in control
logic at each level. The release 1.0 runs left the survivors given in the
table below.

=========  ======  ============================================================  ============================
Level      Number  Change                                                        Answer
=========  ======  ============================================================  ============================
adu_chan   5       ``chan_rrpick.sv:42``, ``|request`` stuck at 0 in the refill  killed by the refill wait
                   pick of pseudo-channel 1                                      (section 5.1)
adu_chan   94      ``chan_cfg.sv:95``, ``table_access`` inverted as the enable   no effect at any port of
                   of ``read_half``                                              ``adu_top`` (section 5.3)
adu_chan   100     ``chan_queue.sv:92``, ``~valid[s]`` stuck at 1 in the slot    no effect at *W* = 1
                   write select                                                  (section 5.2)
adu_top    90      ``chan_queue.sv:248``, ``write`` stuck at 0 in ``hit_hold``   no effect at *W* = 1
adu_top    95      ``chan_queue.sv:248``, ``hit`` inverted in ``hit_hold``       no effect at *W* = 1
adu_top    103     ``chan_rrpick.sv:42``, as number 5, in ``u_chan1``            killed by the refill wait
adu_top    108     ``chan_queue.sv:291``, ``open_valid`` stuck at 1              no effect at *W* = 1
adu_top    111     ``chan_cfg.sv:95``, ``table_access`` stuck at 1 as the        no effect at any port of
                   enable of ``read_half``                                       ``adu_top``
=========  ======  ============================================================  ============================

Refill wait
-----------

A queue with a free window slot and an entry in its macro is refilled, one
refill a class a cycle (interface specification, section 6.1), but the order
among waiting queues is not given. The stuck pointer makes the refill pick
take the lowest waiting bank every time, so a high bank can wait as long as
lower banks keep asking. No run of release 1.0 had several queues waiting at
once for long.

The refill wait case at the end of ``+test=ordering`` runs on each of the 16
links in turn. Four banks hold five entries each, four of them in the
macro, while 90 single entries stream into banks 4 to 14 and one into bank
15. Each arrival meets a refill on the window write bus, so it waits in the
macro for a refill of its own. The link gets a credit in every cycle. The
oldest element of the link must then issue within 35 cycles. That is 16
cycles for its refill behind the other queues of the class, 3 for the refill
itself and 16 for the round robin over the banks (interface specification,
section 6.3). A refill pick that takes queues in turn, or the oldest waiting
entry first as the protocol models do (Selayar-ADU protocol models, section
4), meets the bound, and a fixed order does not. In the design the oldest element stays
oldest for at most 7 to 11 cycles. With the refill pick held at the lowest
bank, the element to bank 15 stays oldest for 75 to 78 cycles on every
link (``make sim-refill-fail-case``).

Mutants with no effect at W = 1
-------------------------------

The design is built at *W* = 1, where each queue's window holds one entry.
Four survivors change only what a deeper window would use, as given in the
table below. The same change, made in every queue of a copy of the RTL
built at *W* = 2, fails ``+test=ordering``, the last one only since the case
"no open row after reset" was added.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Change
     - Why it has no effect at *W* = 1
     - First error at *W* = 2, ``+test=ordering``
   * - ``~valid[s]`` stuck at 1 (chan 100)
     - The window write bus writes a queue only when its slot is free, since
       a refill read holds the slot and an arrival needs a free one.
     - a valid slot is written over, so a row-0 entry passes an older one
       (case "no open row after reset")
   * - ``write`` stuck at 0, ``hit`` inverted (top 90, 95)
     - The row-hit flag only chooses among the window entries, and a window
       of one entry leaves no choice. The partition's own run proved that
       the second change alters no output.
     - the order breaks the pick rule (cases "same address" and "no open
       row after reset")
   * - ``open_valid`` stuck at 1 (top 108)
     - The open-row flag only feeds the row-hit flags of window entries, as
       above. The partition's own run proved the same of a flag never set.
     - row 0 counts as open after reset and an entry to it passes an older
       one (case "no open row after reset")

Configuration read half
-----------------------

``read_half`` keeps the half bit of a table read until the read data leave
with ``cfg_ack``. Both mutants also load it from the registered ``cfg_addr``
in other cycles. The top's configuration bus loads a new ``cfg_addr`` only
while no partition access is outstanding, or after a ``fab_clk`` reset has
abandoned one, whose read data the top then drops (interface specification,
section 10). So ``read_half`` holds the half of the access whenever its
data are used, and no port of ``adu_top`` shows the change. At the
partition's own ports it would show if ``cfg_addr`` changed while a read
waits for the table, which the top never does. Sign-off runs the partition
through the top's bench, which may not reach inside the design, so these two
stay listed as survivors. A copy of the RTL with each change passes all
twelve runs in four states.

The slave's open term
---------------------

With the AHB-Lite slave's reset from the bus inputs (run record R26) the
top's draw holds mutant 13, ``adu_ahb.sv:87``, ``open`` stuck at 1, which
survives. The term only gates the take; a take in the ``case`` branch is
read in IDLE and ERROR_LAST alone, where ``open`` is 1, and in reset
``open`` is 1 anyway. What the mutant changes is the load of ``hs_addr``
and ``hs_write`` at an address phase seen while the slave holds a data
phase. The slave's ``ahb_hreadyout`` is low in every state but IDLE and
ERROR_LAST, and during its data phase the bus's ``ahb_hready`` is that
``ahb_hreadyout``, so no such address phase is taken on a bus that keeps
AHB-Lite. ``make open-bus`` proves the slave with the term held at 1 equal
to the RTL from reset with ``ahb_hready`` tied to ``ahb_hreadyout``
(``tests/cases/open_bus/adu_ahb_bus.sv``), and ``make
open-bus-fail-case`` shows the two differ with ``ahb_hready`` free. No bench
run can catch it; it stays listed as a survivor. On this draw the top
catches 29 of 30 (96.7%) and 16 of 20 control mutants (80%), with
survivors 13, 90, 95, 108 and 111, and the partition 30 of 30 and 18 of
20, with survivors 94 and 100 (run record R26).

Results
-------

The mutants check was run again with the present bench, on the draw of
release 1.0, at both levels. Its figures are given in the table below.

=========  ===========================  ===========================  =====================
Level      All, caught of 30            Control, caught of 20        Survivors now
=========  ===========================  ===========================  =====================
adu_chan   29 (96.7%), now 30 (100%)    18 (90%), now 18 (90%)       94, 100
adu_top    30 (100%), now 30 (100%)     15 (75%), now 16 (80%)       90, 95, 108, 111
=========  ===========================  ===========================  =====================

Mutants 5 and 103 are caught by ``+test=ordering``, each on the links of
its pseudo-channel. Other draws (``--seed``) were not run. The coverage
check, run again at both levels, gave the figures of release 1.0: 99.5% of
lines and 99.4% of branches at the partition, 98.6% and 98.5% at the top.

Release 1.2 tests
=================

From release 1.2 the slave answers a transfer to an unmapped address with
one wait state and the two-cycle ERROR response (interface specification,
sections 9.1 and 9.2). Release 1.2's tests extend four existing runs, so the
run list is unchanged. They are part of the bench in ``tb/``, which is
locked for sign-off, together with release 1.3's cases in the same four
runs. These set UNMAPPED in ADU_STATUS by a read and a write in each
unmapped range, read it back, clear it by a write of 1 and keep it through
a write of 0, take an unmapped transfer with and after a clearing write,
and read ADU_STATUS during and after each reset and in mid-traffic. ADU_ID
is checked against 0x4144_5503. ``make sim`` runs all of them on the RTL.

AHB-Lite master
---------------

The master records ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` in
every data-phase cycle. Its protocol check takes an ERROR as legal when
wait states with ``ahb_hresp`` low are followed by exactly two cycles with
``ahb_hresp`` high, the first of them with ``ahb_hreadyout`` low. It
reports an ERROR without its first cycle, a first ERROR cycle that is not
followed by the second, and ``ahb_hrdata`` other than 0 in a wait state,
in either ERROR cycle or on an idle bus. It requires known read data in the
last cycle of a read with OKAY and the register's value in the last cycle
of a transfer at ADU_STATUS, read or write, and does not check
``ahb_hrdata`` in the last cycle of a crossing write, where the interface
specification leaves it free. The master can also start a transfer in
the last cycle of the one before, so that it is taken at the edge that
completes it, and can drive IDLE or BUSY with ``ahb_hsel`` high, alone or
in the last cycle of a transfer.

ADU_ID is compared with the value of the register table, which the bench
keeps apart from the design's own constant.

Checks
------

An unmapped transfer must show exactly the cycles of the interface
specification's table, with ``ahb_hrdata`` 0 in all three. One taken at
edge *F* after ``fab_rst_n`` rises waits one cycle more, so that its ERROR
falls in cycles *F* + 2 and *F* + 3. Every unmapped write is followed by a
read-back of ADU_CTRL and of table entry 0/64, whose addresses an unmapped
write would reach if the decode dropped address bit 14 or 15. A half-1
write to that entry then shows what the holding register held. The checks
of each run are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``+test=registers``
     - ADU_ID is read with and without upper address bits. Two writes to
       it must get OKAY and leave ADU_ID and ADU_CTRL as they were. A
       half-1 write as the first table access after reset must give its
       entry 0 as the low half. Unmapped reads are taken at both ends of
       both ranges, and ten unmapped writes between the halves of a table
       write. IDLE and BUSY with ``ahb_hsel`` high, to unmapped addresses
       and as writes to ADU_CTRL, alone and in the second ERROR cycle of
       an unmapped transfer, must get a zero-wait OKAY and write nothing.
       Transfers are taken back to back as mapped then unmapped, unmapped
       then mapped, and unmapped then unmapped. A read and a write in each
       unmapped range are taken in mid-traffic.
   * - ``+test=reset_ctl``
     - During the reset, reads of ADU_ID and writes of ADU_CTRL must get an
       ERROR of legal form, and unmapped transfers an ERROR at once or
       after one wait state, each with ``ahb_hrdata`` 0. After each of four
       resets in mid-traffic, ADU_ID is read until it completes with OKAY
       and 0x4144_5503, and one unmapped transfer is taken at the edge that
       completes that read, a read and a write in each range over the four
       resets. After the first reset the holding register must be 0.
   * - ``+test=reset_fab``
     - Sixteen ``fab_rst_n`` pulses in mid-traffic are each followed by one
       unmapped transfer, a read and a write in each range taken at each of
       *F*, *F* + 1, *F* + 2 and *F* + 3. The holding register must keep
       the half 0 written before the first pulse.
   * - ``+test=reset_both``
     - With ``ctl_rst_n`` still low, ``fab_rst_n`` is released three times.
       A table half-1 write taken at *F* and an ADU_CTRL write taken at
       *F* + 1 must each get an ERROR of legal form no earlier than cycle
       *F* + 2, and the table entry must be unchanged after the reset. An
       unmapped write taken at *F* must get its ERROR in cycles *F* + 2
       and *F* + 3. Four resets of both follow, with
       ``ctl_rst_n`` released three ``fab_clk`` cycles ahead of
       ``fab_rst_n``, each with one unmapped transfer taken at *F*. The
       holding register must be 0 afterwards.

During a ``ctl_clk`` reset the specification gives an unmapped transfer
both the ERROR at once and its wait state, so the bench accepts either. It
gives no bound on the wait states of a held mapped transfer with the
``ctl_clk`` side in reset, so the bench accepts any up to its limit of 400
cycles. The ``ctl_clk`` resets after the first one in ``+test=reset_ctl``
and ``+test=reset_both`` run with traffic that holds no all-channel
operation, because the scoreboard expects the closing switches of such an
operation even while the reset reaches the partitions.

Runs that must fail
-------------------

The master keeps two faults for runs that must fail. With
``+fault=error_short`` it sees the first ERROR cycle as a wait state, and
``+test=registers`` must then fail with ``ERROR to ... without its first
cycle``. With ``+fault=error_long`` it sees the first wait state as an
ERROR cycle, and the run must fail with ``first ERROR cycle to ...
followed by hreadyout 0 hresp 0``. ``make sim-bench-faults`` runs both with
the bench's other faults. No target of the present Makefile runs the bench
on RTL without the change that it tests. That run was made on the patched
copies of releases 1.2 and 1.3 (``make eco-sim-fail-case``), and release
1.3's commit d532cd5 still has it.
