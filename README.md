# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Top level of release 1.5 (run 45, commit 124b904)](runs/retimer15_route.png)

Release 1.5 (commit 124b904) is the released design. It fixes the set
readers and register block (DR-48, DR-50, DR-51, DR-65, DR-69, DR-70), and
lays the top out again with a rebalanced clock tree (DR-64) and spare flops
on the scan chains (DR-57). The lane keeps its RTL, and its routed DEF is
byte for byte that of release 1.4. The lane is **SIGNOFF OPEN** on its power
goal alone, by 0.0011 mW, and the top is **SIGNOFF OPEN** on its mutant bar
and on the lane (`signoff/pending`). So neither level is signed off.
`doc/release.rst` gives each release's commit and the command that rebuilds
it. A larger picture with the SRAMs, regional gates and spare groups marked
is `runs/retimer15_route_large.png` (`make picture-large-retimer`).

## Release 1.5 targets and results

The table gives each target against the figure of the closing build and the
run that gave it. The figures come from `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` in a clean clone of commit
124b904, which builds and judges the lane and the top, then runs every
project check (runs 44 and 45 in `runs/README.rst`, release notes in
`doc/release.rst`, section 10, figures in `runs/signoff.csv`). Figures
through the SRAM rest on its typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, run 45 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, run 45 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 23.48 ns after a transmit reset | bench workload and tx_reset, run 45 |
| Latency after a late join | at most 30 ns | 23.06 ns, settled 3,250 ns after the join repeat | bench join_late, run 45 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns | `make sim-depths` in the landing checks |
| Every bench run at 13 seeds | pass | 156 of 156 | `make sim-seeds`, `runs/seeds.rst` |
| Top hold buffers and delay cells | at most 1,000 (786 in 1.3) | 485 | `make check-cells-retimer`, run 45 build |
| Top placed cells, spares included | goal at most 14,200 (13,898) | 13,783 | goal, run 45 |
| Top cell area | goal at most 1,990 um2 (1,942.9) | 1,953.6 um2 | goal, run 45 |
| Whole-block power at the workload | goal at most 105 mW (93.7) | 93.7 mW (lanes and SRAM estimate included) | goal, run 45 |
| Lane placed cells, area, power | no higher than 1.2 | 14,706, 2,498.4 um2, 6.1221 mW (goal 6.121, open) | goals, run 44 |
| Top setup / hold, every mode and corner | at least 0; goals +38.4 ps setup at SS, +6.1 ps hold at FF | +77.1 ps (func, SS) / +7.3 ps (FF) | run 45 |
| Lane setup / hold, every mode and corner | at least 0 | +218.3 ps (func, SS) / +8.0 ps (FF) | run 44 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 14,706 placed | run 44 |
| Top cells (estimate 16,000) | 32,000 planned | 11,276 synthesized, 13,783 placed | run 45 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 44 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 45 |
| Spare cells | about 1% of the top's cells, every kind placed | 140 in a 5 x 4 grid of groups; the 20 spare flops are scan flops on core_clk chains | `make check-spares-retimer`, run 45 build |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | run 44 |
| Top mutants | 26 of 30, 14 of 20 in control | 25 of 30 (miss by one), 20 of 20; two survivors equivalent by `make prove-idle-lanes` | run 45 (open) |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF (core_clk +62.1 ps setup at SS, +8.7 ps hold at FF) | `make flat-timing`, run 45 build |
| core_clk insertion and skew, top (SS / FF) | 595 ps, 100 ps block, 80 ps a region | 391.6 ps, 77.2 ps, 65.3 ps / 229.7 ps, 52.9 ps (84.9 and 55.5 ps in 1.4); free branch within the halves at both corners | `make clock-report`, run 45 build |
| Regional and SRAM port gate enable slack | at least 0 | regional gates at least 493.9 ps setup, 143.4 ps hold; SRAM port gates 123.4 and 133.7 ps (SS and FF) | `make clock-report`, run 45 build |
| SRAM clock lead over its partition (SS / FF) | 45 ps planned | 25.2 to 60.1 ps / 16.9 to 39.4 ps (planned 45 ps at SS; specification, section 9.1) | `make clock-report`, run 45 build |
| SLVT share | at most 25% | lane 0.01%, top 10.43% | `make slvt-share`, run 45 build |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.23%, top 1.18%, sum 1.40% (VDD) | `make ir-split`, run 45 build |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 44 and 45 |
| LVS | passes | passes at both levels | runs 44 and 45 |
| Scan shift, reset-x | pass | 80 chains, longest 599 flops, 20 spare flops on chains; no unknown control output on RTL or netlist | `make scan-shift reset-x`, run 45 build |
| Hand-off views | read back | every view of both levels | `make views check-views` on the build of commit b8cdc43, whose routed DEFs equal run 45's byte for byte |
| Bench, every run passes | pass | all twelve runs, RTL and both netlists at both levels | runs 44 and 45 |
| Line and branch coverage | at least 90% | lane 99.22% / 97.78%, top 99.64% / 98.56% | runs 44 and 45 |

## Status

The figures of this README come from commit 124b904 (runs 44 and 45).

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-71), the area and power plan
  (`doc/area_power.rst`) and the release notes (`doc/release.rst`).
