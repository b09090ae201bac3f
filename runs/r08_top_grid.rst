.. ----------------------------------------------------------------------
.. r08_top_grid.rst   Wider M8 and M9 straps for the top's IR drop
.. ----------------------------------------------------------------------

================================================
R08 Wider M8 and M9 straps for the top's IR drop
================================================

Run R07 left the top's static drop at 7.84% on VDD and 8.58% on VSS against
2.0%. The top's M8 and M9 straps were 1.6 um wide on a 20 um pitch, and at
about 0.4 ohm a square a 20 um run of such a strap is 5 ohm, so the bumps'
current crossed most of its resistance above M7. The straps were widened to
the layers' maximum width of 2.0 um on a 6.0 um pitch, which keeps the
1.0 um spacing that the technology asks of wide metal (a first trial at a
0.6 um spacing gave 378 router spacing violations on M8 and M9). The top
was rebuilt from its floorplan in a scratch build and checked with
sign-off's power, IR, grid, routing, DRC and LVS checks alone.

The figures before and after are given in the table below.

=====================  ===============  ===============
Figure                 R07              R08 trial
=====================  ===============  ===============
IR drop, VDD           7.84%            4.64%
IR drop, VSS           8.58%            4.50%
setup WNS, flow        +39.5 ps         +45.8 ps
hold WNS, flow         +6.7 ps          +9.3 ps
global-route overflow  13 tracks        20 tracks
router violations      0                0
=====================  ===============  ===============

The drop that remains lies at the partitions' supply pins, about 30 mV,
against 2 to 8 mV at the top's own cells, so the current of each partition
is carried by too little metal and too few vias between M5 and M8. The next
steps are denser M6 and M7 straps over the partitions, via arrays into the
partitions' M5 straps, and macro power taken at the specification's figures
alone. The drop stays in ``signoff/pending`` with the best figure.

Not run
=======

The trial was not given a whole sign-off run. Its power, grid, routing,
DRC and LVS checks passed; the deck ran on 269 of the die's 1,344 windows.
Slack, hold and the other checks rest on the flow's own figures above.
