.. ----------------------------------------------------------------------
.. models.rst   Murphi models of ordering and issue
.. ----------------------------------------------------------------------

=====================================
Selayar-ADU protocol models
=====================================

.. sectnum::

The ordering of normal and compute traffic, the all-channel barrier and the
issue pipeline of a pseudo-channel are checked in two Murphi models, written
from the interface specification before the RTL. Both are explicit-state
models checked with Rumur (2025.02.02) at the smallest size at which requests collide.
``make model`` runs ``model/run.sh``, which builds and checks both and exits
non-zero on any error, on a model that fails to build, on a run past five
minutes and when ``rumur`` is missing (Debian package ``rumur``).

Message model
=============

``model/adu_msg.m`` holds the path from the fabric ports to the controller
as messages. Two ports each accept normal, compute and all-channel requests
of one element. The crossbar has a round-robin arbiter and a credit counter
per channel and one all-channel arbiter over the ports. Each partition has
its input FIFO, a mapper and, per link, an ordered queue, an issue stage that
sends the batch switches, a credit count and a controller. The controller
tracks the memory mode and flags any command that the mode does not allow.
The sense-reversing barrier is modelled with its flights: ``bar_ready`` and
``bar_phase`` pass a station and the top's input register, and the released
bit passes a station to the ``bar_go`` registers, which are loaded in one
step because every partition has the same go latency. The link reset
sequence after reset runs through the same barrier.

Each rule is one event, so every interleaving of the units is explored. The
sizes used are listed in the table below.

=====================  =======  ===============================================
Item                   Value    Note
=====================  =======  ===============================================
fabric ports           2
partitions             2        symmetric (scalarset)
links a partition      2        symmetric (scalarset)
requests a port        2        3 in all
crossbar credits       2        also the input FIFO depth
link queue depth       2
controller slots       5        one lockstep sequence
commands held          1        more are retired at once
=====================  =======  ===============================================

Issue pipeline model
====================

``model/adu_issue.m`` is the issue stage of one pseudo-channel, one rule
firing a ``ctl_clk`` edge. Each firing chooses the inputs of that cycle (an
arriving entry and a ``cmd_credit`` pulse) and computes every register from
the values at the start of the cycle. The model holds the live entries in
arrival order, each in the window, in the macro only, or in a refill read.
The queue macro of each class has one read port and one window write bus. The
refill, the current and next candidate registers of each queue, the open
row, the pass count, the round-robin pointer, the batch mode, the batch idle
timer, the link credit count and the registered credit pulse are modelled as
registers.

The sizes used are listed in the table below.

=====================  =======  ===============================================
Item                   Value    Note
=====================  =======  ===============================================
banks                  2
classes                2        normal and compute
queue depth            3
window depth W         1, 2     one run each
live entries           3        in the pseudo-channel
rows, columns          2, 2
pass limit             2        4 in the design
batch idle limit       2        8 in the design
controller slots       2
=====================  =======  ===============================================

Checks
======

The properties checked are given in the table below. A check that fails
stops the run with a trace. Each model also has cover properties for the
known collisions, and a cover that is never reached is an error.

=========================  ======  =============================================
Property                   Model   Check
=========================  ======  =============================================
credit ownership           msg     crossbar credits plus FIFO entries equal 2,
                                   link credits plus held commands at most 5
slot ownership             issue   at most W window entries and reads a queue,
                                   one refill read a class
data                       msg     an element is issued once, by its own
                                   partition and link, with a credit
data                       issue   a command leaves only from the window, and
                                   the issued entry is removed
window order               issue   the window holds the oldest entries of its
                                   queue
class order                issue   normal and compute keep arrival order,
                                   compute in arrival order across banks
row order                  issue   a pass needs a row hit, never passes the
                                   same address, at most the pass limit
mode                       both    normal only in single-bank, compute only in
                                   all-bank-PIM
switch order               msg     every switch goes through all-bank
global order               msg     every partition releases on the same
                                   all-channel operation
lockstep                   msg     every partition takes a release in the same
                                   cycle, no stale go
