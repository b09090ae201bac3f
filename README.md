# Selayar-ADU

Selayar-ADU is the HBM-PIM address-distribution unit of an inference
accelerator. It takes element requests from four 128-bit fabric ports, maps
them through per-channel layout tables, queues normal and compute traffic
per bank, and issues HBM3-PIM commands on sixteen credit-based 72-bit links,
eight channels of two pseudo-channels each. It is built as one top level,
`adu_top`, that holds eight identical hardened channel partitions,
`adu_chan`, each with four 1R1W 128x64 queue macros and one 256x64 layout
table, on ASAP7 at 1.15 GHz under a yield-approved cell list.

![Routed top level](runs/img/adu_top_routed.png)

Release 1.2 is commit `4c002f5`: release 1.1's partition and top, and
the top with a functional ECO that gives unmapped AHB-Lite addresses the
ERROR response and sets ADU_ID to 0x4144_5502. From a clean checkout of it, `make signoff`
gave **SIGNOFF PASS** for the partition `adu_chan` (28 checks passed), the
top `adu_top` (29) and the ECO'd top `adu_top_eco` (30), with every own
check passing, and `signoff run --release` gave SIGNOFF PASS for the
partition and the ECO'd top (run R18). The RTL and
testbench changes stand as patches in `eco/`, which make applies to a copy;
the ECO script works on release 1.1's routed top, and the ECO'd top has a
sign-off configuration of its own (`signoff/adu_top_eco.toml`) with a
frozen check on release 1.1's routed top and goals on the cells and nets
that the ECO changes (run records R17 and R18,
[doc/release.rst](doc/release.rst)). From release 1.2 the top's sign-off
times the partitions by their shift views in shift mode.

Release 1.1 (commit `09f2d4d`, run R16) and release 1.0 (commit `cede27e`,
run R13) stay buildable from their commits; `make` on release 1.2 still
builds release 1.1's databases first.

