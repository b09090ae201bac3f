.. ----------------------------------------------------------------------
.. integration.rst   Chip integration notes for Selayar-ADU
.. ----------------------------------------------------------------------

==================================
Selayar-ADU integration notes
==================================

.. sectnum::

The block
=========

Selayar-ADU is delivered as one hard block, ``adu_top``, which contains eight
copies of the hardened channel partition ``adu_chan``. The block is 830.63 x
158.22 um and each partition 93.69 x 116.91 um (run record R03). It is placed
in the strip between the fabric to the north and the HBM controller row to
the south, whose command links it abuts.

The block has 2,301 signal pins, all on M5. The 1,184 ``cmd_*`` pins lie on
the south edge, each straight below the partition pin that drives or receives
it. The fabric, AHB-Lite, clock, reset and test pins, 1,117 in all, lie on the
north edge, with ``ctl_clk`` at its centre (x = 415.31 um) and the AHB-Lite
pins, ``fab_clk`` and ``fab_rst_n`` within its first 40 um from the west end.
``VDD`` and ``VSS`` are reached only through the bumps on the M9 straps
(section 6). The ports are listed in the Selayar-ADU interface specification,
section 2, and their positions on the edges in the Selayar-ADU specification,
section 5.2. A figure marked *est.* has not yet been measured on a layout.

Views
=====

The views of each level are written by the make targets in the table below,
into ``build/layout/adu_chan/`` and ``build/layout/adu_top/``. The top's GDS
includes its eight partitions. The partition's views are delivered for timing
and debug at the top and are not needed to place the block.

============  ========  ===============================  ===========================  ===============================
View          Level     Target                           File                         Contents
============  ========  ===============================  ===========================  ===============================
GDS           both      ``make gds``                     ``final.gds``                the routed layout, the top's
                                                                                      with the partitions' GDS merged
                                                                                      in
LEF           adu_top   ``make abstracts``               ``adu_top.lef``              signal pins on M5, ``VDD`` and
                                                                                      ``VSS`` on the M9 straps, M1 to
                                                                                      M9 blocked over the whole block
LEF           adu_chan  ``make abstracts``               ``adu_chan.lef``             signal and supply pins on M5,
                                                                                      M1 to M5 blocked over the whole
                                                                                      partition
Liberty       adu_top   ``make abstracts``               ``adu_top_slow.lib``,        SS 0.63 V 100 C, TT 0.70 V
                                                         ``adu_top_typical.lib``,     25 C and FF 0.77 V 0 C, from
                                                         ``adu_top_fast.lib``         the routed top, with the
                                                                                      partitions timed by their own
                                                                                      view of the same corner
Liberty       adu_chan  ``make abstracts``               ``adu_chan_slow.lib``,       the same three corners, from
                                                         ``adu_chan_typical.lib``,    the routed partition
                                                         ``adu_chan_fast.lib``
Netlist       both      ``make route``                   ``final.v``                  Verilog after routing, without
                                                                                      taps and fill, with the macros
                                                                                      and partitions as cells
SPEF          both      ``make route``                   ``final.spef``               one extraction a level, read at
                                                                                      every corner
SDC           both      ``make views``                   ``LEVEL_func.sdc``,          the sign-off constraints of each
                                                         ``LEVEL_shift.sdc``,         mode, with the flow constraints
                                                         ``LEVEL.sdc``,               and the shared file that they
                                                         ``adu_common.sdc``           read
Manifest      both      ``make views``                   ``manifest.txt``             each delivered file with its
                                                                                      MD5 sum, size and source
Cell reports  both      ``make cell-report-routed``      ``final_cell_report.txt``    approved-list and Vt counts of
                                                                                      the routed layout
Bump sources  adu_top   ``make power-sources``           ``power_sources.toml``       the M9 points of every bump
============  ========  ===============================  ===========================  ===============================

``make views`` gathers the hand-off set of each level into
``build/views/adu_chan/`` and ``build/views/adu_top/``. The set is the GDS,
LEF, the three Liberty views, the netlist, the SPEF, the four SDC files and
the manifest. A view that is missing or out of date in ``build/layout/`` is
built first. Each file is compared with its source and is copied only if it
differs, so a file that keeps its time there has not changed. The cell
reports and bump sources stay in ``build/layout/``.

Each Liberty view is written in a session of its own with only its corner
loaded. The kit has one extraction rule set for ASAP7, so one SPEF serves
every corner. The partition's typical view is used by sign-off only. The
approved list is written by ``make cells`` into ``build/cells/approved.txt``
by ``scripts/approved_cells.py``, which derives it from the installed
libraries.

The queue and table macros are empty cells in both GDS files, because the kit
has no layout of them. The chip's GDS merge must supply them or treat them as
black boxes.

The SDC files are the mode files that the block was closed with
(``adu_top_func.sdc`` and ``adu_top_shift.sdc``, and the same pair for
``adu_chan``). Each reads its level's flow constraints, which read
``adu_common.sdc``, and that file reads the sign-off command's SDC procedures
to count the port budgets from the mean clock arrival. Each file is found
beside the one that reads it, so the four files of a level must be kept in one
folder, and they can be read only on a machine where that command is
installed.

The Liberty views are written from constraints without a driving cell on any
input. The delay of the chip's own drivers, those of ``ctl_clk`` and
``fab_clk`` included, must therefore be timed at the chip level.

Clocks and resets
=================

The clock and reset requirements at the block's pins are given in the table
below.

