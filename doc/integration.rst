.. ----------------------------------------------------------------------
.. integration.rst   Chip integration notes for Selayar-ADU
.. ----------------------------------------------------------------------

==================================
Selayar-ADU integration notes
==================================

.. sectnum::

The block
=========

Selayar-ADU is delivered as one hard block, ``adu_top``, that holds eight
copies of the hardened channel partition ``adu_chan`` in one row. It is
placed in the strip between the fabric to the north and the HBM controller
row to the south, and its sixteen command links abut the controller row. The
block runs ``fab_clk`` at 800 MHz on ASAP7 and uses only the approved cell
list (section 10). It comes in two speed grades, with ``ctl_clk`` at
1.15 GHz (869.5 ps) or at 1.25 GHz (800 ps), and from release 2.0 one
layout of each level serves both (section 12).

Releases 1.0 to 1.3 have the 1.15 GHz grade only. Each was signed off from
a clean checkout of its own commit and is built from that commit. Release
1.2 (commit 4c002f5, run R18) is release 1.1's partition, with its macro
clocks gated (section 4.3), and release 1.1's top with a functional ECO of
its AHB-Lite slave (section on resets, run records R17 and R18). The
partition, the top and the ECO'd top each gave SIGNOFF PASS in their whole
runs, and the partition and the ECO'd top with ``--release``, from a clean
checkout of that commit. The worst sign-off slacks are +37.1 ps setup at SS
and +5.2 ps hold at FF in the partition (run R16), +22.1 ps and +8.2 ps in
release 1.1's top (run R16) and +21.5 ps and +8.2 ps in the ECO'd top (run
R18). The delivered views of the partition and of release 1.1's top are
those of run R16, rebuilt byte for byte in run R18, and those of the ECO'd
top are those of run R18.

Release 1.3 (commit d532cd5, run R21) is a new base of both levels with
spare cells and release 1.2's function, and a change of the top in metal
alone on that base that adds ADU_STATUS (section 11, runs R19 and R20).
The partition, the base top and the ECO'd top each gave SIGNOFF PASS in
their whole runs and with ``--release`` from a clean checkout of that
commit. Release 2.0 is in progress. Its RTL holds release 1.3's change,
and both levels are laid out again at 800 ps, to be signed off at both
clocks (section 12).

The figures below are those of release 1.1's layouts, unless a figure names
the ECO'd top of release 1.2 or a later release. Release 1.3's figures are
given in run records R19 to R21 and in the release notes (Selayar-ADU
releases).

The block holds 275,910 placed cells without taps and fill (release 1.2;
275,902 in release 1.1), against an estimate of about 294,000. Each
partition has 29,310 against its estimate of 33,000 (run R09), and the
top's own logic 41,430 (41,422 in release 1.1, run R16) against 30,000.

Each figure below names the run record or report that gave it. Figures that
rest on the macros' typical-only views or stated power, or on the partition's
abstract, are estimates and are marked *est.*.

Outline, pins and layers
========================

Outline
-------

The outline of each level is given in the table below, from the DEF of the
routed layout of each run. The core is inset by 0.54 um on every side.

========  ==================  ==========  ===============  ===================  =====
Level     Die (um)            Die (um2)   Goal (um2)       Core (um)            Run
========  ==================  ==========  ===============  ===================  =====
adu_chan  93.636 x 116.91     10,947      at most 11,000   92.556 x 115.83      R09
adu_top   830.196 x 144.45    119,922     at most 120,000  829.116 x 143.37     R10
========  ==================  ==========  ===============  ===================  =====

Partition *c* (0 to 7, channel 0 at the west) stands at
x = 5.568 + 103.632 *c* um on the site grid and from y = 4.54 to 121.45 um,
unmirrored (run R10). The 10 um channels between partitions and the band
north of them hold the top's own logic, and a 4 um strip along the south
edge holds one buffer for each ``cmd_*`` port. The band is 22.4 um in run
R10, down from 36 um in run R07, so that the die meets its area goal at the
width that the partition row sets. The partition row and the strip are the
same as before.

Pins
----

Every signal pin of both levels is on M5, at the north or south edge. The
top has 2,301 signal pins and the partition 426, as given in the table
below. The positions are read from the routed DEF of each level (the
partition of run R09 and the top of run R10), in um from the level's
south-west corner. The top's north pins lie at y = 144.41 um.

=========  ======  ========  ===================================  ===========================
Level      Edge    Pins      Position                             Ports
=========  ======  ========  ===================================  ===========================
adu_top    north   1         x = 415.12, the centre               ``ctl_clk``
adu_top    north   1         x = 416.08                           ``ctl_rst_n``
adu_top    north   115       x = 1.69 to 40.38                    ``ahb_*``, ``fab_clk`` at
                                                                  x = 40.04, ``fab_rst_n``
adu_top    north   131 each  above partitions 2 *p* and           ``req_*`` and
                             2 *p* + 1                            ``cpl_credit`` of fabric
                                                                  port *p*
