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
     - ``make sim-w2``: the top testbench on the RTL built at *W* = 2, with
       ``+test=ordering`` and ``+test=passlimit``, an endless row-hit stream
       in which the oldest entry must issue after at most 4 passes and the
       limit must be reached. ``make sim-w2-fail-case`` raises the limit in
       a copy of the package and must fail. At the chosen *W* = 1 the same
       test checks that no entry is passed. The issue-pipeline model at
       *W* = 2 also reaches the limit.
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

Changes at RTL freeze
=====================

The plan's changes at RTL freeze (specification section on the outline, the
band and the macro clocks) were reviewed from the requirements and the
changed plan, and the five findings in the table below were fixed in the
plan before any RTL or layout change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F-1
     - major
     - With each channel's credit counter above its partition and the
       all-channel arbiter at the centre, the pending state and the hold
       bits cross the band twice, and an all-channel compute command leaves
       at edge 18 instead of 14. Granting from a delayed copy of the credit
       state lets a channel spend its last credit on a normal element while
       its bit is in flight, and an element is lost.
     - The arbitration (per-channel arbiters, credit counters, all-channel
       arbiter, barrier and completion counters) stays at the centre. Only
       each channel's element output register and flight registers move
       above its partition.
     - ``+test=latency`` on the farthest channel (10, 12 and 14 edges),
       ``+test=allchannel`` under streaming traffic, both Murphi models.
       No RTL change was made. Placement groups for the moved registers
       were tried and dropped (run record R10); the top places its band
       logic by its connections.
   * - F-2
     - major
     - With completion counters at the ports the cut beside the centre
       keeps about 950 nets, which at the first pass's density needs a band
       of 28.5 um and a die of about 125,200 um2 against 120,000 um2.
     - Completion counters stay at the centre, long buses route on M6 over
       the partitions, and the cut is counted from the netlist and the
       global route.
     - Run record R10 (cut count, global-route overflow by layer, band
       height) and sign-off's ``die_area_um2`` goal.
   * - F-3
     - major
     - A macro clock pin costs 3.1 mW at 1.15 GHz, and the table clock runs
       for every request, so a gated partition still draws about 28 mW with
       a macro backlog, and the drop scaled from R08 stays near 2.8%.
     - The supply path into the partitions is improved as well as the
       macro clocks gated.
     - Sign-off's ``power`` and ``ir`` checks at both levels, with the power
       breakdown and the drop map's worst points in run record R09.
   * - F-4
     - major
     - A 16-cycle credit stall queues one entry a bank, which the window
       flops hold at *W* = 1, so the workload measures throughput without a
       single refill and the power activity has the queue macro clocks idle.
     - The workload has two intervals. A stream interval keeps the plan's
       traffic shape on all four ports. A backlog interval then sends all
       four ports into one pseudo-channel and withholds its link's credits
       until each of its 16 bank queues holds at least four entries, since
       a port holds at most 16 requests outstanding and four links cannot
       be filled to four entries a bank at once; the credits are then
       returned at once and the figure is taken over the following
       cycles. The power activity comes from that run.
     - ``+test=workload`` with the macro watch's assertion that a refill
       occurs at least every 100 cycles of the measured interval, and
       ``cmd_per_kcycle`` of at least 990 (1,000 in R09).
       ``make sim-workload-fail-case`` shows the assertion failing without
       the backlog.
   * - F-5
     - minor
     - 830.63 x 144.5 um is 120,026 um2, over the goal, and two 33.6 um
       queue macros cannot stand in the south half of a 116.91 um partition.
     - The die is at most 144.46 um tall, and the queue macros stand below
       the table macro on the west edge, as built.
     - Sign-off's ``die_area_um2`` goal and ``make check-floorplan``.

Implementation of the changes
=============================

