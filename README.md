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

The main branch holds release 1.3, commit `d532cd5` (run R21): a base of
both levels with spare cells in its base layers for changes in metal alone,
and the first such change of the top. The base gives release 1.2's
function (ERROR on unmapped AHB-Lite addresses, ADU_ID 0x4144_5502), with
its RTL and testbench patches folded into `rtl/` and `tb/` (commit
`87ed95b`), and holds 20 full spare groups in each partition and 34 full
and 45 buffer groups at the top (specification, section on spare cells).
The change, ADU_STATUS at 0x0008 with a sticky UNMAPPED bit and ADU_ID
0x4144_5503, is specified (interface specification, AHB-Lite slave and
registers), reviewed (review rows S-1 to S-3 and H-1 to H-4), written as
patches in `eco/` with its testbench, and made on the routed base top on 52
spare cells, with no cell added, removed, resized or moved and M6 to M9
unchanged (run R20). From a clean checkout of the release commit, `make
signoff` rebuilt every layout byte for byte and gave **SIGNOFF PASS** for
the partition, the base top and the ECO'd top (under its own configuration
with its frozen table and goals), with every own check passing on the base
and the ECO'd top; `signoff run --release` gave SIGNOFF PASS for all three; and `make
views` wrote the hand-off views of all three (run R21).

![ECO'd top with the spares it uses ringed](runs/img/adu_top_eco_routed.png)

Release 1.2 is commit `4c002f5` (run R18), release 1.1 commit `09f2d4d`
(run R16) and release 1.0 commit `cede27e` (run R13). Each stays buildable
from its own commit: `git worktree add ../adu-1.2 4c002f5`, then in that
folder `make signoff` (with its own empty `build/`). Release 1.2's ECO
recipe (its patches, layout script and sign-off configuration) applies to
release 1.1's RTL only and is not on the main branch.

The RTL is frozen at commit `6c59440`. Every later change to `rtl/` names its
reason in its commit message and in the run record that follows it: the
macro clock gates (commit `7800260`, run record R09) and release 1.2's
change folded in (commit `87ed95b`, run records R17 and R18). Release
1.3's change is a patch (`eco/rtl.patch`) and leaves `rtl/` as it is; its
layout is made from the routed base top by `make eco-layout` (see
[tools/](tools/README.rst) for the steps).

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst):
release 1.3's run from a clean checkout of the release commit `d532cd5`
(run R21: the whole sign-off of the partition, the base top and the ECO'd
top in `make signoff`, and the project's own checks in the same run),
which repeated the figures of the whole runs with `--record` in the
project's checkout (runs R19 and R20) that `runs/signoff.csv` holds. Slack
is at the slow corner with 5% OCV and uncertainty, hold at the fast corner,
both from extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk setup at SS, partition / top | 869.5 ps, slack >= 0 | +45.6 ps / +11.0 ps | R21 |
| Hold at FF, partition / top | slack >= 0 | +6.7 ps / +7.4 ps | R21 |
| Shift mode at the top, partitions by their shift views | slack >= 0 | +6,433.2 ps setup at SS_rcmax | R21 |
| Flat timing across the hierarchy, func | slack >= 0 | +5.5 ps setup at SS, +7.6 ps hold at FF | `make flat-timing`, R21 |
| Flat timing across the hierarchy, shift | slack >= 0 | +6,366.3 ps setup at SS, +7.6 ps hold at FF | `make flat-timing-shift`, R21 |
| ctl_clk skew across the hierarchy | at most 120 ps | 54.2 ps slow, 49.2 ps fast | `make flat-timing`, R21 |
| Power on the workload, partition / whole block | estimate | 23.56 mW / 205.7 mW | R21 |
| Static IR drop, partition / top | 0.5% / 2.0% | 0.184% / 1.081% | R21 |
| Die area, partition / top | at most 11,000 / 120,000 um2 | 10,947 / 119,922 um2 | R21 |
| Throughput, workload run with a macro backlog | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | `make cell-report-routed` |
| SLVT share | at most 28% | under 7% at each level and stage | `make cell-report-routed`, R21 |
| Partition utilization | 63% +- 3 | 62.7% routed | R21 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan-routed` |
| Scan chains | at most 400 flops | 176 a partition chain, 364 at the top, spare flops included | `make check-spares`, R21 |
| Spare groups, partition / top | specification, spare cells | 20 full / 34 full and 45 buffer; full-group reach 18.5 / 17.9 um (limit 28) | `make check-spares`, R21 |
| Router violations, DRC, LVS | none | 0 router violations, DRC and LVS pass at both levels | R21 |
| Global-route overflow | none | 0 partition, 0 top | R21 |
| Coverage, lines / branches | 90% | 99.5% / 99.4% partition, 98.9% / 98.8% top | R21 |
| Mutants caught, all / control | 85% / 70% | 100% / 90% partition, 100% / 80% top | R21 |
| Placed cells, whole block | about 294,000 | 8 x 29,058 + 40,568 = 273,032 | R21 |
| ECO'd top: setup at SS / hold at FF | slack >= 0 | +11.0 ps / +7.4 ps | R21 |
| ECO'd top: flat timing, func | slack >= 0 | +5.5 ps setup at SS, +7.6 ps hold at FF | `make eco-own-checks`, R21 |
| ECO'd top: cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 (52 spares used) | R21 |
| ECO'd top: nets rerouted | at most the change's 117 | 117 | R21 |
| ECO'd top: frozen base layers and M6 to M9 with vias | unchanged | 16 of 16 frozen items pass | R21 |
| ECO'd netlist against the patched RTL | equivalent | EQUIVALENT, exit 0 | `make eco-equiv`, R21 |