adu_top    north   96 each   x = 179.96 + 207.264 *p* to          ``scan_out`` of
                             202.72 + 207.264 *p*, the east       partitions 2 *p* and
                             23 um of partition 2 *p* + 1         2 *p* + 1
adu_top    north   92        x = 420.20 to 443.96, above          ``scan_en``,
                             partition 4                          ``scan_in``,
                                                                  ``scan_mode`` and
                                                                  ``scan_out[404:384]``
adu_top    south   1,184     below the partition pins             ``cmd_*`` (section 3)
adu_chan   north   77        x = 19.60 to 46.14, from the         ``cfg_*``, ``ctl_rst_n``
                             table macro to the centre
adu_chan   north   1         x = 46.81, the centre                ``ctl_clk``
adu_chan   north   200       x = 47.44 to 92.46                   ``in_*``, then ``bar_*``,
                                                                  ``done_*`` and ``scan_*``
adu_chan   south   148       x = 12.78 to 80.84                   ``cmd_*`` of
                                                                  pseudo-channels 0 and 1
=========  ======  ========  ===================================  ===========================

The partition's north edge holds 278 pins in all. The fabric ports' pins
span the x ranges given in the table below (run R10). Port 0 starts east of
the AHB-Lite pins and port 2 east of the test pins.

===========  ====================
Fabric port  Pins, x (um)
===========  ====================
0            42.06 to 178.33
1            213.52 to 385.45
2            445.64 to 592.81
3            628.04 to 799.98
===========  ====================

The ports themselves are listed in the Selayar-ADU interface specification,
sections 2 and 3.

Layers
------

The layers of each level are given in the table below.

=========  =================  =====================  ==================================
Level      Signal routing     Supply pins            Blocked in the LEF
=========  =================  =====================  ==================================
adu_chan   M1 to M5           ``VDD``, ``VSS`` on    M1 to M5 over the whole partition
                              its M5 straps
adu_top    M1 to M7, over     ``VDD``, ``VSS`` on    M1 to M9 over the whole block
           partitions on M6   its M9 straps
           and M7 only
=========  =================  =====================  ==================================

The chip can route over the block on no layer. M8 and M9 of the top carry
power only.

Controller links
================

The sixteen ``cmd_*`` links leave the top's south edge at y = 0, and the
controller row abuts that edge. Link *l* = 2 *c* + *p* is pseudo-channel *p*
of channel *c*, and it lies straight below the partition pins that drive it.
Link 2 *c* runs from x = 18.348 + 103.632 *c* to 51.660 + 103.632 *c* um and
link 2 *c* + 1 from x = 53.100 + 103.632 *c* to 86.412 + 103.632 *c* um
(run R10). Within a link the pins run west to east as ``cmd_credit``,
``cmd_valid`` and ``cmd_data`` from its low bit, 0.432 or 0.48 um apart on
the M5 tracks. Each pin is an M5 shape 0.024 um wide and 0.084 um deep at the
edge, so the controller's pins must meet them on M5 in the abutment.

Every ``cmd_*`` port passes through one buffer in the strip between the
partition pin and the top pin. The controller's registers must meet the
305 ps budget of section 5 with only the wire across the abutment, and each
link pin is timed with a 2 fF load.

The block relies on the following rules at the controller side, which the
Selayar-ADU interface specification gives in full (sections 4.6, 6.5 and 6.6).

* The controller's link logic is reset by the block's ``ctl_rst_n``. It
  returns no credit earlier than 8 cycles after ``ctl_rst_n`` rises at the
  block's pin, and ``cmd_credit`` is ignored while the block is in reset.
* After a reset the controller returns one ``cmd_credit`` pulse for each free
  command slot, and one for each slot that it frees later. It must offer at
  least 5 and at most 31 slots a link.
* A credit returned at edge *t* can be used by a command driven from edge
  *t* + 2. The controller must accept every command that it has given a
  credit for.
* After every ``ctl_clk`` reset every link first sends a switch to all-bank
  and then a switch to single-bank, on all sixteen links in the same cycle,
  once every link holds 2 credits. ``req_ready`` rises only after this.

Clocks
======

Clock entry
-----------

``ctl_clk`` enters at the centre of the north edge and ``fab_clk`` at its west
end (section 2.2). The requirements at the block's clock and reset pins are
given in the table below.

=============  ================  ==============  ================================
Port           func              shift           Requirement
=============  ================  ==============  ================================
``ctl_clk``    869.5 ps, or      10 ns           runs while ``ctl_rst_n`` is
               800 ps in the                     asserted
               1.25 GHz grade
``fab_clk``    1,250 ps          10 ns           no phase relation to
                                                 ``ctl_clk``, runs while
                                                 ``fab_rst_n`` is asserted
=============  ================  ==============  ================================

Either clock may stop and restart outside its reset. A transfer that
crosses to the stopped clock's domain completes once that clock runs again.

The block's timing takes a setup uncertainty of 25 ps on ``ctl_clk`` and 30 ps
on ``fab_clk``, a hold uncertainty of 8 ps, and 5% OCV on cells and nets, so
the chip's clock need not add these for paths inside the block.

Insertion delay and skew
------------------------

