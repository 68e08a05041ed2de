# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Top level of the second release 1.6 candidate (run 56, commit fdab05a)](runs/retimer16_mends_route.png)

Commit fdab05a is the second release 1.6 candidate. It mends thirteen
functional faults of the first candidate (commit 96b4d69) in the set
start, the port restart, depth 8, the lane outputs and the skip spacing
(DR-77, DR-79 to DR-90), each with a testbench check that fails on the
first candidate's RTL (`runs/release16_mends.rst`). Both levels were laid
out again. The lane is **SIGNOFF PASS**. The top is **SIGNOFF FAIL**: its
levels check found no lane run, because the top's run was started beside
the lane's, and passed when run alone afterwards; its placed cells and
area miss their goals, its gate-level slow_crossings run fails (DR-91),
and its mutants miss their bar (`signoff/pending`). So release 1.5
(commit 124b904) stays the released design. `doc/release.rst` gives each
release's commit and the command that rebuilds it. A larger picture with
the SRAMs, regional gates and spare groups marked is
`runs/retimer16_mends_route_large.png` (`make picture-large-retimer`).

## Release 1.6 candidate: targets and results

The table gives each target against the figure of the closing build and the
run that gave it. In a clean clone of commit fdab05a, `make final-lane
views-lane final-retimer FLOW_THREADS=8` built both levels, and `signoff
run signoff/lane.toml -j 7 --record` (run 55) and `signoff run
signoff/retimer.toml -j 7 --record` (run 56) judged them side by side,
followed by `make -k checks` (`runs/README.rst`, release notes in
`doc/release.rst`, section 11, figures in `runs/signoff.csv`). Figures
through the SRAM rest on its typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, run 56 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, run 56 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 23.48 ns after a transmit reset | bench workload and tx_reset, run 56 |
| Latency with slow synchronizers | at most 30 ns | 28.80 ns at the bench's seed | bench slow_crossings, run 56 |
| Latency after a late join | at most 30 ns | 23.06 ns, settled 3,250 ns after the join repeat | bench join_late, run 56 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns; with slow crossings at 16 and 24 only | `make sim-depths` in the landing checks |
| Every bench run at 13 seeds | pass | 152 of 156 (ppm at seed 1, join_late at 4 and 12, slow_crossings at 9 fail) | `make sim-seeds`, `runs/seeds.rst`, section 8 |
| Top hold buffers and delay cells | at most 1,000 | 577 | `make check-cells-retimer`, run 56 build |
| Top placed cells, spares included | goal at most 14,200 | 14,762 (goal missed) | goal, run 56 |
| Top cell area | goal at most 1,990 um2 | 2,086.4 um2 (goal missed) | goal, run 56 |
| Whole-block power at the workload | goal at most 105 mW | 94.06 mW with the lanes counted (`--only power` after the lane's run; 45.19 mW in run 56, which counted the lanes by their Liberty views alone) | goal, run 56; `--only power` |
| Lane placed cells, area | no higher than 1.2 (14,706, 2,498.4 um2) | 13,926, 2,456.6 um2 | goals, run 55 |
| Lane power at the workload | release 1.2's layout at the 1.6 workload, 6.1221 mW | 6.1086 mW | goal, run 55 |
| Top setup / hold, every mode and corner | at least 0; goals +38.4 ps setup at SS, +6.1 ps hold at FF | +138.2 ps (func, SS) / +9.4 ps (FF) | run 56 |
| Lane setup / hold, every mode and corner | at least 0 | +31.0 ps (func, SS) / +7.0 ps (FF) | run 55 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,297 synthesized, 13,926 placed | run 55 |
| Top cells (estimate 16,000) | 32,000 planned | 12,075 synthesized, 14,762 placed | run 56 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 55 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 56 |
| Spare cells | about 1% of the top's cells, every kind placed | 140 in a 5 x 4 grid of groups, every spare flop on a chain | `make check-spares-retimer`, run 56 build |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | run 55 |
| Top mutants | 26 of 30, 14 of 20 in control | 23 of 30 (miss by three), 18 of 20; three survivors equivalent by `make prove-idle-lanes` | run 56 (open) |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF | `make flat-timing`, run 56 build |
| core_clk insertion and skew, top (SS / FF) | 595 ps, 100 ps block, 80 ps a region | 296 to 365 ps, mean 343 ps / 166 to 207 ps, mean 198 ps; block skew 68.4 / 40.3 ps, regions at most 68.4 / 40.3 ps | `make clock-report`, run 56 build |
| rx_clk and tx_clk insertion and skew (SS / FF) | 350 ps, 80 ps | rx_clk 171 to 177 ps, skew 5.5 ps / 93 to 99 ps, 6.1 ps; tx_clk 106 to 155 ps, skew at most 3.6 ps / 59 to 80 ps, 3.7 ps | `make clock-report`, run 56 build |
| Regional gate enable slack (SS / FF) | at least 0 | setup at least 515.5 / 705.4 ps, hold at least 251.8 / 129.0 ps, for each of the ten gates in the integration notes, section 3 | `make clock-report`, run 56 build |
| Free branch against the halves | within the halves' registers | 17 to 25 ps before them at SS, 7 ps before them at FF (check fails, open) | `make clock-report`, run 56 build |
| SRAM clock lead over its partition (SS / FF) | 30 to 60 ps / 22 to 40 ps | 23.3 to 41.5 ps / 14.0 to 30.8 ps; SRAMs 3 and 7 short at both corners (check fails, open) | `make clock-report`, run 56 build |
| SLVT share | at most 25% | lane 2.47%, top 12.53% | `make slvt-share`, run 56 build |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.20%, top 1.11%, sum 1.32% (VDD) | `make ir-split`, run 56 build |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 55 and 56 |
| LVS | passes | passes at both levels | runs 55 and 56 |
| Scan shift, reset-x | pass | 80 chains, longest 599 flops; no unknown control output on RTL or netlist | `make scan-shift reset-x`, run 56 build |
| Hand-off views | read back | every view of both levels | `make views check-views` on a build of commit d352d30, whose routed DEFs equal runs 55 and 56's byte for byte |
| Bench, every run passes | pass | all twelve runs on the RTL at both levels and on the lane's netlists; slow_crossings fails on both of the top's netlists (DR-91, open) | runs 55 and 56 |
| Line and branch coverage | at least 90% | lane 99.40% / 98.26%, top 99.52% / 98.29% | runs 55 and 56 |

## Status

The figures of this README come from commit fdab05a (runs 55 and 56).

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-91), the area and power plan
  (`doc/area_power.rst`) and the release notes (`doc/release.rst`).