candidates                 issue   the grant-selected registers equal the pick
                                   rule in every cycle
deadlock                   msg     no state without an enabled rule while an
                                   accepted request is outstanding
bounded wait               issue   the oldest entry leaves within 8 cycles
                                   that start with a link credit
=========================  ======  =============================================

The covers reach these cases: two all-channel operations waiting at once from
two ports, an all-channel operation behind an open batch, a partition held at
the barrier by a missing link credit, back-to-back issue from one bank, an
arrival that loses the write bus to a refill while its window is empty, the
oldest entry passed up to the limit, and compute entries waiting in two
banks.

The per-link order of the message model is its issue rules, and a wrong order
shows there as a command that the controller's mode does not allow. Every rule
of that model other than the final one moves an element, a credit, a mode or a
barrier bit forward, so its state graph has no other cycle and a stuck state
is the deadlock check. The same model with crossbar credits of 1 was also
checked once with the liveness property "every accepted request issues"
(4,490,402 states, 218 s). The issue model has unbounded arrivals, so its
progress check is the bounded wait, which also shows that an entry lost to the
write bus and a row-hit stream do not starve the oldest entry.

Decisions
=========

The specification leaves the points below open, and the models decide them
as follows. The first three change the specification's wording and are
listed again in section 5.

* A window slot freed by the command of the same cycle counts as free for an
  arriving entry.
* A refill read in flight occupies its window slot when the next refill is
  chosen.
* The row-hit lookahead looks only at entries that class order lets go.
* A batch closes for a waiting all-channel operation only when no earlier
  compute entry is left on that link. Otherwise the close and the reopening
  of the batch could repeat while the compute entry waits.
* Each class refills the oldest waiting entry whose queue has room.
* The link credit count is decremented at the edge that loads the command
  register, so no pick is in flight when the next pick compares the count.
* After a compute command the normal candidates are reloaded from the
  window. The batch must close before the next normal command, which leaves
  two cycles for the reload.
* The batch switches are sent once the compute entry is next in order, even
  while it is still in a refill read.

Findings
========

Row hit behind a compute entry
------------------------------