The insertion delay of each tree, the mean arrival at its registers from the
level's clock pin, is given in the table below at each corner, from the
sign-off runs R09 (partition) and R16 (top).
The top's figures count its own registers only. The skew is the spread of
the registers' arrivals at SS. The partition's
tree starts at its own clock pin, so a partition register sees the top's
delay to that pin plus the partition's own.

==============================  ========  ========  ========  ==========  =====
Tree                            SS        TT        FF        Skew, SS    Run
==============================  ========  ========  ========  ==========  =====
``adu_chan``, ``ctl_clk``       204.9 ps  152.7 ps  122.9 ps  23.2 ps     R09
``adu_top``, ``ctl_clk``        452.4 ps  336.1 ps  270.0 ps  15.6 ps     R16
``adu_top``, ``fab_clk``        106.4 ps  80.8 ps   66.5 ps   --          R16
==============================  ========  ========  ========  ==========  =====

The top's tree balances the partitions' registers against its own. Flat
timing of both routed levels (``make flat-timing`` on the layout of run
R15, which release 1.1 rebuilds byte for byte) gives a ``ctl_clk`` skew
across the whole block of 55.3 ps at SS and 38.0 ps at FF, against the
limit of 120 ps.
Flat timing was not run at TT. Inside the partition the skew at its port
registers is 11.1 ps at SS (run R09).

The port budgets of section 5 count from the mean arrival at the top's own
registers, not from the clock pin. Sign-off's timing of the top sees the
partitions through their models, so its mean holds the top's registers
alone. A chip register that talks to the block sees the whole budget when it
is clocked in phase with those registers, which is about the insertion delay
of the table after the edge at the block's clock pin. The Liberty views carry
the insertion delay as their clock tree path.

Flat timing of the whole block counts the budgets from the same reference,
the top register nearest the mean of the top's own registers at each corner.
A mean over every register of the block would move the outside clock
towards the partitions' registers, which the block does not state to the
chip. Against that mean, run R14 records a flat hold miss of 2.5 ps at FF on
three ``req_data`` inputs of trial e17. Flat timing still reports the port
slack against the mean over every register, which is shown and not judged.
Both are given in the table below for the layout of run R15
(``make flat-timing``). Port slack counts the paths from and to every port
that has a budget.

======  ==========  ============  =====================  =====================
Corner  Mean, top   Mean, block   Port setup, top/block  Port hold, top/block
======  ==========  ============  =====================  =====================
SS      443.7 ps    423.5 ps      +21.4 / +39.5 ps       +45.7 / +23.4 ps
FF      261.6 ps    256.5 ps      +200.7 / +202.8 ps     +14.8 / +9.7 ps
======  ==========  ============  =====================  =====================

Macro clocks
------------

The clocks of the queue and table macros are gated in the memory wrappers,
each through an ``adu_clk_gate``, as given in the table below. ``scan_en``
holds every gate open, so in shift mode every macro clock runs in every
cycle.

=====================  ================  =================  ==============
Wrapper                Gate              Enable             Macro clock
=====================  ================  =================  ==============
``adu_rf_128x64``      ``u_read_gate``   read enable        read clock
``adu_rf_128x64``      ``u_write_gate``  write enable       write clock
``adu_sram_256x64``    ``u_gate``        read or write      clock
=====================  ================  =================  ==============

The gates are the only change to the RTL frozen at commit ``6c59440``. They
were added because the top's IR drop reports of runs R07 and R08 put most of
a partition's power in macro clock edges (Selayar-ADU design review, finding
F-3). In the layout each gate is an ``ICGx2_ASAP7_75t_L`` placed beside its
macro's clock pins and fed from the nearest ungated leaf of the tree (run
R09). No port changes, and every partition port is still registered at the
partition's edge.

Port budgets
============

The time that the chip may use outside the block, in each direction, is given
in the table below for the functional mode. Each budget counts from the mean
clock arrival at the top's own registers (section 4.2), and covers the chip's
register, its wire to the block's pin and the clock skew between them. The
block was timed with the driver and load of the table on every port of the
group. The share left inside the block is derived in the Selayar-ADU
specification, section 9.4 for the 1.15 GHz grade and section 10.2 for the
1.25 GHz grade.

=========================  =========  ===============  ===================  =======
Ports                      Clock      Outside, in/out  Driver               Load
=========================  =========  ===============  ===================  =======
``req_*``, ``cpl_credit``  ctl_clk    400 ps           BUFx2_ASAP7_75t_R    4 fF
``cmd_*``                  ctl_clk    305 ps           BUFx2_ASAP7_75t_R    2 fF
``ahb_*``                  fab_clk    550 ps           BUFx2_ASAP7_75t_R    4 fF
``scan_*``                 ctl_clk    400 ps           BUFx2_ASAP7_75t_R    4 fF
=========================  =========  ===============  ===================  =======

The fabric's registers are taken to be near the north edge, over the span of
their port, and the AHB-Lite master near the west end. ``cmd_*`` assumes that
the controller's registers abut the south edge (section 3).

