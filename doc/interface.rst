.. ----------------------------------------------------------------------
.. interface.rst   Ports, words, registers and ordering rules
.. ----------------------------------------------------------------------

=====================================
Selayar-ADU interface specification
=====================================

.. sectnum::

Selayar-ADU takes element requests from four fabric ports and issues HBM3-PIM
commands on sixteen pseudo-channel links, eight channels of two
pseudo-channels each. This document gives every port, word, register and
ordering rule that is seen from outside the block and at the boundary of the
channel partition ``adu_chan``. All times are in ``ctl_clk`` cycles unless
stated. Edge 0 is the rising edge of ``ctl_clk`` at which a transfer takes
place, and edge *n* is the *n*-th edge after it.

Clocks, resets and modes
========================

The clocks, resets and static test inputs are listed in the table below.

=============  ==========  ==================================================
Name           Level       Function
=============  ==========  ==================================================
``ctl_clk``    top, chan   1.15 GHz, or 1.25 GHz in the faster speed grade.
                           Every port but ``ahb_*`` is timed by it.
``fab_clk``    top         800 MHz, asynchronous to ``ctl_clk``. Times
                           ``ahb_*``.
``ctl_rst_n``  top, chan   Active low. Asynchronous at the top, where it is
                           synchronized. Synchronous at the partition.
``fab_rst_n``  top         Active low, asynchronous, synchronized in the
                           ``fab_clk`` domain.
``scan_en``    top, chan   Scan shift enable. Also the test enable of every
                           clock gate.
``scan_mode``  top, chan   Held at 1 during scan test, else 0.
=============  ==========  ==================================================

Every register resets synchronously, so each clock must run while its reset
is asserted. A reset must be held for at least 8 cycles of its clock.
Either clock may stop and restart outside its reset. A transfer that
crosses to the stopped clock's domain completes once that clock runs
again. The synchronized ``ctl_clk`` reset reaches all eight partitions
through pipelines of equal depth, so that every partition leaves reset in
the same cycle.

