# Selayar-ADU

Selayar-ADU is the HBM-PIM address-distribution unit of an inference
accelerator. It takes element requests from four 128-bit fabric ports, maps
them through per-channel layout tables, queues normal and compute traffic
per bank, and issues HBM3-PIM commands on sixteen credit-based 72-bit links,
eight channels of two pseudo-channels each. It is built as one top level,
`adu_top`, that holds eight identical hardened channel partitions,
`adu_chan`, each with four 1R1W 128x64 queue macros and one 256x64 layout
table, on ASAP7 under a yield-approved cell list. It comes in two speed
grades of `ctl_clk`, 1.15 GHz and 1.25 GHz, which one layout of each
level serves from release 2.0 on.

![Routed top level](runs/img/adu_top_routed.png)

The main branch holds release 2.0 in progress: the 1,250 MHz speed grade,
release 1.3's function (ADU_STATUS, ADU_ID 0x4144_5503) closed at 800 ps
in release 1.3's outlines, with the same pins and spare groups
(specification, section on the speed grade). Its layouts are those of
commit `2da5bee` (run R23), with one change of the top in metal on its
spare cells: the AHB-Lite slave's reset values depend on the bus
inputs alone, so that every control output of a netlist is known after
reset in four-state simulation (RTL commit `fb4c6de`, layout commit
`53a771b`, run R26). In the project's checkout these layouts give
**SIGNOFF PASS** under `adu_chan` and `adu_top` at 869.5 ps, and
**SIGNOFF OPEN** under the grade's `adu_chan_1250` and `adu_top_1250` at
800 ps, where every timing, layout and power check passes and the only
open items are the locked testbench's `reset_fab` run and the coverage
and mutant runs that it stops (below). `make signoff` from a clean
checkout of commit `d4f8eff`, which holds the slave's change, rebuilds
the same layouts byte for byte and gives the same four verdicts (run
R27). Release 2.0 is not released: `signoff run --release` and `make
views` from a clean checkout of a commit that holds the change have not
been run.

Release 1.3 is commit `d532cd5` (run R21), release 1.2 commit `4c002f5`
(run R18), release 1.1 commit `09f2d4d` (run R16) and release 1.0 commit
`cede27e` (run R13), all at 1.15 GHz. Each stays buildable from its own
commit: `git worktree add ../adu-1.3 d532cd5`, then in that folder `make
signoff` (with its own empty `build/`). Release 1.3's metal-only change
(its patches, layout scripts, sign-off configuration of the ECO'd top and
make rules) and release 1.2's ECO recipe are built from those commits and
are not on the main branch.

The RTL is frozen at commit `6c59440`. Every later change to `rtl/` names its
reason in its commit message and in the run record that follows it: the
macro clock gates (commit `7800260`, run record R09), release 1.2's change
folded in (commit `87ed95b`, run records R17 and R18) and release 1.3's
change folded in (commit `86024e7`, run records R20 and R21) and the
AHB-Lite slave's reset from the bus inputs (commit `fb4c6de`, run record
R26). The grade needed no RTL change. The testbench in `tb/` is the locked copy for
release 2.0 and is not edited.

## Targets and measured figures

The figures below come from the runs recorded in [runs/](runs/README.rst)
on the layouts of commit `2da5bee` (run R24) and on the same layouts with
the top's change on its spare cells (commit `53a771b`, run R26): the whole
sign-off runs of all four configurations with `--record` in the project's
checkout, whose figures `runs/signoff.csv` holds from R26, and the
project's own checks (`make -k own-checks`). R26 gave R24's figures in
every row of the table but the top's mutants, whose draw changed with
the RTL, and `make signoff` from a clean checkout of commit `d4f8eff`
gave R26's figures again (run R27). Slack is at the slow corner with 5%
OCV and uncertainty, hold at the fast corner, both from sign-off's
extraction; flat timing reads the layouts' own extraction. Release 1.3's
figures (R21) are in `doc/release.rst`.