In shift mode both clocks run at 10 ns, and ``scan_in`` and ``scan_out`` have
2.5 ns outside, each bit on the clock of its chain (``scan_in[68]`` and
``scan_out[404]`` on ``fab_clk``). ``scan_en`` and ``scan_mode`` are static in
each mode and are held by case analysis, so the tester must settle them
before the clocks start. The fabric, link and AHB-Lite budgets stay as in the
table in shift mode.

``ctl_rst_n`` and ``fab_rst_n`` are asynchronous. Each enters a two-flop
synchronizer in its own domain, and its flight to the first stage is bounded
by one ``ctl_clk`` period from the pin, without clock latency and without a
hold check. They may be asserted and released at any time.

Resets
======

Every register of the block resets synchronously, so a reset must be held
for at least 8 cycles of its clock with the clock running. No reset value
depends on a register that no reset clears, so a four-state gate-level
simulation of the delivered netlists, started from unknown registers with
both resets held and the bus idle, has every control output known after
reset (run record R26). A reset held while
the clock is stopped has no effect. The synchronized ``ctl_clk`` reset
reaches the eight partitions through pipelines of equal depth, so all of
them leave reset in the same cycle.

Either domain can be reset alone. What the ports do during and after each
reset is given in the table below. The full outcome, including the state
that is kept, is given in the Selayar-ADU interface specification, section
10.

=====================  =================================================================
Reset                  At the ports
=====================  =================================================================
``ctl_rst_n`` alone    ``req_ready``, ``cpl_credit`` and ``cmd_valid`` are low and
                       ``cmd_credit`` is ignored. An AHB-Lite transfer is answered with
                       ERROR. Accepted requests and their completion credits are lost.
                       After the reset, each link's credits come back from the controller
                       and the link reset sequence runs before ``req_ready`` rises. The
                       layout tables keep their contents.
``fab_rst_n`` alone    The AHB-Lite slave goes idle with ``ahb_hreadyout`` high and
                       ``ahb_hresp`` low by the sixth ``fab_clk`` edge after
                       ``fab_rst_n`` falls. A transfer in progress is abandoned, and a
                       write that had already been performed stays performed. A transfer
                       taken in the two ``fab_clk`` cycles before the slave leaves reset
                       is held with ``ahb_hreadyout`` low and then decoded like any
                       other. The master must not start a transfer to the slave while
                       ``fab_rst_n`` is low, nor assert ``fab_rst_n`` while a transfer to
                       the slave is in progress. Request and link traffic continue.
both                   Both of the above.
=====================  =================================================================

No port accepts a transfer while the logic behind it is in reset.

From release 1.2 a transfer to an unmapped address gets the AHB-Lite ERROR
response, where earlier releases answered OKAY (interface specification,
section on the AHB-Lite slave). A driver written for release 1.1 or earlier
that touches an unmapped address, to clear a range or to probe for a larger
table, will now take a bus fault. Drivers should check ADU_ID and access
the mapped ranges only. From release 1.3 ADU_ID reads 0x4144_5503 and the
mapped ranges are 0x0000 to 0x000B and 0x8000 to 0xBFFF, and the UNMAPPED
bit of ADU_STATUS shows that an unmapped transfer has ended in ERROR. In
release 1.2 ADU_ID reads 0x4144_5502 and the mapped ranges are 0x0000 to
0x0007 and 0x8000 to 0xBFFF.

Power
=====

Supply pins and bumps
---------------------

The block has one supply of each kind, ``VDD`` and ``VSS``, with no power
switch, and reaches it only through its M9 straps. The grid of each level is
given in the table below.

========  ======  ===============================================  =====
Level     Layer   Straps                                           Run
========  ======  ===============================================  =====
adu_chan  M5      0.312 um wide, each net on a 5.4 um pitch, the   R09
                  partition's supply pins
adu_top   M6      over the partitions, 2.7 um apart, joined to     R10
                  the partitions' M5 straps and to M7
adu_top   M8, M9  2.0 um wide, each net on a 6.0 um pitch          R08
========  ======  ===============================================  =====

The partition's M5 straps were 0.12 um wide before run R09, and the top's M8
and M9 straps 1.6 um on a 20 um pitch in run R07. The top's M6 straps take
about a quarter of the M6 tracks over a partition, and the rest is left to
the top's long horizontal buses.

Power is fed from a micro-bump array of 40 um pitch over the whole block,
with VDD and VSS bumps alternating along rows and columns. The array has 84
bumps, 21 columns by 4 rows, over the die of 144.45 um (run R10). Each
bump feeds its net through points on the M9 straps under a 16 um pad, three
points on each strap. ``make power-sources`` writes these points from the
routed top, and the chip must place its bumps at the same positions.

Power and current
-----------------

The power that each level draws in the workload run of the testbench, at the
typical corner (0.70 V), and the static IR drop, are given in the table
below. Both rest on the macros' stated power and typical-only views, so they
are estimates. The current is the power over 0.70 V. The partition's rows
are of its gated macro clocks, and the top's are of the layout of run R10,
in which each partition counts with the power of its own run.

