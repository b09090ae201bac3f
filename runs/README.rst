.. ----------------------------------------------------------------------
.. README.rst   Table of runs and their records
.. ----------------------------------------------------------------------

=========
Run table
=========

Each run that decided something has a short record in this folder. The
table below gives the figures of each run at the stage it reached. Slacks
are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup
uncertainty, from the flow's own timer; before the clock tree they use ideal
clocks. Cell counts leave out taps and fill. Area is the standard-cell and
macro area over the core.

=====  ========  ==========  ============  ========  ========  ==========  =========  =====  ===========  ========
Run    Level     Commit      Stage         WNS ps    TNS ps    Hold ps     Overflow   DRC    Area um2     Cells
=====  ========  ==========  ============  ========  ========  ==========  =========  =====  ===========  ========
R01    adu_chan  4cf1101     synthesis     -61.6     -1,059    --          --         --     5,661        25,240
R01    adu_top   4cf1101     synthesis     -41.2     -197      --          --         --     3,926        29,016
R02    adu_chan  8cce179     placed        +48.9     0         --          --         --     6,525        27,615
R02    adu_top   8cce179     placed        +18.8     0         --          --         --     --           39,415
R03    adu_chan  2440644     routed        +28.4     0         +7.2        0          0      --           29,453
R03    adu_top   2440644     routed        +19.4     0         +7.7        13 tracks  0      --           42,223
R04    adu_chan  d5c6a91     sign-off      +32.3     0         +5.6        --         0      6,693        29,453
R05    adu_top   6f2ec81     sign-off      +41.1     0         +7.8        --         0      --           42,223
R06    adu_chan  c9ce4f8     signed off    +32.3     0         +4.6        0          0      6,693        29,511
R07    adu_top   549aef7     sign-off      +47.3     0         +6.5        13 tracks  0      --           40,865
R08    adu_top   --          grid trial    +45.8     0         +9.3        20 tracks  0      --           --
R09    adu_chan  4c5b58f     signed off    +37.1     0         +5.2        0          0      4,865        29,310
R10    adu_top   4c5b58f     routed        +18.0     0         +6.2        19 tracks  0      --           42,321
R11    adu_top   30cd32e     sign-off      +16.4     0         +4.6        19 tracks  52     --           42,321
R12    adu_chan  0934154     signed off    +37.1     0         +5.2        0          0      4,865        29,310
R12    adu_top   b6d0dd5     signed off    +16.4     0         +4.6        19 tracks  0      --           42,321
R13    adu_chan  cede27e     release       +37.1     0         +5.2        0          0      4,865        29,310
R13    adu_top   cede27e     release       +16.4     0         +4.6        19 tracks  0      --           42,321
R14    adu_top   bc0f6ae     trial e17     +44.5     0         +4.6        6 tracks   0      --           42,611
R15    adu_top   2c92076     routed        +33.1     0         +8.3        0          0      --           41,422
R16    adu_chan  09f2d4d     release       +37.1     0         +5.2        0          0      4,865        29,310
R16    adu_top   09f2d4d     release       +22.1     0         +8.2        0          0      --           41,422
R17    adu_top   765570a     ECO sign-off  +21.5     0         +8.2        0          0      --           41,430
R18    adu_chan  4c002f5     release       +37.1     0         +5.2        0          0      4,865        29,310
R18    adu_top   4c002f5     sign-off      +22.1     0         +8.2        0          0      --           41,422
R18    adu_top   4c002f5     ECO release   +21.5     0         +8.2        0          0      --           41,430
R19    adu_chan  0bbe282     base 1.3      +45.6     0         +6.7        0          0      4,855        29,058
R19    adu_top   0bbe282     base 1.3      +11.0     0         +7.4        0          0      --           40,568
R20    adu_chan  7cea335     base 1.3      +45.6     0         +6.7        0          0      4,855        29,058
R20    adu_top   7cea335     base 1.3      +11.0     0         +7.4        0          0      --           40,568
R20    adu_top   39e0acd     ECO 1.3       +11.0     0         +7.4        0          0      --           40,568
R21    adu_chan  d532cd5     release       +45.6     0         +6.7        0          0      4,855        29,058
R21    adu_top   d532cd5     release       +11.0     0         +7.4        0          0      --           40,568
R21    adu_top   d532cd5     ECO release   +11.0     0         +7.4        0          0      --           40,568
R22    adu_chan  288a4af     800 ps start  -23.9     -3,622    +6.7        0          0      4,855        29,058
R22    adu_top   288a4af     800 ps start  -48.5     -2,137    +8.2        0          0      --           --
R23    adu_chan  2da5bee     routed 800    +19.5     0         +7.0        0          0      --           30,268
R23    adu_top   2da5bee     routed 800    +34.0     0         +7.2        0          0      --           40,445
R24    adu_chan  2da5bee     grade 800     +20.2     0         +6.7        0          0      4,927        30,268
R24    adu_top   2da5bee     grade 800     +32.3     0         +4.8        0          0      --           40,445
R25    adu_chan  f743165     clean 800     +20.2     0         +6.7        0          0      4,927        30,268
R25    adu_top   f743165     clean 800     +32.3     0         +4.8        0          0      --           40,445
R26    adu_chan  53a771b     sign-off      +20.2     0         +6.7        0          0      4,927        30,268
R26    adu_top   53a771b     spare ECO     +32.3     0         +4.8        0          0      --           40,445
R27    adu_chan  d4f8eff     clean 800     +20.2     0         +6.7        0          0      4,927        30,268
R27    adu_top   d4f8eff     clean 800     +32.3     0         +4.8        0          0      --           40,445
=====  ========  ==========  ============  ========  ========  ==========  =========  =====  ===========  ========

