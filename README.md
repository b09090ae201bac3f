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

The block is **not signed off**. Both levels are synthesized, placed, routed
and streamed to GDS at full size, and each has had a whole sign-off run;
the misses that remain are listed in `signoff/pending` and below.

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst):
the whole sign-off runs R04 (partition, commit `d5c6a91`) and R05 (top,
commit `6f2ec81`), the flow's own routing run R03 and the project's own
scripts. Slack is at the slow corner with 5% OCV and uncertainty, hold at
the fast corner, both from extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk setup at SS, partition / top | 869.5 ps, slack >= 0 | +32.3 ps / +41.1 ps | R04, R05 |
| Hold at FF, partition / top | slack >= 0 | +5.6 ps / +7.8 ps | R04, R05 |
| Flat timing across the hierarchy | slack >= 0 | +1.3 ps setup, +7.5 ps hold | R03, `make flat-timing` |
| ctl_clk skew across the hierarchy | at most 120 ps | 75.7 ps (mean arrivals), 121.7 ps early against late | R03 |
| Clock-pin slew at TT | at most 60 ps | 109.7 ps partition (open), 27.9 ps top | R04, R05 |
| Static IR drop, partition / top | 0.5% / 2.0% | 0.36% / 1.18% (est., typical-only macro views) | R04, R05 |
| Throughput, workload run | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | `make cell-report-routed` |
| SLVT share, partition / top | at most 28% | 0.19% / 0.01% (routed) | `make cell-report-routed` |
| Partition utilization | 63% | 62.8% routed | R04 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan` |
| Scan chains | at most 400 flops | 176 a partition chain, 362 at the top; all 405 shift | `make scan-shift` |
| Router violations, DRC, LVS | none | 0, 0, pass at both levels | R04, R05 |
| Coverage, lines / branches | 90% | 99.5% / 99.4% partition, 98.6% / 98.5% top | R04, R05 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 95% partition, 86.7% / 75% top | R04, R05 |
| Partition cells | about 33,000 | 29,453 placed at W = 1 | R01, R04 |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking, the
review table, the protocol models, the RTL of both levels at full size, the
self-checking testbench with its reference model, the approved-cell list and
reports, constraints by mode, synthesis, scan, the floorplan, clock tree,
routing and GDS of both levels, the partition's hand-off views, equivalence
of the routed netlists, flat timing, the scan shift simulation and the
four-state reset check.

Open (each in `signoff/pending` with its figure): the partition's clock-pin
slew where the macros' clock pins load register leaves, the top's input
buffer on `fab_rst_n`, the gate-level runs of the top to be confirmed after
the RTL fix, the `levels` check of the top (which needs a passing partition
run) and the recorded figures of both levels. The top's LEF and Liberty
views are not written yet.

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