==============================  ===============  ==========  ========  =========
Figure                          Value            Current     Limit     Run
==============================  ===============  ==========  ========  =========
partition power                 23.48 mW (est.)  33.5 mA     --        R09
of it, its five macros          15.56 mW (est.)  22.2 mA     --        R09
of it, sequential cells         5.25 mW (est.)   7.5 mA      --        R09
of it, clock network            2.44 mW (est.)   3.5 mA      --        R09
of it, combinational cells      0.23 mW (est.)   0.3 mA      --        R09
whole block                     205.4 mW (est.)  293 mA      --        R11
static IR drop, partition,      0.196% / 0.249%  --          0.5%      R09
VDD / VSS                       (est.)
static IR drop, top, VDD / VSS  1.025% / 1.077%  --          2.0%      R11
                                (est.)
==============================  ===============  ==========  ========  =========

The partition's worst drop is 1.74 mV on VSS, at a clock leaf buffer, and
1.37 mV on VDD (run R09). Most of a partition's power is still in its
macros, whose Liberty charges an internal energy on every edge of every
macro clock pin, and sign-off adds the specification's 2.2 mW a queue macro
and 1.8 mW a table macro to that. With the gates, a queue macro's write
clock runs only when an entry arrives for it and its read clock only on a
refill, so the partition draws half of the 46.8 mW of run R06.

The top's worst drop is 7.17 mV on VDD and 7.54 mV on VSS, both at partition
3 (``u_chan3``), in run R11. It was 7.84% and 8.58% with ungated partitions
in run R07, and 4.64% and 4.50% with the wider M8 and M9 straps in the grid
trial of run R08.

IR drop between the levels
--------------------------

The static IR drop is limited to 2.5% a rail from the bump pads to any cell
of the block. The drops of the two levels add, so the limit is shared as
0.5% inside a partition, from its M5 supply pins, and 2.0% on the top's grid,
from the bumps to the partitions' pins and the top's own cells. The top takes
the larger share because it carries the whole block's current. Drop in the
package and above the bump pads is outside this budget. In run R08 the
remaining drop lay at the partitions' supply pins, about 30 mV, against 2 to
8 mV at the top's own cells. The gated macro clocks, the wider M5 straps of
the partition and the top's M6 straps over the partitions (section 7.1) were
added for this drop. Both levels' drops together come to at most
1.077% + 0.249% = 1.33% in run R11 and run R09, against 2.5%.

Scan and test pins
==================

The block has full scan with at most 400 flops a chain. Its scan ports are
connected as given in the table below.

======================  =======================================================
Ports                   Connection
======================  =======================================================
``scan_in[47:0]``       broadcast to chains 0 to 47 of all eight partitions
``scan_in[67:48]``      the top's 20 ``ctl_clk`` chains
``scan_in[68]``         the top's ``fab_clk`` chain
``scan_out[48c+k]``     chain *k* of partition *c*
``scan_out[403:384]``   the top's ``ctl_clk`` chains, in order
``scan_out[404]``       the top's ``fab_clk`` chain
``scan_en``             shift enable, and the test enable of every clock gate
``scan_mode``           held at 1 for the whole test, not read by the partitions
======================  =======================================================

Both clocks shift at 100 MHz. In functional use ``scan_en`` and ``scan_mode``
are tied low. Because the partitions are identical, one pattern set for
``adu_chan`` is loaded into all eight through the broadcast inputs, and each
partition's responses are compared on its own outputs. Each partition chain
holds 175 or 176 flops, each of the top's ``ctl_clk`` chains 363 or 364 and
its ``fab_clk`` chain 99 (run R23). The scan shift simulation shifts through
all 405 chains of the routed netlists and passes.

Views
=====

Delivered files
---------------

``make views`` builds the hand-off set of each level into
``build/views/adu_chan/`` and ``build/views/adu_top/`` from a clean
checkout, with every layout step that it needs. The set is given in the
table below.

==================================  =====================================================
File                                Contents
==================================  =====================================================
``final.gds``                       the routed layout merged with the kit's cell
                                    layouts, the top's with the partition's GDS. The
                                    queue and table macros are empty cells, because the
                                    kit has no layout of them.
``<level>.lef``                     the abstract of section 2.3
``<level>_<corner>.lib``            timing model in func mode, one a corner. The
                                    top's flow and sign-off read these files for
                                    the partition.
``<level>_shift_<corner>.lib``      timing model in shift mode, one a corner
``final.v``                         the routed netlist with its scan chains, without
                                    taps and fill, with the macros and partitions as
                                    cells
``<level>_<corner>.spef``           the final stage's extraction of the routed
                                    layout, one file copied under each corner's
                                    name (section 9.3)
``<level>_func.sdc``                constraints of func mode, standalone, with every
                                    value resolved (section 9.3)
``<level>_shift.sdc``               constraints of shift mode, likewise
``manifest.txt``                    the run, the commit and every file with its sum
==================================  =====================================================

The corners are ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C)
and ``fast`` (FF, 0.77 V, 0 C), and the levels ``adu_chan`` and ``adu_top``.
A view that is missing or out of date is built first, and is copied into the
folder only if it differs from the file there, so a file that keeps its time
has not changed. A file that is no longer part of the set is removed.