* The thirteen faults of the first release 1.6 candidate (DR-77, DR-79 to
  DR-90), each with a testbench check that fails on its RTL
  (`runs/release16_mends.rst`, section 1).
* Python reference model with 70 tests (one a listed expected failure) and
  two Murphi models (`make model`, not in the landing checks: pointers
  22,566,649 states in 220 s, nine planted faults caught).
* The lane is SIGNOFF PASS (run 55), its goals included.
* The top's equivalence, timing at every mode and corner, its setup and
  hold goals, bench on the RTL, coverage, power, DRC and LVS pass (run 56);
  its levels check passes when run alone after the lane's run.
* The project's own checks: flat timing, scan shift, reset-x on RTL and
  netlist, SLVT share, IR split, the hold cell count and the spare check
  pass, and the clock report on the lane.
* The landing checks pass 17 of 17 (`runs/landing_checks.rst`).
* Hand-off views of both levels (`make views`, read back by
  `make check-views`).

Open (`signoff/pending` gives the figure and cause):

* The top's placed cells (14,762 against 14,200) and area (2,086.4 against
  1,990 um2): the mends add 769 cells to its netlist and 126 hold buffers.
* The slow_crossings run fails on both of the top's netlists, where only
  the lanes' synchronizers draw extra cycles (DR-91, a design fault of the
  set start, open).
* Top mutants, 23 of 30 against 26 (18 of 20 in control logic). Three
  survivors are equivalent by `make prove-idle-lanes`, which sign-off's
  proof leaves undecided, two were read as unobservable, and four are new
  and not read (`runs/release16_mends.rst`, section 4).
* SRAMs 3 and 7 lead their partitions by less than the specification's
  ranges at both corners, and the free branch lies before the halves at FF.
* Four runs of the seed regression fail (`runs/seeds.rst`, section 8), and
  some of the new checks reach their fault only at some phases or seeds
  (`runs/release16_mends.rst`, section 2).
* DR-74 and DR-76 are open, DR-77 for its reset chains. With every
  synchronizer slow, a bus write in flight during a core reset is answered
  after the 4 `hclk` cycles that the interface specification gives.
* The top was not judged in one run after the lane's, so its levels check
  and power come from the runs named above, and `signoff run --release`
  was not run.
* The landing checks took 1,452 s beside the whole sign-off; the top's
  mutants are over the 20-minute aim.

Each RTL change since the freeze (d5aebd8) has its reason in a report or
the design review. The scripts and patches of functional ECO 1, which no
layout since release 1.2 needs, are kept in `eco/eco1/` and run at commit
6f18f5a (`eco/README.rst`).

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
at commit fdab05a the landing checks passed 17 of 17 in a clean clone with
an empty HOME, in 1,452 s beside the whole sign-off, over the aim of 20
minutes. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make sim-depths-slow` | the workload at FIFO depths 8, 16 and 24 with slow crossings (`CROSSINGS=buses` or `controls` for one kind) |
| `make test-model-release15` | the reference model's release 1.6 start tests, each required to fail on release 1.5's rules |
| `make test-model-release16b` | the reference model's tests of the restarted boundary's second word, each required to fail on the rules of the second release 1.6 candidate (1.6b) |
| `make sim-seeds` | every run at the bench's own seed and at seeds 1 to 12 |
| `make test-fifo` | the FIFO unit test at depths 8, 12 and 24 |
| `make model` | both Murphi models (outside the landing checks) |
| `make synth-lane`, `make synth-retimer` | netlists under `build/synth/` |
| `make place-lane`, `make place-retimer` | placed levels under `build/flow/` |
| `make final-lane`, `make final-retimer` | routed levels, GDS and SPEF |
| `make views-lane` | the lane's LEF and one Liberty view a corner, for the top's flow |
| `make views`, `make check-views` | hand-off views of the lane and the top, and their read-back check |
| `make sim-depths` | the workload at FIFO depths 8, 16 and 24, with CREDITS 23 and 24 and four reversals at depth 24 and the read pauses at depth 8, also at seed 6 |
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