| Target | Limit | 1.25 GHz (800 ps) | 1.15 GHz (869.5 ps) | Source |
|---|---|---|---|---|
| ctl_clk setup at SS, partition / top | slack >= 0 | +20.2 ps / +32.3 ps | +89.7 ps / +101.8 ps | R24 |
| Hold at FF, partition / top | slack >= 0 | +6.7 ps / +4.8 ps | +6.7 ps / +4.8 ps | R24 |
| Flat timing across the hierarchy, func | slack >= 0 | +31.7 ps setup at SS, +7.0 ps hold at FF | +101.2 ps setup at SS, +7.0 ps hold at FF | `make flat-timing`, `make flat-timing-1150`, R24 |
| Flat timing, shift | slack >= 0 | +6,388.3 ps setup at SS, +7.0 ps hold at FF | the same | `make flat-timing-shift`, R24 |
| ctl_clk skew across the hierarchy | at most 120 ps | 58.3 ps slow, 42.2 ps fast | the same | `make flat-timing`, R24 |
| Power on the workload, partition / whole block | estimate | 24.76 mW / 216.9 mW | 23.68 mW / 206.7 mW | R24 |
| Static IR drop, partition / top | 0.5% / 2.0% | 0.203% / 1.146% | 0.187% / 1.085% | R24 |
| Die area, partition / top | at most 11,000 / 120,000 um2 | 10,947 / 119,922 um2 | the same | R24 |
| Throughput, workload run with a macro backlog | >= 990 commands per 1,000 cycles | 1000 | 1000 | bench `+test=workload` |
| Latency, normal / compute / all-channel | at most 14 edges | 10 / 12 / 14 | the same | bench `+test=latency` |
| Cells outside the approved list | 0 in every netlist and database | 0 (synthesized, placed, routed) | the same | `make cell-report-routed` |
| SLVT share of logic instances, partition / top | at most 28% (plan 15%) | 5.61% / 2.16% routed | the same | `make cell-report-routed`, R23 |
| Partition utilization | 63% +- 3 | 63.3% routed | the same | `make check-floorplan-routed` |
| Channels between partitions | at most 12 um | 10 um | the same | `make check-floorplan-routed` |
| Scan chains | at most 400 flops | 175 or 176 a partition chain, 363 or 364 at the top, spare flops included | the same | `make check-spares` |
| Spare groups, partition / top | specification, spare cells | 20 full / 34 full and 45 buffer; full-group reach 18.5 / 17.9 um (limit 28) | the same | `make check-spares` |
| Router violations, DRC, LVS | none | 0 router violations, DRC and LVS pass at both levels | the same | R24 |
| Global-route overflow | none | 0 partition, 0 top | the same | `make check-flow` |
| Coverage, lines / branches | 90% | not measured at 800 ps (open item) | 99.5% / 99.4% partition, 98.9% / 98.8% top | R24 |
| Mutants caught, all / control | 85% / 70% | not run at 800 ps (open item) | 100% / 90% partition, 96.7% / 80% top | R26 |
| Placed cells, whole block | about 294,000 | 8 x 30,268 + 40,445 = 282,589 | the same | `make cell-report-routed` |

Placed cells leave out taps and fill, and include the spare and tie cells.
The top's own count holds the port buffers, the long-wire repeaters and
the hold buffers of the band.

## What is closed and what is open

Closed: the specification with its interface, floorplan, clocking, spare
cells and the 1,250 MHz speed grade (targets, port budgets at 800 ps, the
partition's clock rule, the Vt plan with the SLVT share of logic
instances, the area budget of the fixed outlines), the review table (the
plan, the changes at RTL freeze F-1 to F-5, their implementation C-1 to
C-13, release 1.2's change U-1 to U-14, release 1.3's plan H-1 to H-4 and
change S-1 to S-3, and the grade's plan J-1 to J-6), the protocol models,
the RTL of both levels at full size with release 1.3's change folded in,
the self-checking testbench with its reference model and the macro watch,
the approved-cell list and the cell reports with both SLVT shares, one
constraint set for both periods (the period from the mode, an error when
it is missing), synthesis, scan, the floorplan with fixed outlines, the
spare cell stage with a second clock vote after placement, SLVT by query
after placement, the tree and routing, clock tree, routing with no
global-route overflow, the timing ECO stage, GDS of both levels, the
hand-off views, equivalence of the routed netlists, flat timing in both
modes at both periods, the scan shift simulation, the four-state reset
check of the RTL and the four-state reset check of the synthesized and
routed netlists with traffic after reset, the AHB-Lite slave's reset from
the bus inputs made on the top's spare cells with its equivalence (run
R26), the starting point of the grade (run R22) and its closure at
800 ps (run R23), and the whole sign-off of the grade's layouts under all
four configurations in the project's checkout (runs R24 and R26) and
from a clean checkout by `make signoff` (run R25 before the slave's
change, and run R27 on commit `d4f8eff` after it, with the target now
making every build result that the sign-off configurations name). Releases 1.0 to
1.3 are signed off from clean checkouts of their commits (runs R13, R16,
R18, R21).

Open:

* Release 2.0 is not released. `signoff run --release` on the four
  configurations and `make views` with the grade's standalone SDC read
  back at 800 ps have not been run from a clean checkout of a commit
  that holds the slave's reset change; `make signoff` has (run R27).
* The top's mutant 13 (`adu_ahb.sv:87`, the slave's `open` term stuck at
  1) survives. It shows only at an address phase taken while the slave
  holds a data phase, which a bus that keeps AHB-Lite never presents;
  `make open-bus` proves it equal to the RTL with `ahb_hready` tied to
  `ahb_hreadyout` (doc/verification.rst). No bench run can catch it.
* The top's change on its spare cells names nets of the base netlist, so
  it stands only while the base rebuilds byte for byte; its stage stops
  on a net that is not driven as listed (run R26).
* The locked testbench's `reset_fab` run fails at 800 ps on the RTL and
  on every netlist with its one error, its own check that traffic is
  still outstanding after a fixed count of `fab_clk` transfers (`bench:
  traffic over before the ADU_STATUS transfers after fab_rst_n`); its
  response checks pass. The testbench is frozen for release 2.0, so the
  item stands under `adu_chan_1250` and `adu_top_1250` in
  `signoff/pending`, with the coverage and mutant runs at 800 ps that it
  stops. Coverage and mutants are measured on the same RTL and bench at
  869.5 ps.