Placed cells leave out taps and fill, and include the spare and tie cells
(320 a partition, 769 at the top). The top's own count is over its
estimate because it holds the port buffers, the long-wire repeaters and the
hold buffers of the band.

## What is closed and what is open

Closed: the specification with its interface, floorplan, clocking and
spare cells, the review table (the plan, the changes at RTL freeze F-1 to
F-5, their implementation C-1 to C-13, release 1.2's change U-1 to U-14,
and release 1.3's plan H-1 to H-4 and change S-1 to S-3), the protocol
models, the RTL of both levels at full size, the self-checking testbench
with its reference model and the macro watch, the approved-cell list and
reports, constraints by mode, synthesis, scan, the floorplan, the spare
cell stage, clock tree, routing with no global-route overflow, the timing
ECO stage, GDS of both levels, the hand-off views of both levels with
standalone SDC files (`make views`, run R21), equivalence
of the routed netlists, flat timing in both modes, the scan shift
simulation, the four-state reset check, and release 1.3: the whole
sign-off of its base at both levels and of its ECO'd top, in the project's
checkout (runs R19 and R20) and from a clean checkout of the release commit
`d532cd5` with `--release` (run R21). Releases 1.0 to 1.2 are signed off
from clean checkouts of their commits (runs R13, R16, R18).
For release 1.3's change: the interface specification, its review, the
RTL and testbench patches (the testbench passes every run on the patched
copy and fails each of its 30 new cases on the base RTL, `make eco-sim`
and `make eco-sim-fail-case`), the synthesis onto the spare mix, the
mapping onto the base's spares with patches that keep old nets, the layout
on the spares alone with the changed nets routed around held wiring on M2
to M5 and spliced in, equivalence of the ECO'd netlist with the patched
RTL, the ECO'd top's own checks (spares used and left among them) and its
whole sign-off under its frozen table and goals (runs R20 and R21), and a
proof that the set and the clear of UNMAPPED never meet (`make
eco-set-wins`). The ECO make rules rebuild by content, and CI runs the
change through routing, equivalence and own checks. The partition's spare trial mends a raised
hold target with spare buffers on M1 to M4 and passes its frozen check
with M5 and above frozen (run R20, not shipped).

Open:

* The partition trial misses its raised hold target of 10 ps on four
  endpoints that it did not touch, by 0.01 to 0.31 ps, and leaves one
  short endpoint without a free spare in reach (run R20).
* The rule that a set of UNMAPPED wins over a clear on the same edge is
  covered by an equivalence proof that the two never meet (`make
  eco-set-wins`), not by a bench case, since no bench can make them meet.
* The mapping's reach of 56 um (two band pitches) is the project's choice.
* Partition mutant #28 (`chan_bankq.sv:206`, one bit of `landing_open`
  stuck at 0), a survivor in run R19, was proved equivalent by the sign-off
  command's own proof in runs R20 and R21; in R19 that proof did not end
  within its minute. No test can catch it.
