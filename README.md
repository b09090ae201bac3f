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

Both levels give **SIGNOFF PASS**. Release 1.0 is commit `cede27e`: from a
clean checkout of it, `make signoff` and `signoff run --release` gave
SIGNOFF PASS at both levels, the partition `adu_chan` with 28 checks passed
and the top `adu_top` with 29 (run R13, [doc/release.rst](doc/release.rst)).
The 52 DRC markers of the top's earlier run R11 came from M4 via pads of
the partition's power grid, which the grid script now trims (run record
R12). One target of the flow itself stays open: global routing of the top
ends with 18 gcells one track over (below), listed in `signoff/pending`
under the project's own key, which the sign-off command does not judge.

The RTL is frozen at commit `6c59440`. Every later change to `rtl/` names its
reason in its commit message and in the run record that follows it. The one
change so far gates each macro clock in the memory wrappers (commit
`7800260`), for the IR reports of runs R07 and R08 and review finding F-3
(run record R09).

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst):
the whole sign-off runs R12 of the partition (commit `0934154`) and of the
top (commit `b6d0dd5`), both on the layouts built from commit `0934154`,
the flow's own figures (R10, R12) and the project's own scripts on the same
build (`make own-checks`, commit `b6d0dd5`). The release run R13 (commit
`cede27e`, clean checkout) gave every sign-off and own-check figure of this
table again, apart from the partition's control mutants noted below. Slack is at the slow corner with 5% OCV and uncertainty, hold at the fast corner, both from extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ctl_clk setup at SS, partition / top | 869.5 ps, slack >= 0 | +37.1 ps / +16.4 ps | R12 |
| Hold, partition / top | slack >= 0 | +5.2 ps / +4.6 ps | R12 |
| Flat timing across the hierarchy | slack >= 0 | +13.8 ps setup at SS, +6.2 ps hold at FF | `make flat-timing`, commit `b6d0dd5` |
| ctl_clk skew across the hierarchy | at most 120 ps | 52.5 ps slow, 33.5 ps fast | `make flat-timing`, commit `b6d0dd5` |
| Clock-pin slew at TT, partition / top | at most 60 ps | 33.6 ps / 30.3 ps | R12 |
| Power on the workload, partition / whole block | estimate | 23.48 mW / 205.4 mW | R12 |
| Static IR drop, partition | 0.5% | 0.249% (VSS), 0.196% (VDD) | R09, R12 |
| Static IR drop, top | 2.0% | 1.02% VDD, 1.08% VSS (7.17 / 7.54 mV at u_chan3) | R12 |
| Die area, partition / top | at most 11,000 / 120,000 um2 | 10,947 / 119,922 um2 | R12 |
| Throughput, workload run with a macro backlog | >= 990 commands per 1,000 cycles | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | `make cell-report-routed` |
| SLVT share, partition / top | at most 28% | 0.24% / 0.04% (routed) | `make cell-report-routed` |
| Partition utilization | 63% | 62.8% routed | R09 |
| Channels between partitions | at most 12 um | 10 um | `make check-floorplan-routed` |
| Scan chains | at most 400 flops | 176 a partition chain, 362 at the top; all 405 shift | `make scan-shift` |
| Router violations, DRC, LVS | none | 0 router violations, DRC and LVS pass at both levels | R12, R13 |
| Global-route overflow | none | 0 partition, **18 gcells one track over at the top (open)** | R12 |
| Coverage, lines / branches | 90% | 99.5% / 99.4% partition, 98.6% / 98.5% top | R12 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90% partition, 100% / 75% top | R12, R13 (the partition's release run drew other control mutants and caught 95%) |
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
check, and the whole sign-off of both levels (SIGNOFF PASS, run R12). The
sign-off's DRC check reads a sample of each die's 10 um windows (36 of the
partition's 120, 252 of the top's 1,260); two other draws of the
partition's windows and two other draws of the top's passed too (run
records R12 and R14).
A clean-clone run of `.ci/run` with an empty HOME on commit `ee49abc`
ended `ci: 31 passed, 0 failed` in 21 minutes.

Open:

* Global routing of the top ends with 18 gcells one track over (19 tracks:
  4 on M2, 15 on M4, in the columns of the top's M5 straps), where zero is
  asked for before detailed routing; detailed routing ends with no
  violation. Twelve trials moved it between 0 and 20 tracks without a fix;
  the one that reached 0 left detailed routing with 121,401 violations
  (run records R10 and R12). Two more trials kept the rail via stacks at
  one strap column in two or three and left 3 and 6 gcells; the second
  passed the top's whole sign-off but for its recorded figures, and missed
  the project's flat hold check at FF by 2.5 ps on three `req_data`
  inputs, so it was reverted (run record R14). `signoff/pending` lists
  the target under the project's own key `flow_adu_top_gr_overflow`, which
  `make check-flow` reads.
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

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the project uses (`scripts/install_deps.sh`). It runs
the sign-off command's lock, design, bench, coverage and mutant checks at
both levels; the bench in four states and the reset check; synthesis,
placement, clock trees, routing and GDS of both levels at full size; the
hand-off views; the cell reports on every netlist and database; the flow's
slack, hold, router and global-route overflow results; the floorplan and scan check on the placed
and routed databases; equivalence of the routed netlists with the RTL; the
scan shift through every chain; flat timing across the hierarchy; each of
the project's own checks against its bad input; and the sign-off command's
early check on both placed databases. It ends with a line
`ci: N passed, N failed`, in about 20 to 35 minutes.

Other targets: `make cells`, `make synth`, `make place`, `make route`,
`make abstracts`, `make views`, `make sim-w2`, `make power-sources`,
`make check-floorplan`, `make model` (protocol models, outside CI),
`make run-images` (the run records' pictures, from the build), and
`make signoff`.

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
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
