.. ----------------------------------------------------------------------
.. r02_first_placement.rst   First placement of both levels
.. ----------------------------------------------------------------------

==================================
R02 First placement of both levels
==================================

Both levels were placed at full size from their netlists at *W* = 1, with
scan flops swapped in after the floorplan and stitched by location after
global placement, and with setup repair at the slow corner. The clocks are
ideal, because no clock tree has been built yet. The top is timed with the
partition's Liberty views written from the placed partition.

The figures of each stage are given in the table below.

========  ================  ======  ===========  ==========  =======
Level     Stage             Cells   Utilization  WNS ps      Seconds
========  ================  ======  ===========  ==========  =======
adu_chan  floorplan         25,367  53.5%        --          1
adu_chan  scan swap         25,367  59.2%        --          1
adu_chan  global placement  26,833  60.5%        --          5
adu_chan  stitched          26,785  60.5%        --          1
adu_chan  placed            27,615  60.9%        +48.9       9
adu_top   floorplan         27,863  78.4%        --          3
adu_top   global placement  34,407  79.4%        --          9
adu_top   placed            39,415  79.7%        +18.8       17
========  ================  ======  ===========  ==========  =======

The top's utilization counts the eight partitions as macros.

Outline
=======

The partition's core is derived from its netlist in the floorplan stage, as
the cell area with scan flops and 8% growth plus the macros, over 63% less
the taps' share, at a height of 1.25 times the width. For this netlist it is
92.6 x 115.8 um (die 93.6 x 116.9 um), far below the plan's first estimate
of 117 x 146 um because *W* = 1 (run record R01). The top's die follows from
the partition's LEF: eight partitions, 10 um channels, 5 um ends, a 4 um
strip for the link buffers and a 20 um band to the north, 830.2 x 142.0 um.

Paths and layout
================

The worst partition path runs from a queue's entry count to the class order
counters of the issue stage (``g_pc[1].u_bankq...u_queue.total[1]`` to
``g_pc[1].u_issue.u_order.normal_count[11][7]``), with 48.9 ps to spare. The
worst top path ends in the crossbar's output register
(``u_xbar.main_valid[3]`` to ``u_xbar.main_element[31]``), with 18.8 ps to
spare.

Placement fences for the port, AHB and centre logic of the top were tried and
dropped: repair buffers stay outside a fence and stretch across the die, and
on the same inputs WNS went from -309 ps without fences to -1,554 ps with
them. The top's logic is therefore placed by its connections alone. The
queue macros at *W* = 1 form columns of 67.5 um in a 116 um core, so they
stand on the south edge below the table macro rather than in the south half
alone.

A one-off global route of the top, outside the flow, gave 6,090 gcell edges
over their adjusted capacity, mostly in the 20 um north band, and a WNS of
-75.7 ps at that estimate. The band is to be widened before the top is
routed. The partition's global route showed no overflow.

Not run
=======

No clock tree, hold repair, routing or extraction was run, so the slacks
above rest on ideal clocks and placement parasitics.