Timing models
-------------

Each timing model is written from the routed layout and the final stage's
extraction, in a session of its own with only its corner loaded, because a
model written with several corners loaded takes the slow clock-to-output
into the fast view. Each is written from the constraints of its mode, in
which ``scan_en`` and ``scan_mode`` are held by case analysis, so neither
model has an arc on them. The func model leaves out setup into ``scan_in``,
which is checked only in shift mode, and the shift model has it. The models
are written without a driving cell on any input, so the delay of the chip's
own drivers, those of ``ctl_clk`` and ``fab_clk`` included, must be timed at
the chip level.

The top's models time each partition by the partition's own model of the
same mode and corner. The top's sign-off chooses a partition view by corner
name, so from release 1.2 its shift mode runs at two corners of its own,
SS_rcmax and FF_rcmin, which are the SS and FF libraries with max and min RC
as at SS and FF, and reads the partitions' shift models there; its func
mode runs at SS, TT and FF with the func models. It thus times setup and
hold from the top's ``scan_in`` pins into the partitions (run record R18).
Up to release 1.1 it read the func model in shift mode as well, so that
setup was timed only by flat timing. The partition's own run signs off its
shift mode.

Flat timing of the whole block in shift mode (``make flat-timing-shift``),
with the shift constraints at 100 MHz, at SS and FF, for setup and hold,
also times the paths inside the partitions together with those across
their edges, which sign-off does not. Its results on the layout of run R15
are given in the table below.

======  ============  ========  ==================================================
Corner  Setup         Hold      Worst setup path
======  ============  ========  ==================================================
SS      +6,320.6 ps   +24.7 ps  ``scan_in[39]`` to a bank queue flop of ``u_chan7``
FF      +6,955.0 ps   +7.4 ps   ``scan_in[25]`` to a bank queue flop of ``u_chan7``
======  ============  ========  ==================================================

The worst setup path of both corners is a port path, counted from the top's
own registers as in section 4.2. Against the mean over every register of the
block, its slack is +6,338.8 ps at SS and +6,960.0 ps at FF.

Every partition port is registered at the partition's edge, so no arc of
either model passes through a queue or table macro. The top's ``cmd_*`` and
``scan_*`` arcs pass through the partition's model, and rest on that
abstract. A path exception given with ``-to`` or ``-through`` is left out of
a model, so the func model also times setup to ``scan_out``, which the func
constraints waive. A model is therefore never looser than its constraints.

Parasitics and constraints
--------------------------

The kit has one set of extraction rules, so one extraction serves every
corner. Each level's SPEF files of the three corners are the same file under
three names, as in sign-off, which extracts again from the DEF with the same
rules. On the top of run R16 the delivered extraction holds 144.2 pF of
total net capacitance (the sum of its nets' totals), and sign-off's
extraction 134.5 pF of wire capacitance, so the delivered file is the more
pessimistic by 7.2%. The two totals were not compared net by net.

The SDC file of each mode stands alone and reads no other file. It holds
the clocks with their uncertainty, the derates, the driving cell and loads,
the case analysis of the test inputs and the exceptions, each exception with
its reason. Times are in ps and capacitances in fF, as its ``set_units``
line states. The top's files time each partition as a block of its func
model, as the top's sign-off does.

The block was closed with mode files that count the port budgets of
section 5 from the mean clock arrival at the level's registers, which the
sign-off command's procedures measure on the routed layout. The delivered
files give every port delay against the clock pin of one register instead
(``-reference_pin``), so that the budget follows that register's arrival at
every corner. It is the register that the procedure picks with the slow and
fast corners loaded together, the one nearest the mean at both. The
registers and their distance from the mean, as the procedure measures it,
are given in the table below for the partition of run R13 and the top of
run R15.

========  =========  =====================================================  ==================
Level     Clock      Register                                               From the mean,
                                                                            SS / FF
========  =========  =====================================================  ==================
adu_chan  ctl_clk    ``g_pc[1].u_bankq.g_class[0].g_bank[4].u_queue.``      -0.03 / +0.03 ps
                     ``g_slot[0].data[36]$_DFF_P_``
adu_top   ctl_clk    ``u_cpl.lane_id[188]$_DFF_P_``                         -0.30 / +0.21 ps
adu_top   fab_clk    ``u_ahb.ahb_hrdata[5]$_DFFE_PP_``                      +0.03 / -0.03 ps
========  =========  =====================================================  ==================

Sign-off times each corner in a session of its own, in which the procedure
picks the register nearest that corner's mean, so its port slacks can differ
from those of the delivered files by the distances of the table. The
register names change with each layout, so the SDC files must be read with
the netlist of the same folder. The typical corner takes no part in the
choice of the register or in the check below.

``make views`` writes the files from the mode files on the routed netlist
and its extraction. It then reads each back in a fresh timing session with
the delivered netlist and SPEF files (and, at the top, the partition's func
models), and compares it with its mode file read in the same way at the
slow and fast corners. The two sessions must give no warning or error once
the constraints are read, and the same slack to within 1 fs for the worst
setup and hold path to every endpoint, the worst from the inputs to every
endpoint and the worst from each input, each by its launch and capture
clocks. Otherwise no manifest is written. All four files agree exactly on
the layouts of the table. Writing the four files takes about 15 s and
their four checks about 35 s (``make sdc-check``). ``make sdc-selftest``
shows the check failing on a copy of the partition's func file with one
link output delay changed by 1 ps, on one without the setup delay of the
link inputs, and on one with a port name that matches nothing.

The flow's own constraint files are not delivered, because they need the
sign-off command's procedures.

Manifest
--------

Each folder's ``manifest.txt`` names the level, the run (``VIEWS_RUN``, such
as ``make views VIEWS_RUN=R09``, else ``unrecorded``), the commit of the
checkout that built the views and whether its tree was dirty, with each
changed path. It then names the routed database with its time, states which
mode each model holds and how the SPEF files were made, and lists every view
with its MD5 sum, size, the time of its source and the source's path.