The records are:

* R01, first synthesis and the window depth (``r01_window_depth.rst``);
* R02, first placement of both levels (``r02_first_placement.rst``);
* R03, clock trees and routing of both levels (``r03_first_route.rst``);
* R04, first whole sign-off run of the partition (``r04_partition_signoff.rst``);
* R05, first whole sign-off run of the top (``r05_top_signoff.rst``);
* R06, the partition's clock fix and its SIGNOFF PASS (``r06_partition_signed_off.rst``);
* R07, second whole sign-off run of the top (``r07_top_second_signoff.rst``);
* R08, wider M8 and M9 straps for the top's IR drop (``r08_top_grid.rst``);
* R09, macro clock gates, the macro backlog and the partition's supply
  (``r09_macro_clock_gates.rst``);
* R10, the top's band, outline and supply path into the partitions
  (``r10_top_band.rst``);
* R11, third whole sign-off run of the top (``r11_top_signoff.rst``);
* R12, the partition grid's M4 via pads, SIGNOFF PASS at both levels, and
  further global-route trials (``r12_m4_via_pads.rst``);
* R13, release 1.0: ``make signoff`` and ``--release`` at both levels from
  a clean checkout (``r13_release.rst``).
* R14, fewer rail via stacks in the top's grid against its global-route
  overflow, signed off from a clean checkout and not kept, because flat
  timing missed hold at FF (``r14_rail_stacks.rst``).
* R15, the top's global route without overflow (band M6 straps at the M7
  pitch with the rail stacks of R14) and the ECO stage
  (``r15_overflow_eco.rst``).
* R16, release 1.1: ``make signoff`` and ``--release`` at both levels from
  a clean checkout (``r16_release_1_1.rst``).
* R17, the release 1.2 functional ECO of the top, its derivation and its
  sign-off under its own configuration (``r17_eco_1_2.rst``).
* R18, release 1.2: the top's sign-off with the partitions' shift views in
  shift mode, the whole runs of the top and the ECO'd top with
  ``--record``, and ``make signoff``, ``--release`` and ``make views`` from
  a clean checkout (``r18_release_1_2.rst``).
* R19, release 1.3's base with spare cells at both levels, its misses
  and fixes, its whole sign-off with ``--record``, and the trial mapping
  of the metal-only change onto the spares (``r19_spare_base.rst``).
* R20, release 1.3's metal-only change of the top on the spares, its
  misses and fixes, its equivalence and sign-off under its frozen table,
  and the partition's spare trial (``r20_eco_1_3.rst``).
* R21, release 1.3's run from a clean checkout of the release commit
  (``r21_release_1_3.rst``);
* R22, release 1.3's layouts timed at 800 ps, per level and flat, with
  the failing endpoints classified and the skew of review finding J-2
  traced (``r22_grade_start.rst``);
* R23, closure at 800 ps: SLVT by query, clock gate padding and the
  spare flops' second clock vote (``r23_grade_vt.rst``);
* R24, the whole sign-off of the grade's layouts under all four
  configurations with ``--record`` (``r24_grade_signoff.rst``);
* R25, ``make signoff`` from a clean checkout of release 2.0's candidate
  commit (``r25_grade_release_part.rst``);
* R26, the AHB-Lite slave's reset from the bus inputs: the netlist X
  check, a new layout of the top that failed its overflow and spare
  checks, the change on the top's spare cells, its equivalence and the
  whole sign-off of all four configurations (``r26_ahb_reset_eco.rst``).
* R27, ``make signoff`` from a clean checkout after R26: the target now
  makes every build result that the configurations name, the top's RTL
  synthesis among them (``r27_clean_signoff.rst``).

The layout pictures in ``img/`` are drawn from each run's DEF by
``scripts/layout_image.tcl`` and reduced to 32 colours (``make
run-images``): both levels of the grade's layouts (R23 and R24). Earlier
pictures stay at their releases' commits.