The pick rule of the interface specification (section 6.3) takes the oldest
row hit of the normal window without regard to class order. At W = 2 the
model deadlocks. A normal entry A (row 1) is older than a compute entry C,
and a normal entry B (row 0) arrives after C, in bank 0 with open row 0. The
candidate of bank 0 is B, which must wait for C. C must wait for A, and A is
never the candidate. The end of the trace is shown below. The credit is
never used, and the check stops the run after 7 such cycles ("oldest entry
starved").

::

    Rule "ctl_clk edge", arrive: ComputeArrival, ab: 0, ar: 0, ac: 0, pulse: true fired.
    entry[1].class:Compute
    cur[0][Normal]:0
    cur[0][Compute]:1
    ----------
    Rule "ctl_clk edge", arrive: NormalArrival, ab: 0, ar: 0, ac: 0, pulse: false fired.
    entry[2].row:0
    entry[2].place:Window
    cur[0][Normal]:2
    credits:1
    ----------
    Rule "ctl_clk edge", arrive: NoArrival, ab: 0, ar: 0, ac: 0, pulse: false fired.
    waited:3

The fix is to look for row hits only among the normal entries that arrived
before every compute entry still waiting in the pseudo-channel. The bench
case to add is ``issue_rowhit_behind_compute``.

Arrival into a slot freed in the same cycle
-------------------------------------------

The specification writes an arriving entry to the window when its queue has
a free window slot. If the slot freed by the command of the same cycle does
not count, a stream into one bank at W = 1 goes through the macro and issues
one command every three cycles. The model with that reading never reaches
the cover "one bank issues back to back" (729,552 states). The fix is to
state that a slot freed by the command issued in the same cycle is free for
the arriving entry. The bench case to add is ``issue_stream_w1``, which
streams reads into one bank with W = 1 and expects one command a cycle.

Refill read in flight
---------------------

The specification refills a queue that has a free window slot and an entry
waiting in the macro. If a refill read already in flight does not occupy its
slot, a second read is started for the same slot, and at W = 1 the window
holds two entries within six cycles (invariant "window holds at most W
entries a queue"). The fix is to state that a refill read in flight occupies
the window slot that it fills. The bench case to add is
``issue_refill_backlog_w1``.

Stale go with a plain barrier
-----------------------------

The sense-reversing barrier passes every check. With the phase compare removed
from the top's release, the model reproduces the stale go of design review
DR-3 in about 20 steps. The trace found depends on the thread schedule, but
each shows the same case. After the reset release, the top still sees the old
``bar_ready`` of both partitions and releases again. Partition 0 then waits on
an all-channel operation and takes that release alone, while partition 1 is
held because its links hold 4 credits. The error is "links left the barrier in
different cycles". The bench case is the one named in DR-3, back-to-back
all-channel operations with a withheld link credit.

Nothing else was found. The all-channel arbiter, the credit hold in the
crossbar, the ``bar_ready`` condition (earlier elements of both classes,
single-bank mode, 5 credits on both links), the global order and the batch
switches pass at the sizes above.

Results
=======

The results of ``model/run.sh`` on 4 threads are given in the table below.
The times are for the check alone. Building the verifier takes 15 s for the
message model and 2 s for the issue model, and the whole run 2 min 49 s.

=============  ===============  ==========  ======  ===========================
Run            Size             States      Time    Result
=============  ===============  ==========  ======  ===========================
adu_msg        section 1        5,102,037   54 s    no error, covers reached
adu_issue_w1   section 2, W 1   734,544     34 s    no error, covers reached
adu_issue_w2   section 2, W 2   1,141,182   56 s    no error, covers reached
=============  ===============  ==========  ======  ===========================

The longest wait of the oldest entry, in cycles that start with a link
credit, is 3 at W = 1 and 7 at W = 2. The bound of the check is 7.

The runner was seen to fail on the bad inputs in the table below. Each is a
copy of ``adu_msg.m`` or ``adu_issue.m``, as its name shows, made with
``sed`` under ``build/model/seeded/``, for example::

    sed 's/top_in\[c\].ready & top_in\[c\].phase = released/top_in[c].ready/' \
        model/adu_msg.m > build/model/seeded/adu_msg_plain_barrier.m

All five are checked with ``model/run.sh build/model/seeded/*.m``, which
exits with 1 and reports them as below.

==================================  ==========================================  ===========
Copy                                Change                                      Result
==================================  ==========================================  ===========
``adu_msg_plain_barrier.m``         release condition without the phase         FAIL
                                    compare
``adu_msg_syntax.m``                colon removed from a declaration            BUILD
``adu_issue_lookahead.m``           lookahead without the class-order limit     FAIL
``adu_issue_w1_registered_slot.m``  W 1, arrival ignores the slot freed by      FAIL
                                    the same cycle's command
``adu_issue_w1_refill_slot.m``      W 1, refill ignores a read in flight        FAIL
==================================  ==========================================  ===========

With ``rumur`` removed from ``PATH`` the runner stops at once with exit 1.

Limits of the models
====================

The models leave out the items below, which are left to the testbench.

* The walker's expansion of a compute request into several elements. Each
  request is one element.
* Completion credits (``cpl_credit``), request IDs and ``done_*``.
* The table read, the mapper's address forming and table writes in flight.
* The command word and the payload data. Entries are identified by their
  place in arrival order.
* Resets other than the first, and the AHB-Lite path.
* Exact cycle timing in the message model, where flights and the controller
  take any number of steps. The go flight's equal latency is assumed, not
  checked.
* In the message model the controller holds at most one command and retires
  the others at once, so a link never waits at zero credits there. Credits
  at zero and the rule that a pulse at edge *t* serves a command from edge
  *t* + 2 are checked in the issue model.
* All-channel operations in the issue model. The ``bar_ready`` condition
  and the lockstep sequence are checked in the message model.
* More than two banks or W above 2, and the pass and idle limits of the
  design. The rules do not depend on these numbers, but the bounded-wait
  figures do.