Approved cells
==============

The approved list is derived at build time by ``scripts/approved_cells.py``
from the kit's Liberty and cell LEF files, and ``make cells`` writes it to
``build/cells/approved.txt``. The script only removes cells from the kit. It
removes every cell with an xp33 fractional drive, found by the drive in its
name, every cell with four or more devices in series, and every flop with an
asynchronous set or reset, found by a clear or preset in its Liberty.

The series depth of a cell is taken from the function of each output. The
script builds the function's truth table and finds the prime implicant with
the most literals, both of the function and of its complement. Each literal
of a product term is one device in series in the network that drives that
value, so the larger of the two counts is the cell's deepest stack. A cell
deeper than 3 is removed. The name is then checked against the function, and
a cell named as a NAND, NOR, AND or OR of four or more inputs whose function
shows 3 or fewer in series stops the script. A cell must also be present, and
read the same, at every corner.

The cells kept and removed are given by Liberty family in the table below,
counting each Vt. The kit's 46 Liberty files hold 606 cells, and its LEFs
add 30 cells that have no timing view (fill, tap and decap), which are kept.

============  =====  ====  =======  ====================================================
Family        Cells  Kept  Removed  Removed for
============  =====  ====  =======  ====================================================
INVBUF        111    108   3        xp33 drive
SIMPLE        168    114   54       4 or 5 in series (42: the four- and five-input
                                    NAND, NOR, AND and OR), xp33 drive (12)
AO            126    90    36       xp33 drive
OA            102    63    39       xp33 drive
SEQ           99     96    3        asynchronous set and reset (DFFASRHQNx1)
physical      30     30    0        --
total         636    501   135      --
============  =====  ====  =======  ====================================================

No AOI or OAI cell of the kit has more than 3 in series, so the stack rule
removes none of them, and every AO and OA cell removed is an xp33 drive.

``scripts/cell_report.py`` counts every instance of a netlist or routed DEF
by Vt and lists any that is not on the list. It gives the SLVT share of all
instances and of logic instances, and the limit of 28% applies to the logic
share. Fill, tap and decap cells are not logic, while tie and spare cells
are (Selayar-ADU specification, section 10.4). The partition's five macros
and the top's eight partitions are not counted. The logic shares of release
1.3's routed layouts (run R19), as the cell report of commit 7637b48 counts
them, are given in the table below. No instance is outside the list at
either level (run R21).

========  ===============  ==========  ===========
Level     Logic instances  SLVT logic  Logic share
========  ===============  ==========  ===========
adu_chan  29,058           131         0.45%
adu_top   40,568           53          0.13%
========  ===============  ==========  ===========

The counts of all instances on the routed layouts of runs R09 (partition)
and R10 (top) are given in the table below. Fill and taps are most of the
instances, so the share of all instances stays far below the limit at any
Vt mix. The SLVT counts of this table include the fill cells of the SLVT
library.

========  ==========  ============  ==========  ==========  ================  =====
Level     All         Fill, taps    Logic       SLVT, all   Share of all      Run
========  ==========  ============  ==========  ==========  ================  =====
adu_chan  156,751     127,441       29,310      371         0.24%             R09
adu_top   793,944     751,623       42,321      308         0.04%             R10
========  ==========  ============  ==========  ==========  ================  =====

Each check is also run against inputs that it must reject, kept in
``tests/cases/cells/``. These are listed in the table below, and
``make check-selftest`` runs them in CI.

===========================  ==========================================  =========
Input                        Fault                                       Result
===========================  ==========================================  =========
``stack_named_wrong.lib``    a cell named NAND4 with a two-input         exit 2
                             function
``unclosed_cell.lib``        a file that ends inside a cell              exit 2
``outside_list.v``           a netlist with a NAND4, an SLVT xp33        exit 1
                             inverter and an SLVT flop
``slvt_logic_over_cap.def``  40 SLVT and 60 RVT logic cells among 900    exit 1
                             fill, tap and decap cells, 40% of logic
===========================  ==========================================  =========

Spare cells
===========