The RTL is frozen at commit `6c59440`. Every later change to `rtl/` names its
reason in its commit message and in the run record that follows it. The one
change so far gates each macro clock in the memory wrappers (commit
`7800260`), for the IR reports of runs R07 and R08 and review finding F-3
(run record R09). The release 1.2 change is a patch (`eco/rtl.patch`) and
leaves `rtl/` as it is.

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst):
the whole sign-off runs in the project's checkout (partition: release 1.1,
run R16; top and ECO'd top: commit `dc424ab`, run R18, recorded in
`runs/signoff.csv` of the release commit `4c002f5`), the release run from a
clean checkout of `4c002f5` (R18), the flow's own figures (R15, R17) and the
project's own scripts on the same build (`make own-checks`). Where the top
and the ECO'd top differ, the ECO'd top's figure is given second. Slack is
at the slow corner with 5% OCV and uncertainty, hold at the fast corner,
both from extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk setup at SS, partition / top / ECO'd top | 869.5 ps, slack >= 0 | +37.1 ps / +22.1 ps / +21.5 ps | R16, R18 |
| Hold, partition / top / ECO'd top | slack >= 0 | +5.2 ps / +8.2 ps / +8.2 ps | R16, R18 |
| Shift mode at the top, partitions by their shift views | slack >= 0 | +6,367.3 ps setup at SS, +8.2 ps hold at FF (ECO'd top) | R18 |
| Flat timing across the hierarchy, func | slack >= 0 | +13.8 ps setup at SS, +7.4 ps hold at FF (both tops) | `make flat-timing`, R15, R18 |
| Flat timing across the hierarchy, shift | slack >= 0 | +6,320.6 / +6,320.3 ps setup at SS, +7.4 ps hold at FF | `make flat-timing-shift`, R15, R18 |
| ctl_clk skew across the hierarchy | at most 120 ps | 55.3 ps slow, 38.0 ps fast | `make flat-timing`, R15 |
| Clock-pin slew at TT, partition / top | at most 60 ps | 33.6 ps / 27.7 ps | R16 |
| Power on the workload, partition / whole block | estimate | 23.48 mW / 205.3 mW (both tops) | R16, R18 |
| Static IR drop, partition | 0.5% | 0.249% (VSS), 0.196% (VDD) | R16 |
| Static IR drop, top | 2.0% | 1.078% worst rail (both tops) | R16, R18 |
| Die area, partition / top | at most 11,000 / 120,000 um2 | 10,947 / 119,922 um2 | R16 |
| Throughput, workload run with a macro backlog | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | `make cell-report-routed` |
| SLVT share, partition / top | at most 28% | 0.24% / 0.05% (routed) | `make cell-report-routed` |
| Partition utilization | 63% | 62.8% routed | R16 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan-routed` |
| Scan chains | at most 400 flops | 176 a partition chain, 362 at the top; all 405 shift | `make scan-shift` |
| Router violations, DRC, LVS | none | 0 router violations, DRC and LVS pass at every level | R16, R17, R18 |
| Global-route overflow | none | 0 partition, 0 top | R15 |
| Coverage, lines / branches | 90% | 99.5% / 99.4% partition, 98.6% / 98.5% top, 98.9% / 98.8% ECO'd top | R16, R18 |
| Mutants caught, all / control | 85% / 70% | 100% / 90% partition, 100% / 80% top | R16 |
| Placed cells, whole block | about 294,000 | 8 x 29,310 + 41,430 = 275,910 (ECO'd top) | R16, R18 |
| Placed cells, partition / top / ECO'd top | about 33,000 / 30,000 | 29,310 / 41,422 / 41,430 | R16, R18 |

Placed cells leave out taps and fill. The top's own count is over its
estimate because it holds the port buffers, the long-wire repeaters and the
hold buffers of the band.

For release 1.2 the ECO added 114 cells (64 copied from the patched cones,
50 repair buffers) and removed 106, moved and resized no other cell, and
rerouted 468 nets by sign-off's count, with no global-route overflow and no
router violation; the ECO'd routed netlist is equivalent to the patched RTL
(run records R17, R18).

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking, the
review table (with the changes at RTL freeze, F-1 to F-5, the review of
their implementation, C-1 to C-13, and the review of the release 1.2
change, U-1 to U-14), the protocol models, the RTL of both levels at full
size, the self-checking testbench with its reference model and the macro
watch, whose failing runs end with exit 1, the top testbench on the RTL
built at W = 2 (`make sim-w2`, review S-2), the approved-cell list and
reports, constraints by mode, synthesis, scan, the floorplan, clock tree,
routing with no global-route overflow, the ECO stage, GDS of both levels,
the hand-off views of both levels with standalone SDC files (`make views`),
equivalence of the routed netlists, flat timing in both modes with the
port budgets counted from the top's own registers, the top's sign-off
in shift mode with the partitions' shift views (two shift-mode corners
under which the views are chosen; the pending row
`flat_adu_top_shift_partition_models` is removed), the scan shift
simulation, the four-state reset check, and the whole sign-off of both
levels (SIGNOFF PASS, release 1.1, run R16), and release 1.2: the
functional ECO of the top with its proofs, its own sign-off configuration,
frozen check and goals, and the whole sign-off of the partition, the top
and the ECO'd top from a clean checkout (run R18). A clean-clone run of
`.ci/run` with an empty HOME on commit `dc424ab` (release 1.2's
configuration) ended `ci: 43 passed, 0 failed` in about 24 minutes of
steps, on a machine shared with a whole sign-off run, and one on commit
`47474b7` (release 1.2 with its run record) ended the same in about
22 minutes of steps; the later commits change documents and run excerpts.

Open:

* The review findings U-3, U-5, U-6, U-9, U-12, U-13 and U-14 of the
  release 1.2 change have no covering test; each is a rule for the system
  or a document item (doc/design_review.rst).
* The ECO's make rules rebuild by file dates, not by content as the layout
  stages do.
* The band is not built along the data flow. Register groups for the
  ports' and channels' registers raised the most crowded cut from 956 to
  between 1,236 and 2,535 nets, so the top places its band logic by its
  connections (run record R10, review rows F-1, C-1 and C-3).
* The plan's workload shape cannot fill four links to four entries a bank,
  because a port holds at most 16 requests outstanding; the workload
  therefore fills one link from all four ports (run record R09, review row
  F-4).
* Power and IR figures rest on the macros' own Liberty and the
  specification's macro power, and are estimates. Parasitics use the kit's
  one RC rule set at every corner.
* Six mutants of release 1.0's draws survive as equivalent at the ports of
  `adu_top` (four act only at window depth 2, two change a partition read
  that the top never makes during an access); the testbench document
  (doc/verification.rst) gives the reasons.
* The top's RTL equivalence check rests 111 of its 24,656 compare points
  (`u_cpl.delta`) on random runs, because synthesis rebuilds each
  sixteen-input sum as a carry-save tree that the check's fixed proof
  effort does not reach (doc/release.rst).
* The window depth is 1, so row-grouping lookahead and the pass limit act
  only in the bench at depth 2 (`make sim-w2`). The pass counter of the
  bank queue is 3 bits wide, so a pass limit of 8 or more would be cut
  short; the specified limit is 4.
* The sign-off DRC check reads a sample of windows (36 of the partition's
  120, 252 of the top's 1,260); other seeds were drawn on earlier layouts
  in runs R12 and R14, and on the ECO'd top (seeds 2 and 3) in R18.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the project uses (`scripts/install_deps.sh`). It runs
the sign-off command's lock, design, bench, coverage and mutant checks at
both levels; the bench in four states and the reset check; synthesis,
placement, clock trees, routing and GDS of both levels at full size; the
hand-off views; the cell reports on every netlist and database; the flow's
slack, hold, router and global-route overflow results; the floorplan and scan check on the placed
and routed databases; equivalence of the routed netlists with the RTL; the
scan shift through every chain; flat timing across the hierarchy in both
modes; each of the project's own checks against its bad input; the sign-off
command's early check on both placed databases; and the release 1.2 ECO:
its testbench on the patched copy and its failing cases, the derivation of
its cells, the ECO script through routing, equivalence with the patched
RTL and the own checks on the ECO'd top. It ends with a line
`ci: N passed, N failed`, in about 25 to 35 minutes.

Other targets: `make cells`, `make synth`, `make place`, `make route`,
`make abstracts`, `make views`, `make sim-w2`, `make power-sources`,
`make check-floorplan`, `make model` (protocol models, outside CI),
`make run-images` (the run records' pictures, from the build),
`make flat-timing-shift`, `make sdc-check`, `make eco-sources`,
`make eco-layout`, `make eco-views`, `make eco-own-checks`, and
`make signoff`, which builds release 1.1's databases and the ECO'd top and
signs off the partition, the top and the ECO'd top.

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, and only its SIGNOFF PASS counts; the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which holds everything that is specific to them; OpenROAD and KLayout for
pictures and the GDS merge; ImageMagick's `convert` for
`make run-images`; Verilator; and rumur for `make model`. The ASAP7 kit is
used as installed under `$FLOW_HOME/platforms/asap7`, and no kit file
is copied into the repository. `build/` holds every result and is never
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, review table, integration notes |
| `rtl/` | package, wrappers, macro models, partition and top RTL |
| `tb/` | testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement and clock scripts per level |
| `scripts/` | approved cells, cell reports, checks, pictures, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation or equivalence tool |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending list |
| `eco/` | release 1.2 patches of the RTL and testbench, the ECO's layout script and rules |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