* The faults DR-48, DR-50, DR-51, DR-57, DR-64, DR-65, DR-66, DR-68, DR-69
  and DR-70, each with a check that fails on release 1.4
  (`runs/release15.rst`).
* Python reference model with 60 tests and two Murphi models (`make model`,
  7 min 51 s at four threads, not in the landing checks), each with planted
  faults that are caught, run on the model files of release 1.5.
* Every bench run passes on the RTL at 13 seeds (`make sim-seeds`), and on
  the synthesized and final netlists at both levels (runs 44 and 45).
* Every check of runs 44 and 45 but the lane's power goal and the top's
  mutants (and levels, on the lane) passes, the top's goals, equivalence,
  timing, coverage, DRC and LVS included.
* The project's own checks on both levels: clock report at SS and FF, flat
  timing, scan shift, reset-x on RTL and netlist, SLVT share, IR split, the
  hold cell count and the spare grid all pass.
* Hand-off views of both levels (`make views`, read back by
  `make check-views`).

Open (`signoff/pending` gives the figure and cause):

* Top mutants, 25 of 30 against 26 (20 of 20 in control logic). Two
  survivors are equivalent by `make prove-idle-lanes`, which sign-off's
  proof leaves undecided, and three are read as unobservable under legal
  input (`runs/mutants.rst`, section 9).
* The lane's power at the workload, 6.1221 mW against its goal of 6.121 mW,
  with its layout byte for byte that of release 1.4; the cause within the
  workload was not read. The top's levels check follows the lane.
* DR-71: with the write pointer's transmit crossing two cycles slow, the set
  keeps a codeword of extra latency after a start.
* The SRAM clock leads lie from 25.2 to 60.1 ps at SS around the planned
  45 ps, since the levels on offer lie 10 to 20 ps apart.
* No level is signed off in release 1.5, so `signoff run --release` was not
  run.
* The landing checks take 1,782 s, over the 20-minute aim; the top's bench
  and coverage builds are the long pole (`runs/landing_checks.rst`).

Each RTL change since the freeze (d5aebd8) has its reason in a report or
the design review.

## Use

The landing checks are the test command:

    bash .ci/run          # installs what it needs, then runs `make ci`

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutants checks (the bench check once, on the top, whose bench also tests the
lane), the reference model's tests, the FIFO unit test at depths 8, 12 and
24, synthesis of both levels, the lane through placement, the equivalence
proof of the placed lane against its RTL, the early sign-off of both levels,
the floorplan check of the placed lane and the workload at FIFO depths 8,
16 and 24, and the proof that lanes 1 and 7 never receive with its
self-test. The steps run in four queues side by side, pinned to 6, 3, 4 and
2 of the CI machine's 15 cores, with each level's mutants as a step of
their own. Each step leaves its log, status and times in `build/ci/`, and
the logs are printed in order at the end with the count of passed and
failed steps. The queues and their times are in `runs/landing_checks.rst`;
at commit 124b904 the landing checks passed 16 of 16 in a clean clone with
an empty HOME, but in 1,782 s, over the aim of 20 minutes. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make sim-seeds` | every run at the bench's own seed and at seeds 1 to 12 |
| `make test-fifo` | the FIFO unit test at depths 8, 12 and 24 |
| `make model` | both Murphi models (outside the landing checks) |
| `make synth-lane`, `make synth-retimer` | netlists under `build/synth/` |
| `make place-lane`, `make place-retimer` | placed levels under `build/flow/` |
| `make final-lane`, `make final-retimer` | routed levels, GDS and SPEF |
| `make views-lane` | the lane's LEF and one Liberty view a corner, for the top's flow |
| `make views`, `make check-views` | hand-off views of the lane and the top, and their read-back check |
| `make sim-depths` | the workload at FIFO depths 8, 16 and 24 |
| `make placed-cells-retimer` | the top's placed cells by kind |
| `make eq-mutants` | equivalence proofs of the top against its surviving mutants |
| `make prove-idle-lanes`, `make selftest-prove` | the k-induction proof that lanes 1 and 7 never receive, and its run on two broken copies of the RTL |
| `make picture-large-retimer` | the large labelled picture of the routed top |
| `make signoff` | whole sign-off of the lane and the top, then `make checks` |
| `make check-cells-retimer`, `make check-spares-retimer` | the top's hold cell limit and its spare grid |
| `make breakdown`, `make sram-paths` | cells, area, power and hold chains of a layout; each SRAM's read and write path slack |
| `make mode-holds`, `make mode-graph` | the lane views' mode conditions checked in the timers |
| `make clock-report`, `make flat-timing`, `make slvt-share`, `make ir-split`, `make scan-shift`, `make reset-x` | the project's own checks beyond sign-off |
| `make checks` | every own check on the lane and the top |

`build/` is a link to a folder outside the checkout, made by hand. Every
result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`. The
project needs it, OpenROAD-flow-scripts and the open tools of the machine,
SymbiYosys with yices-smt2 for the idle lane proof, and four tools for
synthesis, place and route, simulation and equivalence, which
`tools/README.rst` names with their versions. Everything that names
those four lives in `tools/`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | testbench, unit test, own checks and their bad inputs |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | floorplan generator, layout configuration and scripts |
| `scripts/` | the project's own checks and small programs of the flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool bindings and their notes |
