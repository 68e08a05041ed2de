# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Top level of releases 1.3 and 1.4 (run 43, commit 3cb3caa)](runs/retimer13_route.png)

Release 1.4 (commit 3cb3caa) is the released design: release 1.3's RTL and
layout, rebuilt from the same files into byte-identical routed DEFs, with a
testbench that checks more of the specification. The new checks found one
fault of the set reader: `START_FILL` and `CREDITS` written while a set
runs take effect at once (DR-65). The RTL is locked, so the check stays in
the skew run as a listed miss, and both levels are **not signed off**
(SIGNOFF OPEN on that run, and on the mutants, which sign-off does not count
while a run fails). Release 1.3 (commit 41fe041) had the lane signed off.
`doc/release.rst` gives each release's commit and the command that rebuilds
it. A larger picture with the SRAMs, regional gates and spare groups marked
is `runs/retimer13_route_large.png` (`make picture-large-retimer`).

## Release 1.4 targets and results

The table gives each target against the figure of the closing build and the
run that gave it. The figures come from `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` on commit 3cb3caa, which builds and
judges the lane and the top, then runs every project check (runs 42 and 43
in `runs/README.rst`, release notes in `doc/release.rst`, section 9,
figures in `runs/signoff.csv`). The layout was built from a clean clone, and
its routed DEFs are byte for byte those of release 1.3 (run 41). Where a
check cannot measure while the skew run fails, the figure comes from a
sign-off run of that check on the bench without the skew run's settings
check, and says so. Figures through the SRAM rest on its typical-only timing
model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, run 43 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, run 43 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 25.08 ns after a transmit reset | bench workload and tx_reset, run 43 |
| Latency after a late join | at most 30 ns | 23.06 ns, settled 3,250 ns after the join repeat | bench join_late, run 43 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns | `make sim-depths` in the landing checks |
| Top hold buffers and delay cells | at most 1,000 (3,325 in 1.2) | 786 | `make check-cells-retimer`, run 43 |
| Top placed cells, spares included | at most 14,000 (17,518) | 13,898 | goal, run 43 |
| Top cell area | at most 1,950 um2 (2,177.2) | 1,942.9 um2 | goal, run 43 |
| Whole-block power at the workload | at most 120 mW (126.6) | 93.7 mW (lanes and SRAM estimate included) | goal, run 43 |
| Lane placed cells, area, power | no higher than 1.2 | 14,706, 2,498.4 um2, 6.121 mW | goals, run 42 |
| Top setup / hold, every mode and corner | at least 0; goals +38.4 ps setup at SS, +6.1 ps hold at FF | +59.2 ps (func, SS) / +9.1 ps (FF) | run 43 |
| Lane setup / hold, every mode and corner | at least 0 | +228.2 ps (func, SS) / +8.0 ps (FF) | run 42 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 14,706 placed | run 42 |
| Top cells (estimate 16,000) | 32,000 planned | 11,016 synthesized, 13,898 placed | run 43 |
| Whole block, placed | none | 131,546 (8 lanes and the top) | runs 42 and 43 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 42 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 43 |
| Spare cells | about 1% of the top's cells, every kind placed | 140 in a 5 x 4 grid of groups, inputs tied, outputs open | `make check-spares-retimer`, run 43 |
| Lane mutants | 26 of 30, 14 of 20 in control | not counted while the skew run fails; 27 of 30, 18 of 20 without its settings check | mutant run on that bench; run 42 open |
| Top mutants | 26 of 30, 14 of 20 in control | not counted while the skew run fails; 24 of 30 (miss), 20 of 20 without its settings check | mutant run on that bench; run 43 open |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF (core_clk +55.3 ps setup at SS, +8.7 ps hold at FF) | `make flat-timing`, run 43 layout |
| core_clk insertion and skew, top (SS / FF) | 595 ps, 100 ps block, 80 ps a region | 409.4 ps, 84.9 ps, 72.0 ps / 237.8 ps, 55.5 ps, 42.8 ps | `make clock-report`, run 43 |
| Regional and SRAM port gate enable slack | at least 0 | least setup 80.1 ps, hold 201.3 ps (SS); 482.1 and 107.2 ps (FF) | `make clock-report`, run 43 |
| Lane core_clk, rx_clk, tx_clk (SS) | 595 / 350 / 350 ps, 80 ps skew | 230 / 178 / 122 ps, 9.8 / 4.6 / 1.4 ps | `make clock-report`, run 42 |
| SLVT share | at most 25% | lane 0.01%, top 9.55% (port buffers, top area and power record, 4.4) | `make slvt-share`, runs 42 and 43 |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.23%, top 1.18%, sum 1.41% (VDD) | `make ir-split`, runs 42 and 43 |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 42 and 43 |
| LVS | passes | passes at both levels | runs 42 and 43 |
| Scan shift, reset-x | pass | 80 chains, longest 599 flops; no unknown control output on RTL or netlist | `make scan-shift reset-x`, run 43 build |
| Hand-off views | read back | every view of both levels | `make views check-views`, run 41 build (same routed DEFs) |
| Bench, every run passes | pass | skew run fails on DR-65 (buffer settings written in traffic); eleven runs pass | runs 42 and 43 |
| Line and branch coverage | at least 90% | top 99.81% / 98.77%, lane 100% / 98.89%, without the settings check | coverage runs on that bench |