=============  =============================================================
Port           Requirement
=============  =============================================================
``ctl_clk``    869.5 ps in functional mode and 10 ns in scan shift. It must
               run while ``ctl_rst_n`` is asserted.
``fab_clk``    1,250 ps in functional mode and 10 ns in scan shift, with no
               phase relation to ``ctl_clk``. It must run while
               ``fab_rst_n`` is asserted.
``ctl_rst_n``  Asserted low for at least 8 ``ctl_clk`` cycles. It may be
               asserted and released at any time, since it is synchronized
               inside the block.
``fab_rst_n``  Asserted low for at least 8 ``fab_clk`` cycles, with the same
               freedom.
=============  =============================================================

Every register of the block resets synchronously, so a reset that is held
while the clock is stopped has no effect. Inside the block, the synchronized
``ctl_clk`` reset reaches the eight partitions through pipelines of equal
depth, so they leave reset together. Either domain may be reset alone. What
each reset does at the ports is given in the interface specification,
section 10.

The port budgets of section 7 are counted from the mean clock arrival at the
block's registers. The insertion delay from the ``ctl_clk`` pin to the top's
own registers is 473 ps at SS and 282 ps at FF, and from the ``fab_clk`` pin
104 ps and 64 ps (run record R03). The chip's clock tree must therefore
deliver each clock to the block earlier than to its own registers by that
delay. Skew inside the block, across its partitions and the top, is held
within 120 ps and measured at 75.7 ps at SS (run record R03).

Controller links
================

The sixteen command links carry credits from the controller, and the block
relies on the following rules at the controller side.

* The controller's link logic is reset by the same ``ctl_rst_n`` as the
  block. The block's credit count of every link is zero after reset, and
  ``cmd_credit`` is ignored while the block is in reset.
* After a reset the controller returns one ``cmd_credit`` pulse for each
  command slot that it has free, and one more for each slot that it frees
  later. It must have at most 31 slots a link, since the block counts at most
  31 credits.
* A credit returned at edge *t* can be used by a command driven from edge
  *t* + 2. Each command takes one credit, and the controller must accept every
  command that it has given a credit for.
* After every ``ctl_clk`` reset the memory can be in any mode, so every link
  first sends a switch to all-bank and then a switch to single-bank. Both are
  sent on all sixteen links in the same cycle, once every link holds 2
  credits. ``req_ready`` rises only after this sequence, so no request is
  accepted until the controller has returned its first credits.

The command word and these rules are specified in the interface
specification, sections 4.6, 6.5 and 6.6.

Scan
====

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
======================  =======================================================

Both clocks shift at 100 MHz. ``scan_mode`` is held high for the whole test
and ``scan_en`` is high while shifting. In functional use both are tied low.
Because the partitions are identical, one pattern set for ``adu_chan`` is
loaded into all eight through the broadcast inputs, and each partition's
responses are compared on its own outputs. Each partition chain holds 175 or
176 flops, each of the top's ``ctl_clk`` chains 361 or 362 and its
``fab_clk`` chain 91 (run record R03). The scan shift simulation shifts
through all 405 chains of the routed netlists and passes.

Power
=====

The block has one supply of each kind, ``VDD`` and ``VSS``, with no power
switch. The top's grid is on M8 and M9 and is fed from a micro-bump array of
40 um pitch over the whole block, with VDD and VSS bumps alternating. The
array has 84 bumps, 21 columns by 4 rows, and each bump feeds its M9 strap at
3 points under a pad of 16 um. The chip must place its bumps on that array,
each over its M9 strap, at the positions that ``make power-sources`` writes.

Static IR drop is limited to 2.5% a rail from the bump pads to any cell of the
block, of which 0.5% is inside a partition and 2.0% on the top's grid. Drop
in the package and above the bump pads is not part of this budget. A
partition is estimated at 20.8 mW (est.), of which its macros draw 10.6 mW
(2.2 mW a queue macro and 1.8 mW a table macro). The block's measured power
will come from the workload run of the testbench.

Port budgets
============

The time that the chip may use outside the block, in each direction, is given
in the table below, with the driver and load that the block was timed with.
Each budget is counted from the mean clock arrival at the block's registers.
The block's share is derived in the Selayar-ADU specification, section 8.4.

====================  =========  ================  ===================  =======
Ports                 Clock      Outside, in/out   Driver               Load
====================  =========  ================  ===================  =======
``req_*``, ``cpl_*``  ctl_clk    400 ps            BUFx2_ASAP7_75t_R    4 fF
``cmd_*``             ctl_clk    305 ps            BUFx2_ASAP7_75t_R    2 fF
``ahb_*``             fab_clk    550 ps of 1,250   BUFx2_ASAP7_75t_R    4 fF
====================  =========  ================  ===================  =======

The controller row abuts the block's south edge, so its ``cmd_*`` registers
must meet 305 ps with no more than the wire across the abutment.

Not yet delivered
=================

The block is not signed off. The result of the whole sign-off run on the
routed layouts is still pending, so these notes give no figure of IR drop,
power, DRC, LVS, antennas or sign-off timing. The slacks and clock figures
above come from the flow's own timer and flat timing (run record R03).
Latency and throughput are measured by the testbench on the RTL.

The following are not yet delivered.

* Layouts of the queue and table macros, which are empty cells in the GDS.
* The block's measured power, which will come from the workload run of the
  testbench.

Each estimate in this document and the specification will be replaced by its
measured value from the run records in ``runs/`` and the sign-off reports.
