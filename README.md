# Selayar-ADU

Selayar-ADU is the HBM-PIM address-distribution unit of an inference
accelerator. It takes element requests from four 128-bit fabric ports, maps
them through per-channel layout tables, queues normal and compute traffic
per bank, and issues HBM3-PIM commands on sixteen credit-based 72-bit links,
eight channels of two pseudo-channels each. It is built as one top level,
`adu_top`, that holds eight identical hardened channel partitions,
`adu_chan`, each with four 1R1W 128x64 queue macros and one 256x64 layout
table, on ASAP7 at 1.15 GHz under a yield-approved cell list.

![Placed top level](runs/img/adu_top_placed.png)

The block is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS and the whole sign-off run are not done
yet.

## Targets and measured figures

The figures below come from commit `aaa055a` and the runs recorded in
[runs/](runs/README.rst). Slack is at the slow corner with 5% OCV and
uncertainty, on ideal clocks before the clock tree.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk at SS, partition | 869.5 ps, WNS >= 0 | +48.9 ps at placement | run R02 |
| ctl_clk at SS, top | 869.5 ps, WNS >= 0 | +18.8 ps at placement | run R02 |
| Throughput, workload run | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 at each level | 0 (synthesized and placed) | `make cell-report-placed` |
| SLVT share | at most 28% | 0.72% partition, 0.17% top (placed) | `make cell-report-placed` |
| Partition utilization | 63% | 60.9% at placement | run R02 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan` |
| Scan chains | at most 400 flops | 176 a partition chain, about 362 at the top | `make check-floorplan` |
| Partition cells | about 33,000 | 27,615 placed at W = 1 | runs R01, R02 |
| Hold at FF, skew across the hierarchy, IR drop, DRC, LVS | sign-off limits | not run | |

## What is closed and what is open

Closed: the specification and interface specification (`doc/`), the review
table, the RTL of both levels at full size, the self-checking testbench with
its reference model, the approved-cell list and reports, constraints by mode,
synthesis, and the floorplan, scan and placement flow of both levels.

Open: three bench runs fail on two RTL faults (see `signoff/pending`),
mutants, coverage, clock trees, routing, GDS, hand-off views from the routed
layout, power and IR, flat timing across the hierarchy, the scan shift
simulation and the whole sign-off run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the project uses (`scripts/install_deps.sh`). It runs
the sign-off command's lock, design, bench and mutant checks at both levels,
synthesis and placement at full size, the cell reports, the floorplan and
scan check, equivalence of the placed netlists with the RTL, the project's
own checks against their bad inputs, and the sign-off command's early check
on both placed databases. It ends with a line `ci: N passed, N failed`.

Other targets: `make cells`, `make synth`, `make place`, `make abstracts`,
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
