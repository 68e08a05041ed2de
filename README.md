# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Top level of the release 1.6 candidate (run 53, commit 96b4d69)](runs/retimer16_route.png)

Commit 96b4d69 is the release 1.6 candidate. It fixes the set start
for synchronizers that take their two allowed extra cycles (DR-71, DR-73 to
DR-75) and a lane leaving in the cycle its loss is flagged (DR-72). The fix
gives the lane two transmit pins, so both levels are laid out again, and
the top's SRAM clock leads are now chosen against the specification's
range at both corners. The lane is **SIGNOFF PASS**. The top is **SIGNOFF
FAIL**: its placed cells and area miss their goals, the slow_crossings run
fails on its netlists, and its mutants miss their bar, and the project's
clock report and spare check fail on it (`signoff/pending`). So commit
96b4d69 is the release 1.6 candidate and is not released, and release 1.5
(commit 124b904) stays the released design. `doc/release.rst` gives each
release's commit and the command that rebuilds it. A larger picture with
the SRAMs, regional gates and spare groups marked is
`runs/retimer16_route_large.png` (`make picture-large-retimer`).

## Release 1.6 candidate: targets and results

The table gives each target against the figure of the closing build and the
run that gave it. The figures come from `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` in a clean clone of commit
96b4d69, which builds and judges the lane and the top, then runs every
project check (runs 52 and 53 in `runs/README.rst`, release notes in
`doc/release.rst`, section 11, figures in `runs/signoff.csv`). Figures
through the SRAM rest on its typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, run 53 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, run 53 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 23.48 ns after a transmit reset | bench workload and tx_reset, run 53 |
| Latency with slow synchronizers | at most 30 ns | 28.80 ns at the bench's seed; 30.25 ns at seed 1 with every crossing slow (open, DR-78) | bench slow_crossings, run 53; `make sim-seeds` |
| Latency after a late join | at most 30 ns | 23.06 ns, settled 3,250 ns after the join repeat | bench join_late, run 53 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns; with slow crossings at 16 and 24 only | `make sim-depths`, `make sim-depths-slow` |
| Every bench run at 13 seeds | pass | 155 of 156 (slow_crossings fails at seed 1) | `make sim-seeds`, `runs/seeds.rst` |
| Top hold buffers and delay cells | at most 1,000 (485 in 1.5) | 451 | `make check-cells-retimer`, run 53 build |
| Top placed cells, spares included | goal at most 14,200 (13,783) | 14,330 (goal missed) | goal, run 53 |
| Top cell area | goal at most 1,990 um2 (1,953.6) | 1,994.1 (goal missed) um2 | goal, run 53 |
| Whole-block power at the workload | goal at most 105 mW (93.73) | 93.75 mW (lanes and SRAM estimate included) | goal, run 53 |
| Lane placed cells, area | no higher than 1.2 (14,706, 2,498.4 um2) | 13,917, 2,454.6 um2 | goals, run 52 |
| Lane power at the workload | release 1.2's layout at the 1.6 workload, 6.1221 mW | 6.1001 mW | goal, run 52 |
| Top setup / hold, every mode and corner | at least 0; goals +38.4 ps setup at SS, +6.1 ps hold at FF | +53.1 ps (func, SS) / +7.5 ps (FF) | run 53 |
| Lane setup / hold, every mode and corner | at least 0 | +126.8 ps (func, SS) / +6.7 ps (FF) | run 52 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,324 synthesized, 13,917 placed | run 52 |
| Top cells (estimate 16,000) | 32,000 planned | 11,306 synthesized, 14,330 (goal missed) placed | run 53 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 52 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 53 |
| Spare cells | about 1% of the top's cells, every kind placed | 140 in a 5 x 4 grid of groups; spare_0_0_flop is on no scan chain (check fails, open) | `make check-spares-retimer`, run 53 build |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | run 52 |
| Top mutants | 26 of 30, 14 of 20 in control | 24 of 30 (miss by two), 20 of 20; three survivors equivalent by `make prove-idle-lanes` | run 53 (open) |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF | `make flat-timing`, run 53 build |
| core_clk insertion and skew, top (SS / FF) | 595 ps, 100 ps block, 80 ps a region; block skew no worse than 1.5's 77.2 ps at SS | block skew 70.6 ps at SS, 43.5 ps at FF (77.2 and 52.9 in 1.5); free branch within the halves at both corners | `make clock-report`, run 53 build |
| SRAM clock lead over its partition (SS / FF) | 30 to 60 ps / 22 to 40 ps | 38.5 to 50.2 ps at SS; 20.8 to 31.4 ps at FF, SRAMs 3 and 7 short of 22 ps (check fails, open) | `make clock-report`, run 53 build |
| SI hold chains at scan flops' SI | reported | 271 chains (288 buffers), against 291 in release 1.5 | `make hold-chains-retimer`, run 53 layout |
| SLVT share | at most 25% | lane 2.15%, top 13.32% | `make slvt-share`, run 53 build |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.17%, top 1.18%, sum 1.35% (VDD) | `make ir-split`, run 53 build |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 52 and 53 |
| LVS | passes | passes at both levels | runs 52 and 53 |
| Scan shift, reset-x | pass | 80 chains, longest 599 flops; no unknown control output on RTL or netlist | `make scan-shift reset-x`, run 53 build |
| Hand-off views | read back | every view of both levels | `make views check-views` on the build of commit 0a1ba51, whose routed DEFs equal runs 52 and 53's byte for byte |
| Bench, every run passes | pass | all twelve runs on the RTL at both levels and on the lane's netlists; slow_crossings fails on both of the top's netlists (open) | runs 52 and 53 |
| Line and branch coverage | at least 90% | lane 98.75% / 97.27%, top 99.49% / 98.40% | runs 52 and 53 |

