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

The block is **not signed off**. The partition `adu_chan` gives SIGNOFF PASS
(run R06). The top `adu_top` passes every check of its whole sign-off run but
the static IR drop (run R07), which stands in `signoff/pending` with its
figure.

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst):
the whole sign-off runs R06 (partition, commit `c9ce4f8`) and R07 (top,
commit `549aef7`), the flow's routing runs and the project's own scripts.
Slack is at the slow corner with 5% OCV and uncertainty, hold at the fast
corner, both from extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk setup at SS, partition / top | 869.5 ps, slack >= 0 | +32.3 ps / +47.3 ps | R06, R07 |
| Hold at FF, partition / top | slack >= 0 | +4.6 ps / +6.5 ps | R06, R07 |
| Flat timing across the hierarchy | slack >= 0 | +25.4 ps setup, +6.7 ps hold | `make flat-timing`, commit `c9ce4f8` |
| ctl_clk skew across the hierarchy | at most 120 ps | 50.0 ps slow, 40.1 ps fast (mean arrivals) | `make flat-timing`, commit `c9ce4f8` |
| Clock-pin slew at TT, partition / top | at most 60 ps | 32.9 ps / 26.3 ps | R06, R07 |
| Static IR drop, partition | 0.5% | 0.39% (est., typical-only macro views) | R06 |
| Static IR drop, top | 2.0% | **7.84% VDD, 8.58% VSS (open)**; 4.64% / 4.50% with the wider M8 and M9 straps of commit `25f6932` | R07, R08 |
| Throughput, workload run | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | `make cell-report-routed` |
| SLVT share, partition / top | at most 28% | 0.19% / 0.01% (routed) | `make cell-report-routed` |
| Partition utilization | 63% | 62.7% routed | R06 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan-routed` |
| Scan chains | at most 400 flops | 176 a partition chain, 362 at the top; all 405 shift | `make scan-shift` |
| Router violations, DRC, LVS | none | 0, 0, pass at both levels | R06, R07 |
| Coverage, lines / branches | 90% | 99.5% / 99.4% partition, 98.6% / 98.5% top | R06, R07 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% partition, 100% / 75% top | R06, R07 |
| Cells, both levels | about 294,000 | 230,532 at W = 1 | R01, R07 |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking, the
review table, the protocol models, the RTL of both levels at full size, the
self-checking testbench with its reference model, the approved-cell list and
reports, constraints by mode, synthesis, scan, the floorplan, clock tree,
routing and GDS of both levels, the hand-off views of both levels
(`make views`), equivalence of the routed netlists, flat timing, the scan
shift simulation, the four-state reset check, and the partition's sign-off.

Open: the top's static IR drop (`signoff/pending`). Each partition draws
46.8 mW, 4.3 W/mm2 against the plan's 1.9 W/mm2, because the macros'
Liberty gives each clock pin an internal energy on top of the
specification's macro power, and the top's grid does not carry it within
2.0%. Widening the M8 and M9 straps is the first fix (run records R07 and
R08). The power and IR figures rest on typical-only macro views and are
estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the project uses (`scripts/install_deps.sh`). It runs
the sign-off command's lock, design, bench, coverage and mutant checks at
both levels; the bench in four states and the reset check; synthesis,
placement, clock trees, routing and GDS of both levels at full size; the
hand-off views; the cell reports on every netlist and database; the flow's
slack, hold and router results; the floorplan and scan check on the placed
and routed databases; equivalence of the routed netlists with the RTL; the
scan shift through every chain; flat timing across the hierarchy; each of
the project's own checks against its bad input; and the sign-off command's
early check on both placed databases. It ends with a line
`ci: N passed, N failed`, in about 30 minutes.

Other targets: `make cells`, `make synth`, `make place`, `make route`,
`make abstracts`, `make views`,
`make check-floorplan`, `make model` (protocol models, outside CI), and
`make signoff`.

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, and only its SIGNOFF PASS counts; the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which holds everything that is specific to them; OpenROAD and KLayout for
pictures and the GDS merge; Verilator; and rumur for `make model`. The ASAP7
kit is used as installed under `$FLOW_HOME/platforms/asap7`, and no kit file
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
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