## Status

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-68), the area and power plan
  (`doc/area_power.rst`) and the release notes (`doc/release.rst`).
* Python reference model with 51 tests and two Murphi models (`make model`,
  437 s at four threads, not in the landing checks), each with planted
  faults that are caught; run on the model files of release 1.4.
* Eleven of the testbench's twelve runs pass on the RTL and on the
  synthesized and final netlists (runs 42 and 43).
* The top's surviving mutants answered (`runs/mutants.rst`, section 8):
  lane 3's header-error count and the join debt are caught; the three
  mutants in lanes 1 and 7 are equivalent by `make prove-idle-lanes`, a
  k-induction proof that runs in the landing checks with its self-test.
* The breakdown of the release 1.2 and release 1.3 layouts by cells, area,
  power and hold chains (`make breakdown`, `runs/top_breakdown.rst`,
  `runs/top_area_power.rst`), and the cause of the top's SI hold chains
  (section 5 there).
* The area and power targets of release 1.3, written as sign-off goals and
  as the project's own count, all met again in run 43.
* The lane views with mode conditions, proved by constant propagation
  (`runs/lane_mode_views.rst`); the flat timing leaves out the same paths.
* Every check of runs 42 and 43 but bench, gatesim, coverage and mutants
  passes (and, at the top, levels), the goals, equivalence, timing, DRC and
  LVS included.
* The project's own checks on both levels: clock report at SS and FF, flat
  timing, scan shift, reset-x on RTL and netlist, SLVT share, IR split, the
  hold cell count and the spare grid all pass.
* Hand-off views of both levels (`make views`, read back by
  `make check-views`).

Open (`signoff/pending` gives the figure and cause):

* DR-65: `START_FILL` and `CREDITS` written while a set runs take effect at
  once, against the interface specification, section 5.3. The skew run
  checks it and fails, at both levels, since the lane's bench shares it.
  While it fails, sign-off measures no coverage and counts no mutant, the
  gate-level skew runs fail too, and the top's levels check is open. The
  RTL is locked; software writes both registers only while no set runs
  (`doc/integration.rst`, section 9.2).
* Top mutants, 24 of 30 against 26 (20 of 20 in control logic) on the bench
  without the settings check. Three survivors are equivalent by the
  project's own proof, which sign-off's proof leaves undecided, and three
  are read as unobservable under legal input.
* Weaknesses found and not fixed: the top's core_clk branch balance aims at
  an overwritten target, so the free branch is clocked about 15 ps ahead of
  the halves (DR-64); the join_late payback check can count an early
  payback drop as one made while the lane waited (DR-66); the lockloss run
  fails at the bench's own seed 5, on release 1.3's bench too (DR-68); the
  spare flops are on no scan chain (DR-57); with `CTRL.ENABLE` at 0 and a
  lane out of its set, no drop is made (DR-48); the offset read-back holds
  three of the offset's four bits (DR-51); a lane held out of its set for
  eight codewords past its matched slot joins late (DR-50). Release 1.1
  keeps DR-41 to DR-45.
* The SRAM clock leads of four SRAMs fall short of the planned 45 ps
  (`runs/top_area_power.rst`, section 4.5); hold is met with chains.
* No level is signed off in release 1.4. `signoff run --release` was not
  run on the release commit, because items are open.

Each RTL change since the freeze (d5aebd8) has its reason in a report or
the design review; release 1.3 adds the SRAM port clock gates, whose reason
is the power breakdown (`doc/area_power.rst`, section 3.1).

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
self-test. The steps run in four queues side by side, pinned to 4, 3, 6 and
2 of the CI machine's 15 cores, with each level's mutants as a step of
their own. While the skew run fails (DR-65), the sign-off steps end SIGNOFF
PARTIAL with every failure on the pending list. Each step leaves its log, status and times in `build/ci/`, and
the logs are printed in order at the end with the count of passed and
failed steps. The queues and their times are in `runs/landing_checks.rst`;
at commit d30dc9c the landing checks passed 16 of 16 in a clean clone with
an empty HOME in 1,018 s. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL (the skew run fails on DR-65) |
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