## Status

The figures of this README come from commit 96b4d69 (runs 52 and 53).

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-78), the area and power plan
  (`doc/area_power.rst`) and the release notes (`doc/release.rst`).
* DR-71 to DR-75, each with a check that fails on release 1.5
  (`runs/release16.rst`), found by the slow_crossings run, a directed
  lockloss case, the review of the fix before its RTL and the reference
  model.
* Python reference model with 70 tests (one a listed expected failure) and
  two Murphi models (`make model`, not in the landing checks), each with
  planted faults that are caught; `make test-model-release15` requires the
  new start tests to fail on release 1.5's rules.
* The lane is SIGNOFF PASS (run 52), its goals included: its power goal is
  release 1.2's lane layout read at the release 1.6 workload
  (`runs/lane_power_workload.rst`).
* The top's levels, equivalence, timing at every mode and corner, its
  setup and hold goals, bench on the RTL, coverage, power, DRC and LVS pass
  (run 53).
* The project's own checks: flat timing, scan shift, reset-x on RTL and
  netlist, SLVT share, IR split and the hold cell count pass on both
  levels, and the clock report on the lane and on the top at SS.
* Hand-off views of both levels (`make views`, read back by
  `make check-views`).

Open (`signoff/pending` gives the figure and cause):

* The top's placed cells (14,330 against 14,200) and area (1,994.1 against
  1,990 um2); on the release 1.5 lane the same flow gave 13,756 cells
  (run 46). The cause was not read.
* The slow_crossings run fails on both of the top's netlists, where every
  synchronizer keeps its nominal delay, while the RTL passes at nominal
  delays from the same start. The cause was not read.
* SRAMs 3 and 7 lead their partitions by 20.8 and 20.9 ps at FF, short of
  22 ps, and one spare flop is on no scan chain.
* Top mutants, 24 of 30 against 26 (20 of 20 in control logic). Three survivors are equivalent by
  `make prove-idle-lanes`, which sign-off's proof leaves undecided at
  `patience` 4 and 8 alike, and three are read as unobservable
  (`runs/mutants.rst`, section 10).
* Four of the lane's five mutant survivors reach an output under legal
  input that the bench does not drive (`runs/mutants.rst`, section 10.1),
  though the lane meets its bars.
* With every synchronizer two cycles slow, the slow_crossings run reads
  30.25 ns at seed 1 (DR-78), and a set start held by the sequencer adds up
  to two core cycles (DR-74, 31.75 ns in the reference model).
* With slow crossings, FIFO depth 8 underflows; depths 16 and 24 hold the
  rate (specification, section 5.1).
* DR-76 and DR-77 are estimates from the cycle counts, not runs.
* The top is not signed off, so `signoff run --release` was not run.
* The landing checks passed 17 of 17 but took 1,814 s, measured beside the
  whole sign-off, over the 20-minute aim; the top's mutants are the long
  pole (`runs/landing_checks.rst`).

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
self-test. The steps run in five queues side by side, pinned to 5, 3, 3, 2
and 2 of the CI machine's 15 cores, with each level's mutants and the
top's coverage as steps of their own. Each step leaves its log, status and times in `build/ci/`, and
the logs are printed in order at the end with the count of passed and
failed steps. The queues and their times are in `runs/landing_checks.rst`;
at commit 7ab9662 the landing checks passed 17 of 17 in a clean clone with
an empty HOME, but in 1,814 s beside the whole sign-off, over the aim of 20
minutes. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make sim-depths-slow` | the workload at FIFO depths 8, 16 and 24 with slow crossings (`CROSSINGS=buses` or `controls` for one kind) |
| `make test-model-release15` | the reference model's release 1.6 start tests, each required to fail on release 1.5's rules |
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