From release 1.3 both levels carry spare cells in their base layers, for
changes after tape-out that keep every base mask. Their mix, pitch and
reach are given in the specification's section on spare cells. A chip
team finds them by name: every spare instance is named
``spare_<region>_<NN>_<kind>_<k>``, with its group's tie cells
``spare_<region>_<NN>_tielo`` and ``_tiehi`` on the nets
``spare_<region>_<NN>_tie`` and ``_tie_hi``. The regions are given in the
table below, with the groups of the base of run record R19.

=========  ========================================  ======  =========================
Region     Place                                     Groups  Use
=========  ========================================  ======  =========================
core       each partition, 4 x 5 grid                20      logic and one ``ctl_clk``
                                                             flop a group
band       top band, one row along its middle        30      logic and one flop a group
                                                             (5 on ``fab_clk`` over the
                                                             AHB-Lite slave)
regif      at the AHB-Lite slave and the             4       register changes, 3
           configuration block                               ``fab_clk`` flops
chan       top channels between partitions           21      buffers and inverters
end        top end columns                           6       buffers and inverters
strip      link strip south of the partitions        18      buffers and inverters
=========  ========================================  ======  =========================

A change is made by lifting spare inputs off their tie nets and joining
them and the spare outputs to the changed nets, in metal alone. The gate
inputs wait high on NAND2, NAND3 and OAI22 and low on every other kind, so
a larger gate serves as a smaller one when only some of its inputs are
lifted. A spare flop is already on its clock's tree and on a scan chain,
so its use changes neither the tree nor the scan ports. Release 1.3's own
change (ADU_STATUS) was made this way on 52 spares of the top, with every
other net held in place and M6 to M9 unchanged (run R20). That change is
built from release 1.3's commit d532cd5, whose scripts can serve as the
model for a chip team's own change. From release 2.0 the change is part of
the RTL, and those 52 spares are free again. The partition's spares are the
same in all eight copies, so a change there changes every copy. Every spare
must stay in place in any rebuild of the block's base layers, and a
chip-level fill or ECO must not remove them: they have no load and no
driver other than their ties, and a tool that removes unloaded cells would
take them. The project's spare check (``make check-spares``)
counts them by region and reports their reach and, on a changed layout,
the spares used and left.

1,250 MHz speed grade
=====================

Release 2.0 is a speed grade of the block with ``ctl_clk`` at 1,250 MHz
(800 ps). It has release 1.3's function in the same outlines and with the
same pins, and it fits the same die plan. Its targets and budgets are
derived in the Selayar-ADU specification, section 10.

The grade changes the following for the chip:

* The block's constraints take the functional period of ``ctl_clk`` in ps
  from the variable ``CTL_PERIOD_PS``, and stop if it is not set. The
  bounds of one ``ctl_clk`` period on the reset inputs and on the
  configuration crossing follow it. The standalone SDC files that
  ``make views`` writes hold the period as a number and need no variable.
* The Liberty views of the partition and of the top are written from the
  grade's layouts, and they replace those of release 1.3.
* The block draws more power, because ``ctl_clk`` runs faster and the
  layouts use faster cells (5.6% of the partition's logic and 2.2% of the
  top's in SLVT). On the workload, sign-off estimates 24.76 mW a
  partition and 216.9 mW for the whole block at 1,250 MHz, against
  23.68 mW and 206.7 mW for the same layouts at 1,150 MHz (run
  record R24). The static IR drop is 0.203% inside a partition and
  1.146% on the top's grid at 1,250 MHz. The figures of section 7 are
  those of earlier releases.
* The same views serve a chip that runs the block at 1,150 MHz. Its
  sign-off at 869.5 ps is that of ``adu_chan`` and ``adu_top``.

The pins and their positions, both outlines, which are now fixed, the die
plan, ``fab_clk`` and the shift clocks stay as in release 1.3. The port
budgets of section 5 are absolute times outside the block and do not
change. Only the share left inside the block becomes shorter.

Known limitations
=================

The following limits hold for the delivered block.

* The window depth *W* is 1, the nearest of its range to the planned
  partition size (run R01). At this depth a window holds no younger entry,
  so row-grouping lookahead never acts, and a bank that issues from a backlog
  in its queue macro issues one command every three cycles. A stream that
  cycles through the banks still issues one command a cycle on each link
  (1,000 commands per 1,000 cycles on every measured link in the workload
  run, runs R09 and R11).
* The static IR drop (1.08% on VDD and VSS) and the die area (119,922 um2)
  of the top pass in run R16.
* The sign-off DRC check reads a sample of each die's 10 um windows (36 of
  the partition's 120 and 252 of the top's 1,260).
* The queue and table macros have no layout and only a typical timing view.
  They are empty cells in the GDS, which the chip's merge must fill or treat
  as black boxes, and sign-off derates them by 10% at every corner.
* Until release 1.2 the top's sign-off timed the partitions by their func
  views in shift mode too, so setup from ``scan_in`` into the partitions was
  checked by flat timing alone (section 9.2). From release 1.2 its shift
  mode reads the partitions' shift views (two corners of its own, SS_rcmax
  and FF_rcmin, the SS and FF libraries and RC under names by which the
  views are chosen); flat timing in shift mode still runs beside it.
