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
copies of the hardened channel partition ``adu_chan``. It is about
1,016 x 170 um (est.) and is placed in the strip between the fabric to the
north and the HBM controller row to the south, whose command links it abuts.
Its ports are listed in the Selayar-ADU interface specification, section 2,
and their positions on the block's edges in the Selayar-ADU specification,
section 5.2. A figure marked *est.* has not yet been measured on a layout.

Views
=====

The views delivered for each level are given in the table below. The top's
views include its eight partitions. The partition's views are delivered for
timing and debug at the top and are not needed to place the block.

============  ================================  ===================================
View          Corners or modes                  Notes
============  ================================  ===================================
GDS           none                              the top's GDS contains the
                                                partitions and the macros
LEF           none                              pins on M5, obstructions on M1 to
                                                M7, power on M8 and M9 at the top
Liberty       SS 0.63 V 100 C, FF 0.77 V 0 C    one view a corner
Netlist       none                              Verilog after routing, with the
                                                partitions and macros as cells
SPEF          SS and FF                         one a corner, for each level
SDC           func, shift                       the constraints that the block was
                                                closed with
Cell reports  none                              approved-cell and Vt reports for
                                                each level, and the script that
                                                derives the approved list
============  ================================  ===================================

The Liberty views are written from constraints without a driving cell on the
clock port. The delay of the chip's own driver of ``ctl_clk`` and
``fab_clk`` must therefore be timed at the chip level.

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

The block's Liberty gives the clock insertion delay from each clock pin to
the registers. The port budgets of section 7 are counted from the mean clock
arrival at the block's registers, so the chip's clock tree must deliver
``ctl_clk`` to the block earlier than to its own registers by that insertion
delay. Skew inside the block, across its partitions, is held within 120 ps.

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
responses are compared on its own outputs. The length of each chain will be
given in the scan report of the first routed run.

Power
=====

The block has one supply of each kind, ``VDD`` and ``VSS``, with no power
switch. The top's grid is on M8 and M9 and is fed from a micro-bump array of
40 um pitch over the whole block, with VDD and VSS bumps alternating. The
chip must place its bumps on that array, each over an M9 strap.

Static IR drop is limited to 2.5% a rail from the bump pads to any cell of the
block, of which 0.5% is inside a partition and 2.0% on the top's grid. Drop
in the package and above the bump pads is not part of this budget. A
partition is estimated at 32.5 mW (est.), of which its macros draw 10.6 mW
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

The block is not yet signed off, and none of the views of section 2 has been
built. No figure of area, timing, power, IR drop, clock insertion delay or
chain length has been measured. The latency and throughput figures are those
of the design and have not been simulated. These figures will come from the
run records in ``runs/`` and from the sign-off reports, and each estimate in
this document and the specification will then be replaced by its measured
value.