* Flat timing in the layout tool's timer reads three of the eight
  partitions' internal paths up to 52 ps worse than the others, from its
  allowance for gate inputs that switch together; the open timer reads
  all eight alike (run R22). Flat timing is judged in the layout tool's
  timer, the stricter of the two.
* The top's most crowded band cut at global placement is 961 nets, over
  R10's 956, with no placement move of the band and no global-route
  overflow (run R23).
* Partition mutant #28 (`chan_bankq.sv:206`, one bit of `landing_open`
  stuck at 0) survives and was proved equivalent by the sign-off command's
  own proof in runs R20 and R21. No test can catch it.
* Make rules run with another `BUILD` folder rebuild from synthesis,
  because the stage signatures hold paths, and a build at another
  `CTL_PERIOD_PS` rebuilds every stage.
* The rule that a set of UNMAPPED wins over a clear on the same edge is
  covered by an equivalence proof that the two never meet (`make
  set-wins`), not by a bench case, since no bench can make them meet.
* The review findings U-3, U-5, U-6, U-9, U-12, U-13 and U-14 of the
  release 1.2 change have no covering test; each is a rule for the system
  or a document item (doc/design_review.rst).
* The band is not built along the data flow. Register groups for the
  ports' and channels' registers raised the most crowded cut from 956 to
  between 1,236 and 2,535 nets, so the top places its band logic by its
  connections (run record R10, review rows F-1, C-1, C-3 and J-3).
* The plan's workload shape cannot fill four links to four entries a bank,
  because a port holds at most 16 requests outstanding; the workload
  therefore fills one link from all four ports (run record R09, review row
  F-4).
* Power and IR figures rest on the macros' own Liberty and the
  specification's macro power, and are estimates. Parasitics use the kit's
  one RC rule set at every corner.
* Six mutants of release 1.0's draws survive as equivalent at the ports of
  `adu_top` (doc/verification.rst).
* The top's RTL equivalence check rests 124 of its 24,688 compare
  points, all of them bits of `u_cpl.delta`, on 20,000 random cycles
  (run R27).
* The window depth is 1, so row-grouping lookahead and the pass limit act
  only in the bench at depth 2 (`make sim-w2`). The pass counter of the
  bank queue is 3 bits wide; the specified limit is 4.
* The sign-off DRC check reads a sample of windows (36 of the partition's
  120, 252 of the top's 1,260).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the project uses (`scripts/install_deps.sh`). It runs
the sign-off command's lock, design, bench, coverage and mutant checks at
both levels at 869.5 ps and its design and bench checks under the grade's
configurations at 800 ps; a dry run from the empty build folder showing
that every build result that the sign-off configurations name has a
make rule, and its failing case; the bench in four states and the reset check;
synthesis, placement with the spare cells, clock trees, routing, the
top's change on its spare cells and GDS of both levels at full size at
800 ps; the four-state reset check of the synthesized and routed netlists
and its failing case; the hand-off views; the cell reports
on every netlist and database; the flow's slack, hold, router and
global-route overflow results; the floorplan and scan check on the placed
and routed databases; the spare check on both routed levels and its
failing cases; equivalence of the routed netlists with the RTL; the scan
shift through every chain; flat timing across the hierarchy in both modes
at 800 ps and in func mode at 869.5 ps; the proof that the set and the
clear of UNMAPPED never meet and its failing case; the proof that the
slave's `open` term held at 1 is invisible on its bus and its failing
case; each of the project's
own checks against its bad input; and the sign-off command's early check
on both placed databases under the grade's configurations. It ends with a
line `ci: N passed, N failed`, in about 37 minutes (50 passed, 0 failed
in 2,207 s of steps on commit `d4f8eff` from a clean clone with an empty
HOME, at 8 threads, with both routed DEFs byte for byte those of runs
R26 and R27; later commits change documents and run records only).

`make` builds at the grade's period; `CTL_PERIOD_PS` (in ps) sets another,
and every stage whose signature holds the period is then built again.
`make signoff` first makes every build result that the four sign-off
configurations name (`make signoff-inputs`: both levels' RTL synthesis,
routed DEF and GDS, and the partition's LEF and timing views), with the
layouts, GDS and views of both levels, then runs the whole sign-off of
`adu_chan_1250`, `adu_chan`, `adu_top_1250` and `adu_top` in that order,
then the project's own checks (`make own-checks`). Other targets: `make
cells`, `make synth`, `make place`, `make route`, `make abstracts`, `make
views`, `make sim`, `make sim-w2`, `make power-sources`, `make
check-floorplan`, `make check-spares`, `make model` (protocol models,
outside CI), `make run-images` (the run records' pictures, from the
build), `make flat-timing-shift` and `make sdc-check`.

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
| `tb/` | testbench and reference model, locked for release 2.0 |
| `model/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement and clock scripts per level |
| `scripts/` | approved cells, cell reports, checks, pictures, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation or equivalence tool |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending list |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