* Make rules run with another `BUILD` folder rebuild from synthesis,
  because the stage signatures hold paths.
* Each band spare flop takes the clock of most of its nine nearest
  registers at global placement, which later placement can change; the
  spare check catches a flop that ends among another clock's registers
  (run R19).
* The review findings U-3, U-5, U-6, U-9, U-12, U-13 and U-14 of the
  release 1.2 change have no covering test; each is a rule for the system
  or a document item (doc/design_review.rst).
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
  `adu_top` (doc/verification.rst).
* The top's RTL equivalence check rests 111 of its compare points
  (`u_cpl.delta`) on random runs (doc/release.rst).
* The window depth is 1, so row-grouping lookahead and the pass limit act
  only in the bench at depth 2 (`make sim-w2`). The pass counter of the
  bank queue is 3 bits wide; the specified limit is 4.
* The sign-off DRC check reads a sample of windows (36 of the partition's
  120, 252 of the top's 1,260).
* The top's layout stages after the floorplan do not list the partition's
  timing views among their inputs, so a partition change that keeps its
  outline and pins does not rerun the top's placement and repair; the
  top's sign-off and flat timing read the new views (run R19).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the project uses (`scripts/install_deps.sh`). It runs
the sign-off command's lock, design, bench, coverage and mutant checks at
both levels; the bench in four states and the reset check; synthesis,
placement with the spare cells, clock trees, routing and GDS of both
levels at full size; the hand-off views; the cell reports on every netlist
and database; the flow's slack, hold, router and global-route overflow
results; the floorplan and scan check on the placed and routed databases;
the spare check on both routed levels and its failing cases; equivalence
of the routed netlists with the RTL; the scan shift through every chain;
flat timing across the hierarchy in both modes; each of the project's own
checks against its bad input; the sign-off command's early check on both
placed databases; and release 1.3's change: its testbench on the patched
copy and its failing cases on the base RTL, the derivation of its cells
and their mapping onto the routed base's spares, the held-net routing's
own cases, the proof that the set and the clear of UNMAPPED never meet
and its failing case, the layout through routing, its equivalence with the patched
RTL and the own checks on the ECO'd top. It ends with a line
`ci: N passed, N failed`, in about 35 minutes (50 passed, 0 failed on
commit `d532cd5` from a clean clone with an empty HOME, at 6 threads).

Other targets: `make cells`, `make synth`, `make place`, `make route`,
`make abstracts`, `make views`, `make sim-w2`, `make power-sources`,
`make check-floorplan`, `make check-spares`, `make model` (protocol
models, outside CI), `make run-images` (the run records' pictures, from
the build), `make flat-timing-shift`, `make sdc-check`, `make
eco-sources`, `make eco-synth-spares`, `make eco-spares`, `make
eco-layout`, `make eco-equiv`, `make eco-set-wins`, `make eco-own-checks`, `make eco-views`,
`make eco-chan-trial` (the partition's spare trial, outside CI), and
`make signoff`, which builds both levels and the ECO'd top and signs all
three off.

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
| `eco/` | release 1.3's patches of the RTL and testbench and the rules of the change |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