The implementation of the band and of the macro clock gates was then
reviewed from the requirements, the changed plan and a description of the
change, by a reviewer who had no part in it. The description proposed to
move the crossbar's output station ahead of the channel multiplexers. The
findings are given in the table below. Five cases were worked without a
fault: normal latency and order (C-6), back-to-back grants with a skid
refill (C-7), the all-channel grant with the last credit (C-8), scan shift
through the macro clock gates (C-10) and a table write while a read is
pending (C-12).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C-1
     - critical
     - With a port's input registers above its pins and the arbiter at the
       centre, the request bits reach the centre and the grant returns to
       pop the input register in the same cycle, two flights of about
       317 um. Registering the grant instead would duplicate an element.
     - No RTL change. The crossbar's input control registers (valid,
       channel, all-channel, skid valid) are placed with the arbitration at
       the centre, and only the element data registers of each port above
       its pins. Every flight in a cycle then goes one way: the walker's
       valid to the centre, and the load enable from the centre to the data
       registers.
     - The slack of the top's sign-off and of flat timing (run record
       R10). The placement groups were tried and gave a larger cut than
       placement by connection (run record R10), so they are not used.
   * - C-2
     - major
     - A port's element bus to the farthest channel's output register is
       about 674 um in one cycle, and a station to relieve it would add a
       cycle to the all-channel latency (15 edges).
     - Kept as one cycle, since the crossbar's output station already
       follows the multiplexer. If the path fails, near and far copies of a
       port's element registers are loaded on the same edge.
     - The top's setup slack at the slow corner (run record R10).
   * - C-3
     - major
     - The channel multiplexers are combinational, and wirelength alone can
       leave them at the centre, so a cut beside the centre would carry the
       channels' output buses again.
     - Tried: each channel's output and flight registers held above its
       partition during global placement. The most crowded cut then rose
       from 956 nets (placement by connection) to between 1,236 and
       2,535, so the groups were dropped.
     - The cut count from the placed DEF (run record R10).
   * - C-4
     - major
     - About 750 nets would remain in a 22 um band with about 800
       horizontal tracks on M4 and M6.
     - The long buses route on M6 over the partitions, and the count is
       taken from the placed DEF before the band height is set.
     - Global-route overflow by layer and the cut count (run record R10).
   * - C-5
     - minor
     - A denser M6 pitch across the whole die would take the band's tracks.
     - Dense M6 straps only over the partitions, found by query as the
       partitions' grid. The band keeps the core's pitch.
     - ``flow/lib/grid.tcl`` and run record R09.
   * - C-9
     - minor
     - A reset station on one branch of the crossbar could release a
       channel's flight registers after the centre, and an element granted
       in the first cycle would be lost.
     - The RTL is unchanged: the crossbar and the flight registers take
       the same synchronized reset, and each partition's reset passes one
       flight register.
     - ``+test=reset_ctl`` with an access in the first cycle after reset.
   * - C-11
     - minor
     - A queue macro's read and write clocks come from two gates, so a read
       and a write of one address in one cycle would depend on their skew.
     - By design a refill reads the oldest entry that only the macro holds,
       and an arrival writes a free slot. The two gates of a macro stand
       side by side.
     - The macro watch's assertion that no queue macro is read and
       written at one address in one cycle, run with every bench test;
       ``make sim-collision-fail-case`` shows it failing.
   * - C-13
     - minor
     - A queue read enable formed in the pick cycle must now meet the
       gate's setup at the gate's clock pin, earlier than the macro pin.
     - Kept as combinational enables, judged by the partition's setup slack.
     - The partition's sign-off slack (run record R09).

Unmapped addresses in release 1.2
=================================

