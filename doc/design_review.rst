.. ----------------------------------------------------------------------
.. design_review.rst   Review findings on the plan and their cover
.. ----------------------------------------------------------------------

==============================
Selayar-ADU design review
==============================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it, and each fault is reported
with the case that shows it. Every
finding was fixed in the plan, and no requirement was eased. A critical
finding hangs the block or corrupts data, a major one misses a target or an
ordering rule, and a minor one is a layout fault that a check would have
caught late.

Section numbers below refer to the Selayar-ADU interface specification
(interface) and the Selayar-ADU specification (specification). A covering
test is a run ``+test=NAME`` of the top testbench, one of the two Murphi
models in ``model/`` (the message model and the issue-pipeline model) or a
sign-off check.

First review
============

The findings of the first review are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - critical
     - At *W* = 4 a bank backs up past its window behind a compute batch.
       Each later command then needs both a payload read and a refill read
       from the single read port of its queue macro, so the bank issues one
       command every two cycles.
     - The window holds whole 64-bit entries and the command is muxed from
       flops, so an entry is read from its macro only once, when it refills
       the window (interface 6.1).
     - ``+test=workload``, whose ``cmd_per_kcycle`` must be at least 990
       after a 16-cycle credit stall (1000 measured). ``+test=credits``,
       which drains a single-bank backlog at the stated rate. The
       issue-pipeline model at *W* = 1 and 2.
   * - DR-2
     - critical
     - Two ports offer all-channel operations in one cycle while the
       channels' round-robin pointers favour different ports, so neither
       wins all eight outputs and both ports hang. A lone operation can also
       starve, because normal traffic takes each credit as it returns.
     - One all-channel arbiter takes one operation at a time, round robin
       over the ports. While it is pending no channel grants a normal
       element, and each keeps the credit it holds (interface 5.2).
     - ``+test=allchannel``, with operations from two and from
       four ports at once under streaming traffic. The deadlock check of the
       message model.
   * - DR-3
     - critical
     - A plain AND of ready through pipelined flights gives a go that stays
       high for several cycles. A partition that reaches the next
       all-channel operation early takes the stale go and issues it alone,
       while a partition held up on a link without credit never sees go, so
       its channel hangs.
     - A sense-reversing barrier. Ready and go carry the phase of each
       partition's all-channel count, and go is taken only at a new phase
       (interface 7.1).
     - ``+test=allchannel``, back to back with one partition held by a
       withheld link credit. The message model, which fails with the phase
       compare removed (``make model-fail-case``).
   * - DR-4
     - critical
     - An AHB-Lite table write during a long ``ctl_clk`` reset is held until
       the reset ends and then lands late, or twice if the acknowledge is
       cleared during the crossing. After a short ``fab_clk`` reset, the
       first access sees the previous acknowledge and completes at once, so a
       read returns stale data and a write is lost.
     - Each half of the handshake is reset by its own reset and by a
       synchronized copy of the other. Transfers get ERROR while the
       ``ctl_clk`` side is in reset, and a new request waits for the
       acknowledge to be seen low (interface 9.1 and 10).
     - ``+test=reset_ctl``, ``+test=reset_fab`` and ``+test=reset_both``,
       each in mid-traffic with an access in the first cycle after
       the reset.
   * - DR-5
     - major
     - A link that holds one credit at go is out of credits after the first
       switch and sends the next one about 24 cycles after the other fifteen
       links. A link in a compute batch of its own is already in
       all-bank-PIM mode at go and would need another sequence.
     - ``bar_ready`` needs both links in single-bank mode and 5 credits on
       each, enough for the whole lockstep sequence (interface 7.2).
     - ``+test=allchannel``, with one link short of credits. A testbench
       assertion in every run that all sixteen links drive each all-channel command in
       the same cycle.
   * - DR-6
     - major
     - A partition with 40 compute commands queued and no earlier normal
       request raises ready for an all-channel operation at once. The
       computes still queued at go then issue after the operation, or the
       batch's closing switches undo its mode.
     - ``bar_ready`` waits until every earlier element of both classes has
       issued and any open batch has been closed (interface 7.2).
     - ``+test=allchannel``, with 40 compute commands ahead of an
       all-channel operation. The message model.
   * - DR-7
     - major
     - With ready raised after enqueue and a station on each barrier flight,
       the compute command of an all-channel operation left at edge 17,
       against the limit of 14.
     - ``bar_ready`` rises one edge after the partition input register when
       nothing earlier is pending, and the pick reads only flops. The edges
       are 10, 12 and 14 (specification 3.3 and 8.3).
     - ``+test=latency``, on the farthest channel with queues empty
       for a normal request, a compute request and an all-channel operation.
   * - DR-8
     - major
     - Sequential reads to one bank and row. Eligibility computed from state
       registered before the last pick still shows the head that has just
       issued, so it issues twice, or the bank is masked every other cycle
       and the rate halves.
     - Each bank registers its current candidate and the one that follows
       if it issues, with the open row updated, and the grant selects
       between them. Credits are compared against picks still in flight.
     - The ``+test=workload`` figure. A scoreboard check in every run that
       no command issues twice. The issue-pipeline model.
   * - DR-9
     - major
     - A 93 x 116 um partition at 63% leaves 4,970 um2 for cells beside the
       macros' 1,826 um2. The scan flops of whole-entry windows and the
       other cells already take about 7,980 um2 at synthesis, before hold
       buffers and growth.
     - The outline is derived in the floorplan stage from the netlist, as
       the cell area with scan flops and 8% growth plus the macros, over 63%
       less the taps' share, at a height of 1.25 times the width. At
       *W* = 1, with 8,411 flops, this gives a partition of 93.69 x
       116.91 um and a die of 830.63 x 158.22 um (specification 8.1 and
       8.2, run record R03).
     - The project's floorplan check (``make check-floorplan``), which
       passes on the placed partition at 60.8% utilization. The routed
       partition is at 62.8% (run record R03).
   * - DR-10
     - major
     - A partition draws about 1.9 W/mm2. With one source point a bump and
       bumps 50 um apart, the top's grid alone reads about 3.2%, against the
       1.8% then left to it, while a partition's own drop is near 0.2%.
     - The split is now 0.5% in the partition and 2.0% on the top, with a
       bump pitch of 40 um and each bump given as points on the M9 straps
       under its pad (specification 5.4 and 8.5).
     - Sign-off's IR check at both levels. The top's estimate sits at its
       2.0% share (specification 8.5).
   * - DR-11
     - minor
     - With the partitions on the south edge, the top's 1,184 ``cmd_*``
       ports have no room for the buffers that the electrical check needs,
       and a top pin placed on a partition pin becomes a short once it is
       buffered.
     - A strip of about 4 um south of the partitions holds those buffers,
       with the top's pins just below the partition pins (specification
       5.1).
     - Sign-off's electrical and routing checks at the top.
   * - DR-12
     - minor
     - A table macro centred on the north edge covers x 38.1 to 54.9 um, so
       the clock pin at the centre lands on it and the clock root runs 42 um
       down M5 before its first buffer.
     - The table macro moves to the north-west corner, mirrored, and the
       middle of the north edge holds the clock, ``in_*`` and ``cfg_*`` pins
       (specification 5.3).
     - The project's floorplan check of pin sides and macro orientation
       (``make check-floorplan``), which passes. The partition's tree is
       built from the clock pin at x = 46.86 um, clear of the table macro,
       with 216 ps of insertion delay and 52 ps of skew at SS (run record
       R03).