Two modes are defined. In ``func`` mode ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` mode both are 1 and both clocks run at 100 MHz.

Top-level ports
===============

The ports of ``adu_top`` are listed in the table below. Link *l* = 2 *c* + *p*
is pseudo-channel *p* of channel *c*, and its slice of ``cmd_data`` is bits
72 *l* + 71 down to 72 *l*. Fabric port *n* uses bits 128 *n* + 127 down to
128 *n* of ``req_data``.

=======================  ====  =====  ===========================================
Port                     Dir   Width  Function
=======================  ====  =====  ===========================================
``ctl_clk``              in    1      controller clock
``ctl_rst_n``            in    1      controller reset, active low
``fab_clk``              in    1      AHB-Lite clock
``fab_rst_n``            in    1      AHB-Lite reset, active low
``req_valid``            in    4      request valid, one per fabric port
``req_ready``            out   4      request ready, one per fabric port
``req_data``             in    512    request word, 128 bits a port
``cpl_credit``           out   4      completion credit pulse, one per port
``cmd_valid``            out   16     command valid, one per link
``cmd_data``             out   1152   command word, 72 bits a link
``cmd_credit``           in    16     link credit pulse, one per link
``ahb_hsel``             in    1      AHB-Lite slave select
``ahb_haddr``            in    32     AHB-Lite address
``ahb_htrans``           in    2      AHB-Lite transfer type
``ahb_hwrite``           in    1      AHB-Lite write
``ahb_hsize``            in    3      AHB-Lite size, ignored
``ahb_hburst``           in    3      AHB-Lite burst, ignored
``ahb_hprot``            in    4      AHB-Lite protection, ignored
``ahb_hwdata``           in    32     AHB-Lite write data
``ahb_hready``           in    1      AHB-Lite bus ready
``ahb_hreadyout``        out   1      AHB-Lite slave ready
``ahb_hresp``            out   1      AHB-Lite response, 1 for ERROR
``ahb_hrdata``           out   32     AHB-Lite read data
``scan_en``              in    1      scan shift enable
``scan_mode``            in    1      scan test mode
``scan_in``              in    69     scan chain inputs
``scan_out``             out   405    scan chain outputs
=======================  ====  =====  ===========================================

All ports of the fabric and link interfaces are sampled and driven by
registers inside the block. Outputs are low while the logic behind them is in
reset.

Partition ports
===============

The ports of ``adu_chan`` are listed in the table below. The partition has
``ctl_clk`` as its only clock. Its ``cmd_*`` slices follow the top's rule for
its two links, pseudo-channel 0 in the low bits.

=======================  ====  =====  ===========================================
Port                     Dir   Width  Function
=======================  ====  =====  ===========================================
``ctl_clk``              in    1      controller clock
``ctl_rst_n``            in    1      synchronous reset, active low
``in_valid``             in    1      element valid
``in_data``              in    83     element word (section 4.3)
``in_credit``            out   1      element credit pulse
``cmd_valid``            out   2      command valid, one per link
``cmd_data``             out   144    command word, 72 bits a link
``cmd_credit``           in    2      link credit pulse, one per link
``cfg_valid``            in    1      configuration access pulse
``cfg_write``            in    1      1 for a write
``cfg_addr``             in    9      region (8:1) and half (0)
``cfg_wdata``            in    32     write data
``cfg_ack``              out   1      access done pulse
``cfg_rdata``            out   32     read data, valid with ``cfg_ack``
``bar_ready``            out   1      waiting at the barrier
``bar_phase``            out   1      phase of the operation it waits for
``bar_go``               in    1      released phase from the barrier
``done_valid``           out   2      element issued, one per link
``done_port``            out   4      fabric port of each lane, 2 bits a lane
``done_id``              out   8      request ID of each lane, 4 bits a lane
``scan_en``              in    1      scan shift enable
``scan_mode``            in    1      scan test mode
``scan_in``              in    48     scan chain inputs
``scan_out``             out   48     scan chain outputs
=======================  ====  =====  ===========================================

Every partition input is registered at the partition's edge, and every
output is driven by a register, so that the top's flights start and end on
registers. The top sends a partition at most one configuration access at a
time and waits for its ``cfg_ack``. ``cfg_rdata`` is zero except in the cycle
of a read's ``cfg_ack``, so the top can OR the eight partitions' read data.

Words
=====

Request word
------------

The 128-bit request word on ``req_data`` has the fields below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
47:0       ADDR     byte address of the first element
55:48      REGION   layout table region
63:56      TENSOR   tensor ID, carried to the command
67:64      OPCODE   bit 3 = 0: normal class, bit 0 = 1 for a write;
                    bit 3 = 1: compute class, bits 2:0 give the PIM operation
68         ALLCH    1: all-channel operation (compute class only)
71:69      --       reserved, ignored
83:72      COUNT    elements of a compute request, minus one
111:84     STRIDE   byte stride between elements of a compute request
127:112    TAG      request tag, carried to the command
=========  =======  ===========================================================

A normal request is one element, and its COUNT and STRIDE are ignored. A
compute request with ALLCH = 0 is COUNT + 1 elements, element *i* at byte
address ADDR + *i* x STRIDE modulo 2^48. An all-channel operation is one
element, sent to all eight channels, and its COUNT and STRIDE are ignored.
ALLCH on a normal request is ignored.

Channel selection
-----------------

An element's channel is ``addr[s+2:s]``, where *s* is ADU_CTRL.CHAN_SHIFT
(section 9). The element's local byte address removes those three bits,
``{addr[47:s+3], addr[s-1:0]}``, and its burst index *b* is that local
address divided by 32, a 40-bit value.

Element word
------------

The element word on the partition's ``in_data`` has the fields below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
39:0       BURST    burst index *b*
47:40      REGION   from the request
55:48      TENSOR   from the request
59:56      OPCODE   from the request
60         ALLCH    1 for an all-channel operation
76:61      TAG      from the request
78:77      PORT     fabric port that accepted the request
82:79      REQID    request ID given by the fabric port (section 8)
=========  =======  ===========================================================

Layout table entry
------------------

Each partition holds one 64-bit entry for each of 256 regions. Its fields are
given below. Reserved bits are stored and read back.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
15:0       ROW_BASE    first row of the region
19:16      BANK_BASE   bank bits that BANK_MASK does not take from the address
23:20      BANK_MASK   bank bits taken from the address
25:24      ROW_SHIFT   row stride as a power of two
26         PC_SPLIT    1: the pseudo-channel is burst bit 6
27         PC_FIXED    the pseudo-channel when PC_SPLIT is 0
31:28      --          reserved
39:32      GROUP       co-operand group, carried to the command
63:40      --          reserved
=========  ==========  ========================================================

The mapper forms the target from *b* and the entry of the element's region.
With *k* = 7 when PC_SPLIT is 1 and 6 otherwise:

* column = ``b[5:0]``;
* pseudo-channel = ``b[6]`` when PC_SPLIT is 1, else PC_FIXED;
* bank = ``(b[k+3:k] & BANK_MASK) | (BANK_BASE & ~BANK_MASK)``;
* row = ``(ROW_BASE + (b[k+19:k+4] << ROW_SHIFT)) mod 2^16``.

Co-operands of a PIM operation share bank and row when their regions are
written with equal BANK_BASE, BANK_MASK and ROW_SHIFT and ROW_BASE values
that place them in one row.

Queue entry
-----------

A mapped element is held in its queue as the 64-bit entry below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
3:0        OPCODE   from the element
19:4       ROW      mapped row
25:20      COLUMN   mapped column
41:26      TAG      from the element
49:42      TENSOR   from the element
57:50      GROUP    from the table entry
59:58      PORT     from the element
63:60      REQID    from the element
=========  =======  ===========================================================

Command word
------------

Each link carries the 72-bit command word below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
1:0        KIND     0 single-bank read or write, 1 all-bank compute,
                    2 mode switch, 3 all-channel compute
5:2        BANK     target bank for kinds 0 and 1, else 0
7:6        MODE     target mode of a switch: 0 single-bank, 1 all-bank,
                    2 all-bank-PIM; 0 for other kinds
71:8       ENTRY    queue entry for kinds 0 and 1; for kind 3, the entry that
                    the partition maps from the operation's address with its
                    own table entry for the region, the same on both links;
                    else 0
=========  =======  ===========================================================

Request path
============

Fabric ports
------------

A request is transferred at an edge where ``req_valid`` and ``req_ready`` of
its port are both high. ``req_ready`` is driven by a register. It is low while
``ctl_clk`` logic is in reset, until the link reset sequence after reset has
been released (section 6.6), while the port has 16 requests outstanding,
and while its two-entry buffer is full. The buffer fills while the walker
sends the elements of an earlier request or is held by the crossbar.
``req_ready`` is computed as if a request were transferred in every cycle
in which it is high, so it is also low in the cycle after a cycle in which
it was high without a transfer, when that transfer would have left 16
requests outstanding or the buffer full. A request offered in such a cycle
is taken one cycle later. The port can accept a request in every cycle
otherwise, so a port that streams one element a request sustains one
request a cycle. With 16 requests outstanding, ``req_ready`` rises from the
edge after the one from which the ``cpl_credit`` that frees an ID is
driven.

Walker and crossbar
-------------------

Each port's walker sends one element a cycle, in order. The crossbar has one
round-robin arbiter per channel over the four ports, and a credit counter per
channel that starts at 8 after reset, is decremented for each element sent
and incremented for each ``in_credit`` pulse. An element is sent only with a
credit. Elements of one port reach each channel in the order in which the
port accepted them. Elements of different ports to one channel are in the
arbiter's order.

All-channel operations are taken by one all-channel arbiter, one at a time,
round robin over the ports. While one is pending, no channel grants a normal
element, and the operation is sent to all eight channels in the first cycle in
which every channel holds a credit. All partitions therefore see all
all-channel operations in one global order.

Latency
-------

Every channel has one retiming station on its flights, so all channels have
the same latency. With queues empty and credits available, the command of a
request is driven on ``cmd_*`` from the edges given below.

====================================  ======  =================================
Request                               Edge    Path
====================================  ======  =================================
normal read or write                  10      port, walker, crossbar in, out,
                                              station, partition input, table
                                              read, mapped, window, command
compute, opening a batch              12      two mode switches at 10 and 11
compute, batch already open           10      as a normal request
all-channel compute                   14      switches at 12 and 13
====================================  ======  =================================

The partition's share of the normal path is four edges, from its input
register at edge 6 to its command register at edge 10.

Partition behaviour
===================

Queues and windows
------------------

Each pseudo-channel has, for each of its 16 banks, a normal queue and a
compute queue of 8 entries each. Each class of a pseudo-channel stores its
entries in its own 1R1W 128x64 macro at address bank x 8 + slot. The oldest
*W* entries of each queue, *W* = 1 to 6, are also held in window registers,
and only window entries can issue.

Every mapped entry is written to its macro slot. It is also written to the
window when its queue has a free window slot, no older entry of the queue is
waiting in the macro, and the class's window write bus is free. A queue with
a free window slot and an entry that waits in the macro is refilled from the
macro, one refill a class a cycle, whether or not the queue has just issued.
A refill read in flight holds its window slot, so no second read is started
for it. A slot freed by a command becomes free for an arriving entry in the
cycle after that command, so at *W* = 1 a stream to one bank issues one
command every three cycles, and at *W* = 2 or more one command a cycle.
A refill takes three cycles from the issue that frees the slot to the first
cycle in which the refilled entry can issue, so a bank that issues from a
backlog in its macro issues *W* commands every max(*W*, 3) cycles.

When a queue is full, the mapper holds the element until a slot frees. It
also holds every element for a pseudo-channel that has 16 compute entries
pending, so that the arrival order of the two classes stays exact.

Class order
-----------

Within one pseudo-channel, normal and compute entries keep their arrival
order with respect to each other. A compute command issues only after every
normal entry of the pseudo-channel that arrived before it has issued, and a
normal entry issues only after every compute entry that arrived before it has
issued. Compute commands of a pseudo-channel issue in arrival order, whichever
bank queue holds them. Normal entries that arrived between the same two
compute entries may issue in any order across banks, and within one bank by
the rule of section 6.3.

Normal pick
-----------

Each bank has an open row, the row of the last normal command issued to it,
and none after reset. A bank's candidate is the oldest window entry of its
normal queue that hits the open row, arrived before every compute entry that
is still waiting, and has no older window entry to the same row and column;
where no entry hits, the oldest entry. The oldest entry of a queue can be
passed at most 4 times. After the fourth pass only it may issue from that
queue, and the count starts again when it issues.

Among the banks with a candidate that may issue, one is taken each cycle by
round robin, starting after the bank taken last. A command issues only with a
link credit. No entry issues twice.

Mode switches and batches
-------------------------

A link is in single-bank mode after its reset sequence. Before the first
compute command of a batch the issue stage sends a switch to all-bank and a
switch to all-bank-PIM. It closes the batch with a switch to all-bank and a
switch to single-bank as soon as a normal entry is next in order, an
all-channel operation waits and every compute entry that arrived before it
has issued, or no compute entry has been held for 8 cycles, so that the
first closing switch is driven 9 edges after the batch's last compute
command when a credit is held. Each switch, like every command, takes a link
credit.

Link credits
------------

Each link's credit count is zero when the partition leaves reset. Each
``cmd_credit`` pulse adds one credit, and each command takes one. A credit
pulse at edge *t* can be used by a command driven from edge *t* + 2. The
count holds at most 31 credits, and ``cmd_credit`` is ignored during reset.

The controller's link logic is reset with ``ctl_rst_n``. After a reset it
returns one credit for each command slot that it has free, and one for each
slot that it frees later. It returns none earlier than 8 cycles after
``ctl_rst_n`` is released at the block's pin, because the partitions leave
reset a few cycles after the pin and ignore credits until then. The
controller must offer at least 5 command slots a link, because an
all-channel operation waits until both links of every partition hold 5
credits.

Link reset sequence
-------------------

After every ``ctl_clk`` reset the memory can be in any mode, so each link
first sends a switch to all-bank and then a switch to single-bank. These two
commands are sent in two consecutive cycles, on all sixteen links in the
same cycles, through the barrier of section 7.1, as soon as every link holds
2 credits. The barrier's first release after reset also raises
``req_ready``.

Completion reports
------------------

Each partition reports each issued element on ``done_*``, lane *p* for
pseudo-channel *p*, from the edge after the one at which its command is
driven. An
all-channel operation is reported once, on lane 0, from the edge after the
one at which its compute command is driven.

All-channel operations
======================

Barrier
-------

Each partition keeps a phase bit, and the top keeps a released bit, both 0
after reset. A partition that waits at the barrier drives ``bar_ready`` high
and ``bar_phase`` equal to its phase. The top releases the barrier when all
eight partitions show ``bar_ready`` with ``bar_phase`` equal to the released
bit, by inverting the released bit. ``bar_go`` carries the released bit to
every partition with equal latency. A waiting partition takes the release when
``bar_go`` differs from its phase, and then inverts its phase and clears
``bar_ready``. A partition that shows an old phase is never counted, and a
``bar_go`` that equals the phase is never taken.

Partition side
--------------

When an all-channel element reaches the head of a partition's input, the
partition takes no later element until the operation has issued. It raises
``bar_ready`` when every earlier element of both classes on both links has
issued, both links are in single-bank mode, and both links hold 5 credits.
From the edge after it takes the release, both links send, in five
consecutive cycles, a switch to all-bank, a switch to all-bank-PIM, the
compute command (kind 3), a switch to all-bank and a switch to single-bank.
All sixteen links therefore send each command of the sequence in the same
cycle.

Timing
------

With queues empty, ``bar_ready`` rises at edge 7, the release reaches the
partitions' ``bar_go`` registers at edge 11, and the first switch is driven
from edge 12.

Completion credits
==================

Each fabric port gives each accepted request the next of 16 request IDs.
IDs are given in acceptance order from 0 after each ``ctl_clk`` reset. The
top counts the elements of each request still to be reported: one for a
normal request, COUNT + 1 for a compute request and 8 for an all-channel
operation. When the oldest outstanding request of a port has no element
left, ``cpl_credit`` of that port is high for one cycle and the ID is free
again. Credits are returned in acceptance order, at most one a port a cycle.
With queues empty, the credit of a normal request is returned at edge 14.
The credit of a request is driven 4 to 6 edges after the command of its last
element, 6 for an all-channel operation (edge 20 with queues empty), or from
the edge after the port's previous credit if that is later.

Configuration
=============

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]`` and treats every access as a 32-bit
word access: ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored,
and a write takes all 32 bits of ``ahb_hwdata``, so software uses word
transfers only. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, so IDLE and BUSY transfers get the zero-wait OKAY
response. The mapped addresses are 0x0000 to 0x000B and 0x8000 to 0xBFFF.
The address of a transfer is registered at the edge at which it is taken
and decoded from that register, so every response below starts with at
least one wait state, except the ERROR given at once while the ``ctl_clk``
side is seen in reset.

Each transfer taken at 0x0000 to 0x0007 or 0x8000 to 0xBFFF crosses to
``ctl_clk`` by a four-phase request and acknowledge handshake, and
``ahb_hreadyout`` is low until the ``ctl_clk`` side has performed the
access. A write has taken effect when its transfer completes. A new request
is started only after the acknowledge of the previous one has been seen
low. ``ahb_hrdata`` carries read data in the cycle that completes a read
with OKAY, and ADU_STATUS in the cycle that completes a write to it
(below). In the cycle that completes a crossing write its value is free,
as AHB-Lite allows: a write to ADU_CTRL, for example, shows the former
CHAN_SHIFT there. It is 0 in every other cycle.

ADU_STATUS (0x0008 to 0x000B) is a register of the ``fab_clk`` domain, and a
transfer at it does not cross to ``ctl_clk``. A transfer at ADU_STATUS
taken at edge *t*, with the ``ctl_clk`` side seen running at edges *t* and
*t* + 1, gets one wait state and completes with OKAY in cycle *t* + 1, with
the register's value in ``ahb_hrdata``, for a read and for a write alike.
The value read is the one held before edge *t* + 1. A write samples
``ahb_hwdata`` at edge *t* + 1 and, if bit 0 is 1, clears UNMAPPED at that
edge. The next transfer can be taken at edge *t* + 2.

==========  ==================  ==============  ==================
Cycle       ``ahb_hreadyout``   ``ahb_hresp``   ``ahb_hrdata``
==========  ==================  ==============  ==================
*t*         0                   0               0
*t* + 1     1                   0               ADU_STATUS
==========  ==================  ==============  ==================

A transfer taken at any other address (0x000C to 0x7FFF and 0xC000 to
0xFFFF) is unmapped. It does not cross to ``ctl_clk``: a write takes no
effect and a read returns 0. It gets one wait state and then the two-cycle
ERROR response, as given in the table below for a transfer taken at edge
*t*, and sets UNMAPPED in ADU_STATUS at edge *t* + 2. The next transfer can
be taken at edge *t* + 3.

==========  ==================  ==============  ==============
Cycle       ``ahb_hreadyout``   ``ahb_hresp``   ``ahb_hrdata``
==========  ==================  ==============  ==============
*t*         0                   0               0
*t* + 1     0                   1               0
*t* + 2     1                   1               0
==========  ==================  ==============  ==============

UNMAPPED is set at the edge that ends the first cycle of an unmapped
transfer's ERROR response, whatever the cause of that ERROR, so a transfer
at an unmapped address that ends in ERROR always sets it. A transfer at a
mapped address never sets it. The slave takes one transfer at a time, so a
clearing write and a setting transfer do not fall on the same edge. Should
they, the set wins, so that no refused access goes unseen.

While the slave sees the ``ctl_clk`` side in reset, every transfer, at
ADU_STATUS too, gets a two-cycle ERROR response with ``ahb_hrdata`` 0, at
once if the reset is seen at the edge at which the transfer is taken and
after one or more wait states if it is first seen later. A transfer at
ADU_STATUS completes by edge *t* + 1, so it gets this ERROR only if the
reset is seen at edge *t* or *t* + 1. A transfer that gets this ERROR
takes no effect: a write to ADU_STATUS does not clear UNMAPPED. An unmapped
transfer that gets this ERROR sets UNMAPPED, at the edge that ends its
first ERROR cycle (edge *t* + 1 when the ERROR comes at once). The slave
learns of the reset through a synchronizer and sees it from up to 8
``fab_clk`` cycles after ``ctl_rst_n`` falls until up to 8 ``fab_clk``
cycles after it rises. A transfer at ADU_STATUS taken in the first of
these windows can still complete with OKAY and take effect, and a transfer
taken in the second can still get ERROR; whether it does is decided at the
edges given above. A mapped write that ends in ERROR because ``ctl_rst_n`` fell during its
transfer may have been performed, if it crosses to ``ctl_clk``: the same
reset restores ADU_CTRL and the partitions' holding registers, so only a
half-1 table write can stay performed. A master therefore tells the ERRORs
apart by the address, and repeats a mapped write that got ERROR once the
reset is over.

``fab_rst_n`` is synchronized to ``fab_clk``. Edge *F* is the first
``fab_clk`` edge at which the synchronizer samples ``fab_rst_n`` high, and
the slave runs from edge *F* + 2. A transfer taken at edge *F* or *F* + 1
is held with ``ahb_hreadyout`` low and ``ahb_hresp`` low until the slave runs at edge
*F* + 2, and is then decoded like any other, at edge *F* + 2. A transfer
at ADU_STATUS completes with OKAY in cycle *F* + 2, reading 0, and a
clearing write takes effect at edge *F* + 2. A crossing one is performed.
Either gets the ERROR response in cycles *F* + 2 and *F* + 3 if the
``ctl_clk`` side is seen in reset at edge *F* + 2. An unmapped one gets
the ERROR response at once, in cycles *F* + 2 and *F* + 3, and sets
UNMAPPED at edge *F* + 3. The master must not start a transfer to the slave
while ``fab_rst_n`` is low or before edge *F*. One that does completes with
OKAY, takes no effect and reads 0. Nor must ``fab_rst_n`` be asserted while
a transfer to the slave is in progress, because the slave then goes idle
with ``ahb_hreadyout`` high and ``ahb_hresp`` low at its third ``fab_clk``
edge and may cut the transfer or its ERROR response short.

The behaviour above is that of release 1.3, which is made by a metal-only
change of its base layout, and of later releases, whose RTL holds it.
Release 1.2, and the base layout of release 1.3 before that change, map
only 0x0000 to 0x0007 and 0x8000 to 0xBFFF, have no ADU_STATUS, and give
0x0008 to 0x7FFF the unmapped response. Releases
before 1.2 gave every address the crossing and the OKAY response, a read
of an unmapped address returning 0.

Registers
---------

The register map is given below.

=================  ======  ==============  =======================================
Address            Access  Reset           Contents
=================  ======  ==============  =======================================
0x0000 ADU_ID      RO      0x4144_5503     block identifier; a write is ignored
                                           with OKAY
0x0004 ADU_CTRL    RW      0x0000_0008     4:0 CHAN_SHIFT; other bits read 0
0x0008 ADU_STATUS  RW1C    0x0000_0000     0 UNMAPPED; other bits read 0 and
                                           ignore writes
0x8000 to 0xBFFF   RW      undefined       layout table window
=================  ======  ==============  =======================================

ADU_ID reads 0x4144_5502 in release 1.2 and 0x4144_5501 in earlier releases.
ADU_CTRL is reset by ``ctl_rst_n``. ADU_STATUS is reset by ``fab_rst_n``
alone and is not reset by ``ctl_rst_n``. Its field is given
in the table below.

=====  ==========  ======  =====================================================
Bit    Field       Access  Contents
=====  ==========  ======  =====================================================
0      UNMAPPED    RW1C    1 after a transfer at an unmapped address has ended
                           in ERROR; a write of 1 clears it, a write of 0 leaves
                           it
31:1   --          RO      0
=====  ==========  ======  =====================================================

A table address is 0x8000 +
*c* x 0x800 + *r* x 8 + *h* x 4, for channel *c*, region *r* and half *h*. A
write of half 0 goes to a holding register of the partition. A write of
half 1 writes the entry, with the holding register as its low half, in one
table write, so an entry never holds a mix of old and new halves. The
holding register is 0 after power-up and after each ``ctl_clk`` reset, and
keeps its value through a ``fab_rst_n`` reset. A read of either half reads
the table. The table contents are undefined after power-up and are kept
through a reset.

Table and control changes in flight
-----------------------------------

A table access takes one mapper cycle, in which no element is mapped. An
element is mapped with the entry that the table holds at its table read, and
is walked with the CHAN_SHIFT that ADU_CTRL holds when the walker sends it.
An element of a request accepted after the write's AHB transfer has completed
therefore sees the new value. An element already accepted may see either.

A table read waits while its partition's mapper holds an element whose
queue is full, so the transfer, and the bus, can wait as long as that
element's link gets no credit. Table writes, ADU_CTRL and the other
partitions' tables do not wait for that mapper.

Resets
======

The outcome of each reset is given in the table below.

=====================  ==================================================================
Reset                  Outcome
=====================  ==================================================================
``ctl_rst_n`` alone    All ``ctl_clk`` logic returns to its reset state. Accepted requests
                       and their completion credits are lost. ``req_ready``,
                       ``cpl_credit`` and ``cmd_valid`` are low. AHB transfers get ERROR
                       once the slave sees the reset.
                       After the reset, each link's credits are re-established and the
                       link reset sequence runs before ``req_ready`` rises. ADU_CTRL
                       returns to its reset value. ADU_STATUS is not reset. The
                       layout tables keep their contents.
``fab_rst_n`` alone    The AHB slave returns to idle with ``ahb_hreadyout`` high and
                       ``ahb_hresp`` low, and ADU_STATUS to 0, from the sixth
                       ``fab_clk`` edge after ``fab_rst_n`` falls at the latest.
                       The ``ctl_clk`` half of the handshake is reset too. A
                       transfer in progress is abandoned, and a write that the
                       ``ctl_clk`` side had already performed stays performed. A
                       transfer taken at edge *F* or *F* + 1 after ``fab_rst_n`` has
                       risen is held with ``ahb_hreadyout`` low and decoded once the
                       slave leaves reset (section on the AHB-Lite slave).
                       Request and link traffic continue.
both                   Both of the above.
=====================  ==================================================================

Each half of the configuration handshake is reset by its own reset and by a
synchronized copy of the other domain's reset. No port accepts a transfer
while the logic behind it is in reset: ``req_ready`` is low, ``cmd_credit``
is ignored, and the AHB slave answers with ERROR or is itself in reset.

Ordering cases
==============

The outcome wherever requests can meet on one address or resource is given
in the table below.

=====  ==================================  ===========================================
Case   Situation                           Outcome
=====  ==================================  ===========================================
1      two entries to one address in one   issue in arrival order; lookahead passes the
       bank and class                      oldest entry only to reach the open row, at
                                           most 4 times until it issues
2      normal and compute traffic on one   arrival order across the classes
       pseudo-channel
3      compute entries in different bank   arrival order
       queues of one pseudo-channel
4      mode switches around a batch        single-bank, all-bank, all-bank-PIM, the
                                           batch, all-bank, single-bank
5      two all-channel operations          one global order at every partition, each
                                           sent on all sixteen links in one cycle
6      link or crossbar credit at zero     the command or element waits; a credit
                                           returned at edge *t* is used from *t* + 2
7      table write with requests in        section 9.3
       flight
8      requests of different ports to one  order free, by the crossbar's arbiter
       channel
9      resets                              section 10
=====  ==================================  ===========================================

Memories
========

Each queue macro has one write port and one read port on ``ctl_clk``. Read
data appear after the edge at which the read is taken and hold until the next
read. A read of the address written at the same edge returns the old
contents. The table macro has one port. A read loads its output, a write
leaves the output unchanged, and a cycle without access holds it.

Test
====

Each partition has 48 scan chains. The top's ``scan_in[47:0]`` are broadcast
to all eight partitions, and ``scan_in[68:48]`` feed the top's own 21 chains,
chain 68 being the ``fab_clk`` chain. ``scan_out[48c+k]`` is chain *k* of
partition *c*, and ``scan_out[404:384]`` are the top's chains, in order. No
chain holds more than 400 flops. With ``scan_en`` high every clock gate is
open.