Release 1.2 gives an AHB-Lite transfer to an unmapped address the ERROR
response and sets ADU_ID to 0x4144_5502. Before the patch was written, the
changed interface section was reviewed from the requirements and that
section alone, with cases worked through it: an unmapped transfer held over
a ``fab_rst_n`` release, back-to-back mapped and unmapped transfers, an
unmapped transfer while a table write is in flight, and one during and just
after a ``ctl_clk`` reset. The findings, their resolution in the interface
specification (section on the AHB-Lite slave) and their covers are given in
the table below. The covering tests are those of the release 1.2 testbench
patch (``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U-1
     - major
     - An unmapped transfer held over the ``fab_rst_n`` release cannot
       start its ERROR in its first data-phase cycle, and its hold cycles
       had no stated response.
     - The hold cycles are wait states with ``ahb_hresp`` low, and a held
       unmapped transfer gets its two ERROR cycles as the slave starts to
       run, at edges *F* + 2 and *F* + 3.
     - ``+test=reset_fab``: unmapped reads and writes taken at *F* to
       *F* + 3 in every range, cycle by cycle, with read-back.
   * - U-2
     - major
     - The hold window had no edges, so a transfer taken just after the
       release could complete with OKAY and be lost.
     - The window is stated: transfers taken at *F* and *F* + 1 are held,
       and the master must not start a transfer before *F*.
     - ``+test=reset_fab`` and ``+test=reset_both``: held transfers at
       *F* and *F* + 1. A transfer before *F* is not driven.
   * - U-3
     - major
     - A transfer taken while ``fab_rst_n`` is low completed with a silent
       OKAY.
     - Stated as a use the master must not make. Such a transfer
       completes with OKAY, takes no effect and reads 0.
     - None: the bench's master refuses to start a transfer while
       ``fab_rst_n`` is low.
   * - U-4
     - major
     - A held mapped transfer was both "performed" and subject to the
       ERROR while the ``ctl_clk`` side is in reset.
     - A held transfer is decoded at *F* + 2 like any other, so a mapped
       one gets ERROR if the ``ctl_clk`` side is then seen in reset.
     - ``+test=reset_both``: held table and ADU_CTRL writes with
       ``ctl_rst_n`` low get ERROR and leave the entry unchanged.
   * - U-5
     - major
     - A ``fab_rst_n`` during an ERROR response cuts it to one cycle.
     - Stated as a use the master must not make: ``fab_rst_n`` is asserted
       only while no transfer to the slave is in progress.
     - None: a rule for the system.
   * - U-6
     - major
     - A mapped write that gets ERROR because ``ctl_rst_n`` fell during its
       transfer may have been performed.
     - Stated: only a half-1 table write can stay performed, since the
       same reset restores ADU_CTRL and the holding register, and a master
       repeats a mapped write that got ERROR.
     - None: the outcome is left open by the specification.
   * - U-7
     - major
     - The holding register's value after a ``ctl_clk`` reset and before
       the first half-0 write was not stated.
     - Stated: 0 after power-up and after each ``ctl_clk`` reset, kept
       through ``fab_rst_n``.
     - ``+test=registers`` (unmapped writes between the halves, 0 after
       power-up), ``+test=reset_ctl`` and ``+test=reset_both`` (0 after a
       reset), ``+test=reset_fab`` (kept).
   * - U-8
     - minor
     - The reset ERROR and the unmapped ERROR were not tied to one form.
     - Every ERROR has ``ahb_hrdata`` 0, and a master tells the two apart
       by the address.
     - ``+test=reset_ctl``: mapped and unmapped transfers during the
       reset, and ADU_ID and an unmapped transfer after it.
   * - U-9
     - minor
     - The window after ``ctl_rst_n`` changes was loosely defined.
     - Stated: the outcome is decided at the edge at which a transfer is
       taken, and a transfer taken from the eighth edge on sees the new
       state.
     - None: no exact window is stated to test against.
   * - U-10
     - minor
     - The ERROR sentence, read alone, covered IDLE and BUSY transfers.
     - The rule is stated for transfers that are taken, and IDLE and
       BUSY get the zero-wait OKAY.
     - ``+test=registers``: IDLE and BUSY with ``ahb_hsel`` high to
       unmapped addresses, alone and in the second ERROR cycle.
   * - U-11
     - minor
     - A write to ADU_ID was undecided.
     - Ignored with OKAY.
     - ``+test=registers``: writes to ADU_ID.
   * - U-12
     - minor
     - Narrow writes take all 32 bits.
     - Stated: ``ahb_hsize`` is ignored and software uses word transfers.
     - None: the bench's master issues word transfers only.
   * - U-13
     - minor
     - Drivers written for the OKAY response will take bus faults.
     - The integration notes tell drivers to check ADU_ID and to access
       the mapped ranges only.
     - None: a document item.
   * - U-14
     - minor
     - The resets section and the integration notes kept the old
       behaviour.
     - Brought to release 1.2 with the AHB-Lite section.
     - None: a document item.

Spare cells and ADU_STATUS in release 1.3
=========================================

Release 1.3 places spare cells in the base layers of both levels and makes
its first change in metal alone: ADU_STATUS at 0x0008 with its sticky
UNMAPPED bit. The plan for it (specification, section on spare cells) was
reviewed from the requirements, the plan and the released design, with
cases worked through it. The findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H-1
     - major
     - Hold ``ctl_rst_n`` low and read 0x0008: the released slave sends
       every transfer taken while the ``ctl_clk`` side is in reset to
       ERROR at the edge at which it is taken, before the address is
       registered, so an OKAY would need a decode of the bus address on
       the 550 ps AHB-Lite input path.
     - A transfer at ADU_STATUS gets the ERROR at once while the reset is
       seen, like every other address, and ADU_STATUS is decoded from the
       registered address only.
     - ``+test=reset_ctl`` on the patched copy: ADU_STATUS read and
       written during the reset, in the first cycle after it and in
       mid-traffic.
   * - H-2
     - major
     - The change needs about 30 gates and one ``fab_clk`` flop, while a
       group offers two NAND2 and two NOR2, and the 91 ``fab_clk``
       registers are fewer than one band grid cell holds, so the grid
       gives the slave one ``fab_clk`` flop or none.
     - Four full groups at the register interface, three with
       ``fab_clk`` flops at the slave; NAND3 and NOR3 in the mix; the
       change mapped onto the placed base's spares before the base is
       frozen.
     - ``make check-spares`` (counts, clocks and reach), and the trial
       mapping of run record R19.
   * - H-3
     - major
     - An ECO that destroys and reroutes whole nets moves unchanged
       neighbours and clock trunks on M6 and M7 (release 1.2 touched 289
       nets and sign-off counted 468 rerouted), and a partition trial that
       froze only layers the partition never routes would pass whatever
       the router did.
     - The changed nets are routed in a scratch session with every other
       net held as special wiring, on M2 to M5, and spliced into the
       patched DEF; M6 to M9 stay frozen. The partition trial routes on M1
       to M4 and freezes M5 and above.
     - The ECO'd top's frozen check, 16 of 16 items with V5 to M9 and
       Pad frozen, and the partition trial's, 18 of 18 items with V4 and
       above frozen (run R20). Two changed nets that only gained pins had
       wiring on M6; they keep it as fixed wiring and the router joins
       the new pins to it.
   * - H-4
     - minor
     - Thirty groups cover only the band, while a strip buffer under
       partition 3 at about (363, 2.5) um lies 119 um from any group.
     - Buffer groups (two buffers, two inverters) at about 46 um along the
       channels, end columns and strip.
     - ``make check-spares``: buffer and inverter reach in the channels,
       end columns and strip.

Before the patch was written, the changed interface sections (AHB-Lite
slave, registers and resets) were reviewed by working cases through them:
each reset alone, idle and in mid-transfer, the first transfer after each
reset, back-to-back and pipelined transfers, transfers held at edges *F*
and *F* + 1, a write of 0, bits 31:1, and a clearing write meeting a
setting transfer. The findings and their covers are given in the table
below. The covering tests are those of the release 1.3 testbench patch,
which is part of ``tb/`` from release 2.0 and runs in ``make sim``. Its run
on the RTL without the change (``make eco-sim-fail-case``) is kept at
release 1.3's commit d532cd5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - major
     - With UNMAPPED set and ``ctl_rst_n`` falling between ``fab_clk``
       edges 39 and 40, a clearing write taken at edge 40 completes with
       OKAY and clears, because the slave sees the reset through a
       synchronizer 4 to 5 edges late, while the text said that every
       transfer gets ERROR during the reset.
     - The rule is stated by the edges at which the slave sees the reset,
       with the window of up to 8 ``fab_clk`` cycles after ``ctl_rst_n``
       falls in which an ADU_STATUS transfer can still complete.
     - ``+test=reset_ctl``: read and clearing write while the reset is
       seen. The window before the reset is seen is not tested.
   * - S-2
     - minor
     - Transfers at ADU_STATUS held at edges *F* and *F* + 1 after
       ``fab_rst_n`` had no stated cycles, and "one wait state" was wrong
       for a transfer taken at *F*.
     - OKAY in cycle *F* + 2 reading 0, the clear at edge *F* + 2, and
       "at least one wait state".
     - ``+test=reset_fab``: read and clearing write taken at *F* and
       *F* + 1 with UNMAPPED set before the reset.
   * - S-3
     - minor
     - "ADU_STATUS keeps its value through a ``ctl_clk`` reset" failed
       for an unmapped transfer during the reset, which sets UNMAPPED.
     - "Is not reset by ``ctl_rst_n``".
     - ``+test=reset_ctl``: UNMAPPED kept through the reset and set by an
       unmapped write during it.

The rule that a set wins over a clear on the same edge cannot be
exercised by a bench, because UNMAPPED is set only in the slave's state
ERROR_FIRST and cleared only in HELD or DATA, so the two never fall on one
edge. It is covered by proof instead: ``make set-wins`` proves a copy
of the slave with the clear tested ahead of the set equivalent to
the slave in ``rtl/`` from reset (equivalence exit 0), so the order of the
two cannot change any output. ``make set-wins-fail-case`` gives exit 1 on
a copy in which a write of 0 clears too. Both run in CI.

The 1,250 MHz speed grade in release 2.0
========================================

The plan of the speed grade (release 1.3's function closed at 800 ps in
the same outlines) was reviewed by working cases through it with the
released design's figures. The findings and their covers are given in the
table below. Run records R22 (the starting point), R23 (closure) and R24
(sign-off of both grades) hold the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J-1
     - major
     - One layout is signed off at both clocks. An SLVT swap in the routed
       ECO stage on the partition's worst hold path (+6.7 ps, against an
       SLVT flop's clock-to-output about 9 ps shorter at FF) would fail
       hold at 1,150 MHz as well, and 1,150 MHz setup passes only while
       flat setup at 800 ps stays above -69.5 ps.
     - A changed layout lands only with a whole SIGNOFF PASS of
       ``adu_chan`` and ``adu_top`` on it, recorded in that commit. The
       flow swaps no register, repairs hold after the tree's swaps, and
       finds the ECO stage's hold targets on the swapped cells. The
       grade's misses stand under ``adu_chan_1250`` and ``adu_top_1250``
       alone.
     - Whole runs of ``adu_chan`` and ``adu_top`` on the release 2.0
       layouts (R24): hold +6.7 ps at the partition at FF. Flat timing
       at 869.5 ps in ``make signoff`` and CI.
   * - J-2
     - major
     - The flat miss of release 1.3 at 800 ps lies inside a partition,
       with 55 ps of skew between ``head_epoch`` and ``cmd_data`` that
       the partition's own tree did not show, so balancing the top's tree
       against the partitions' would not help.
     - The starting point was timed per level and flat and the skew's
       source looked for. The skew that costs slack is 20.4 ps alone and
       flat; the 55 ps is the arrival spread before the common path's
       credit, and the extra flat loss came from the layout timer's
       allowance for gate inputs switching together, in three of the
       eight partitions. The partition's own miss at 800 ps was on its
       reset input, which the clock lever cannot move, and SLVT by query
       closed it.
     - R22 (sources measured one by one), R23, and ``make flat-timing``
       at 800 ps on every layout (+31.7 ps at SS on release 2.0's).
   * - J-3
     - medium
     - A placement lever would repeat the band groups that R10 measured
       and dropped (most crowded cut 1,236 to 2,535 nets against 956).
     - The band stays placed by connection, and no placement move of the
       band was made. The only placement change is a site of padding on
       each clock gate inside the partition.
     - Global routing without overflow at both levels (``make
       check-flow``). The most crowded cut of the grade's top at global
       placement is 961 nets, with no move of its own (R23).
   * - J-4
     - minor
     - The inside port budgets at 800 ps left out the 25 ps setup
       uncertainty.
     - Specification, section on the speed grade: 375 and 470 ps at the
       top, 255 and 370 ps at the partition, with the 520 and 405 ps
       outside budgets kept.
     - The constraints, which take the period from the mode, and flat
       timing at 800 ps, which times both levels' budgets together.
   * - J-5
     - major
     - The partition's outline, derived from the synthesized area, would
       grow by two sites with the grade's netlist and push the top over
       its 120,000 um2 goal.
     - Both outlines are fixed at release 1.3's dimensions in the
       floorplan scripts, and the top's floorplan stops if its computed
       die differs.
     - The die-area goals of both grades in sign-off (10,947 um2
       partition) and ``make check-floorplan-routed`` (utilization
       63.3%).
   * - J-6
     - minor
     - ``runs/signoff.csv`` held release 1.3's partition setup slack of
       +45.6 ps at 869.5 ps, and the record check allows 17.4 ps, so it
       would fail once the grade's layout lands.
     - The commit that lands a changed layout records the ``adu_chan``
       and ``adu_top`` rows again with ``--record``.
     - The record check of the whole runs (R24).