Second review
=============

A second review of the revised plan found the four cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - critical
     - An arriving entry whose class's window write bus is taken by a refill
       is written only to the queue macro. If its queue's window is empty and
       nothing else issues from that queue, no refill is ever started, the
       entry waits in the macro for good and the partition hangs behind it.
     - Any queue with a free window slot and an entry waiting in its macro is
       refilled, one refill a class a cycle, whether or not the queue has
       just issued (interface 6.1).
     - ``+test=ordering``, with an arrival that meets a refill into an
       empty window. The issue-pipeline model, which must reach this
       collision.
   * - S-2
     - major
     - A steady stream of open-row hits in one bank lets row-grouping
       lookahead pass the oldest entry, a row miss, at every pick, so that
       entry waits for as long as the stream lasts.
     - An entry may pass the oldest entry of its queue at most 4 times, after
       which only the oldest entry may issue from that queue (interface 6.3).
     - ``+test=ordering``, in which the testbench counts the passes of each
       oldest entry; at the chosen *W* = 1 no entry can pass another, so the
       bench reaches no pass. The issue-pipeline model at *W* = 2 reaches the
       limit.
   * - S-3
     - critical
     - A ``ctl_clk`` reset during a compute batch returns the issue stages to
       single-bank mode while the memory stays in all-bank-PIM mode, and the
       link credit counts no longer match the slots that the controller has
       free. Normal commands then reach a memory in PIM mode, and a link can
       overrun the controller or stall.
     - The controller's link logic is reset with the block, and credits
       restart at zero. After every ``ctl_clk`` reset all sixteen links send
       a switch to all-bank and a switch to single-bank in lockstep through
       the barrier, and ``req_ready`` rises only after it (interface 6.5 and
       6.6).
     - ``+test=reset_ctl``, with the reset in mid-batch and the memory
       model's mode kept through it. It checks the lockstep sequence before
       ``req_ready`` rises and that no command is sent without a credit.
   * - S-4
     - major
     - All-bank compute commands of one pseudo-channel can sit in different
       bank queues, and the plan gave no order among them, so the pick's
       bank rotation could run a later PIM operation ahead of an earlier one.
     - The compute commands of a pseudo-channel issue in arrival order,
       whichever bank queue holds them (interface 6.2).
     - ``+test=ordering``, with compute entries in two banks. The
       issue-pipeline model.
