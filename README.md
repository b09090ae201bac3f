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
(run R09). The top `adu_top` passes 28 checks of its whole sign-off run,
the static IR drop and the die-area goal among them, and fails only the DRC
check on 52 markers of one M4 width rule (run R11), which stands in
`signoff/pending` with its figure.

The RTL is frozen at commit `6c59440`. Every later change to `rtl/` names its
reason in its commit message and in the run record that follows it. The one
change so far gates each macro clock in the memory wrappers (commit
`7800260`), for the IR reports of runs R07 and R08 and review finding F-3
(run record R09).

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst):
the whole sign-off runs R09 (partition) and R11 (top), both on the layouts
built from commit `4c5b58f` (the top's run on `30cd32e`, which differs only
in the pending list), the flow's own figures (R10) and the project's own
scripts on the same build. Slack is at the slow corner with 5% OCV and
uncertainty, hold at the fast corner, both from extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk setup at SS, partition / top | 869.5 ps, slack >= 0 | +37.1 ps / +16.4 ps | R09, R11 |
| Hold, partition / top | slack >= 0 | +5.2 ps / +4.6 ps | R09, R11 |
| Flat timing across the hierarchy | slack >= 0 | +13.8 ps setup at SS, +6.2 ps hold at FF | `make flat-timing`, commit `4c5b58f` |
| ctl_clk skew across the hierarchy | at most 120 ps | 52.5 ps slow, 33.5 ps fast | `make flat-timing`, commit `4c5b58f` |
| Clock-pin slew at TT, partition / top | at most 60 ps | 33.6 ps / 30.3 ps | R09, R11 |
| Power on the workload, partition / whole block | estimate | 23.48 mW / 205.4 mW | R09, R11 |
| Static IR drop, partition | 0.5% | 0.249% (VSS), 0.196% (VDD) | R09 |
| Static IR drop, top | 2.0% | 1.02% VDD, 1.08% VSS (7.17 / 7.54 mV at u_chan3) | R11 |
| Die area, partition / top | at most 11,000 / 120,000 um2 | 10,947 / 119,922 um2 | R09, R11 |
| Throughput, workload run with a macro backlog | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | `make cell-report-routed` |
| SLVT share, partition / top | at most 28% | 0.24% / 0.04% (routed) | `make cell-report-routed` |
| Partition utilization | 63% | 62.8% routed | R09 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan-routed` |
| Scan chains | at most 400 flops | 176 a partition chain, 362 at the top; all 405 shift | `make scan-shift` |
| Router violations, DRC, LVS | none | 0 at both levels; DRC 0 partition, **52 M4.W.3 markers top (open)**; LVS pass at both | R09, R11 |
| Coverage, lines / branches | 90% | 99.5% / 99.4% partition, 98.6% / 98.5% top | R09, R11 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 85% partition, 100% / 75% top | R09, R11 |
| Placed cells, whole block | about 294,000 | 8 x 29,310 + 42,321 = 276,801 | R09, R10 |
| Placed cells, partition / top | about 33,000 / 30,000 | 29,310 / 42,321 | R09, R10 |

Placed cells leave out taps and fill. The top's own count is over its
estimate because it holds the port buffers, the long-wire repeaters and the
hold buffers of the band.

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking, the
review table (with the changes at RTL freeze, F-1 to F-5, and the review
of their implementation, C-1 to C-13), the protocol models, the RTL of both
levels at full size, the self-checking testbench with its reference model
and the macro watch, the top testbench on the RTL built at W = 2
(`make sim-w2`, review S-2), the approved-cell list and reports, constraints
by mode, synthesis, scan, the floorplan, clock tree, routing and GDS of both
levels, the hand-off views of both levels (`make views`), equivalence of the
routed netlists, flat timing, the scan shift simulation, the four-state reset
check, the partition's sign-off, and every check of the top's sign-off but DRC. A clean-clone run of `.ci/run` on commit `4c5b58f` ended `ci: 29 passed, 0 failed`.

Open:

* The top's DRC: 52 markers of rule M4.W.3 (an M4 vertical wire whose
  width is an even multiple of the minimum) at about x = 616.6 um over
  `u_chan6`, found by the whole run R11 on 252 of 1,260 windows. The cause
  was not yet traced, and `signoff/pending` lists it.
* Global routing of the top still ends with 19 gcell edges one track over
  (M2 and M4, under the top's M5 strap columns), where zero is asked for
  before detailed routing; detailed routing ends with no violation (run
  record R10).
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
  one RC rule set at every corner. The top's shift-mode timing uses the
  partitions' func-mode models.
* The pass counter of the bank queue is 3 bits wide, so a pass limit of 8
  or more would be cut short; the specified limit is 4.
* Release 1.0 has not been made.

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
`make abstracts`, `make views`, `make sim-w2`, `make power-sources`,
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
