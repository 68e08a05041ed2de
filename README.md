# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Top level of the fourth release 1.6 candidate (run 60, commit 81254b0)](runs/retimer16_drops_route.png)

Commit 81254b0 is the fourth release 1.6 candidate. It mends two faults of
the set reader in the third candidate (commit 0c05bcc): a skip drop needed
the second skip's header already in the SRAM while the marks are tested on
a level that with `CREDITS` above the reset value stands mostly in the
transmit FIFOs, so a late join's codeword of debt was never paid (DR-93);
and at depth 8 a drop whose level crossed the high mark while the reader
waited out a crossbar hold paused the reads four core cycles and ran a
transmitter dry (DR-94). A due drop now waits at the boundary for the
second skip's header while every fed lane has more than 8 words in use,
and a drop is judged in the first decision cycle at a boundary only. Each
fault has a testbench run that fails on the third candidate's RTL
(`runs/release16_drops.rst`). Only the top's netlist changed, and it was
laid out again. The lane is **SIGNOFF PASS**. The top is **SIGNOFF OPEN**:
every check passes except its placed cells and area, which miss their
goals, and its mutants, which miss their bar (`signoff/pending`). So
release 1.5 (commit 124b904) stays the released design. `doc/release.rst`
gives each release's commit and the command that rebuilds it. A larger
picture with the SRAMs, regional gates and spare groups marked is
`runs/retimer16_drops_route_large.png` (`make picture-large-retimer`).

## Release 1.6 candidate: targets and results

The table gives each target against the figure of the closing build and the
run that gave it. In a clone of commit 81254b0, `make final-lane
views-lane final-retimer FLOW_THREADS=8` built both levels, and `signoff
run signoff/lane.toml -j 10 --record` (run 59) and then `signoff run
signoff/retimer.toml -j 14 --record` (run 60) judged them, followed by the
project checks (`runs/README.rst`, release notes in `doc/release.rst`,
section 11, figures in `runs/signoff.csv`). A clean clone of the same
commit gave the same routed DEFs byte for byte. Figures through the SRAM
rest on its typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, run 60 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, run 60 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 23.48 ns after a transmit reset | bench workload and tx_reset, run 60 |
| Latency with slow synchronizers | at most 30 ns | 28.80 ns at the bench's seed, 26.32 ns with the lanes' synchronizers alone slow; 29.75 ns at worst in the reference model | bench slow_crossings, run 60; `make test-model` |
| Latency after a late join | at most 30 ns | 23.06 ns, settled 3,250 ns after the join repeat; at most 30 ns after each join at CREDITS 11, 13, 16 and 24 | bench join_late and join_credits, run 60 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns, with the read pauses at depth 8 and join_credits and hold_drops at depths 8 and 24; with slow crossings at 16 and 24 only | `make sim-depths` in the landing checks |
| Every bench run at 13 seeds | pass | 153 of 156 (reversal at seed 1, ppm at 1 and 7 fail) | `make sim-seeds`, `runs/seeds.rst`, section 10 |
| Top hold buffers and delay cells | at most 1,000 | 595 | `make check-cells-retimer`, run 60 build |
| Top placed cells, spares included | goal at most 14,200 | 15,211 (goal missed) | goal, run 60 |
| Top cell area | goal at most 1,990 um2 | 2,121.8 um2 (goal missed) | goal, run 60 |
| Whole-block power at the workload | goal at most 105 mW | 94.21 mW with the lanes counted | goal, run 60 |
| Lane placed cells, area | no higher than 1.2 (14,706, 2,498.4 um2) | 13,921, 2,453.8 um2 | goals, run 59 |
| Lane power at the workload | release 1.2's layout at the 1.6 workload, 6.1221 mW | 6.1177 mW | goal, run 59 |
| Top setup / hold, every mode and corner | at least 0; goals +38.4 ps setup at SS, +6.1 ps hold at FF | +81.1 ps (func, SS) / +8.8 ps (FF) | run 60 |
| Lane setup / hold, every mode and corner | at least 0 | +38.4 ps (func, SS) / +8.2 ps (FF) | run 59 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,322 synthesized, 13,921 placed | run 59 |
| Top cells (estimate 16,000) | 32,000 planned | 12,349 synthesized, 15,211 placed | run 60 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 59 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 60 |
| Spare cells | about 1% of the top's cells, every kind placed | 140 in a 5 x 4 grid of groups, every spare flop on a chain | `make check-spares-retimer`, run 60 build |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | run 59 |
| Top mutants | 26 of 30, 14 of 20 in control | 24 of 30 (miss by two), 19 of 20; three survivors equivalent by `make prove-idle-lanes` | run 60 (open) |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF | `make flat-timing`, run 60 build |
| core_clk insertion and skew, top (SS / FF) | 595 ps, 100 ps block, 80 ps a region | 303 to 370 ps, mean 351 ps / 170 to 211 ps, mean 203 ps; block skew 66.5 / 40.8 ps, regions at most 61.3 / 40.6 ps | `make clock-report`, run 60 build |
| rx_clk and tx_clk insertion and skew (SS / FF) | 350 ps, 80 ps | rx_clk 165 to 169 ps, skew 4.0 ps / 88 to 94 ps, 5.7 ps; tx_clk 109 to 153 ps, skew at most 2.9 ps / 55 to 84 ps, 2.3 ps | `make clock-report`, run 60 build |
| Regional gate enable slack (SS / FF) | at least 0 | setup at least 509.9 / 703.9 ps, hold at least 253.5 / 129.6 ps, for each of the ten gates in the integration notes, section 3 | `make clock-report`, run 60 build |
| Free branch against the halves | within the halves' registers | within them at SS and at FF | `make clock-report`, run 60 build |
| SRAM clock lead over its partition (SS / FF) | 30 to 60 ps / 22 to 40 ps | 29.4 to 42.1 ps / 15.4 to 28.6 ps; SRAM 3 short at SS, 3 and 7 at FF (check fails, open) | `make clock-report`, run 60 build |
| SLVT share | at most 25% | lane 2.34%, top 12.06% | `make slvt-share`, run 60 build |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.20%, top 1.18%, sum 1.38% (VDD) | `make ir-split`, run 60 build |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 59 and 60 |
| LVS | passes | passes at both levels | runs 59 and 60 |
| Scan shift, reset-x | pass | 80 chains, longest 599 flops; no unknown control output on RTL or netlist | `make scan-shift reset-x`, run 60 build |
| Hand-off views | read back | every view of both levels | `make views check-views`, run 60 build |
| Bench, every run passes | pass | all twelve runs on the RTL at both levels and on the netlists of both levels | runs 59 and 60 |
| Line and branch coverage | at least 90% | lane 98.87% / 96.77%, top 99.54% / 98.36% | runs 59 and 60 |

## Status

The figures of this README come from commit 81254b0 (runs 59 and 60).

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-94), the area and power plan
  (`doc/area_power.rst`) and the release notes (`doc/release.rst`).
* The two faults of the third release 1.6 candidate (DR-93, DR-94), each
  with a testbench run that fails on its RTL (`runs/release16_drops.rst`).
* Python reference model with 84 tests (one a listed expected failure,
  DR-74).
* The lane is SIGNOFF PASS (run 59), its goals included.
* Every check of the top but its goals and mutants passes (run 60), the
  gate-level runs included, and its levels check and power read the
  lane's run.
* The project's own checks: flat timing, scan shift, reset-x on RTL and
  netlist, SLVT share, IR split, the hold cell count and the spare check
  pass, and the clock report on the lane.
* The landing checks pass 17 of 17 (`runs/landing_checks.rst`).
* Hand-off views of both levels (`make views`, read back by
  `make check-views`).

Open (`signoff/pending` gives the figure and cause):

* The top's placed cells (15,211 against 14,200) and area (2,121.8 against
  1,990 um2).
* Top mutants, 24 of 30 against 26 (19 of 20 in control logic). Three
  survivors are equivalent by `make prove-idle-lanes`, which sign-off's
  proof leaves undecided, and three are read as unobservable
  (`runs/mutants.rst`, section 11).
* SRAM 3 leads its partition by less than the specification's range at
  SS (29.4 ps), and SRAMs 3 and 7 at FF (15.4 and 18.3 ps).
* Three runs of the seed regression fail on testbench expectations
  (`runs/seeds.rst`, section 10), and the new runs reach their faults only
  at some values, phases or seeds (`runs/release16_drops.rst`, section 4).
* `make model` fails: the Murphi pointer model's clean run stops on a
  transmit underflow, not yet settled as a model artifact or a credit
  margin, and three planted faults are not caught because it stops first
  (`runs/release16_drops.rst`, section 4).
* The landing checks take 1,441 s, over the aim of 20 minutes, with the
  top's mutants the long pole.
* DR-74 and DR-76 are open, DR-77 for its reset chains.
* `signoff run --release` was not run.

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
at commit 6f5a204 the landing checks passed 17 of 17 in a clean clone with
an empty HOME, in 1,441 s, over the aim of 20 minutes, with the top's
mutants the long pole. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make sim-depths-slow` | the workload at FIFO depths 8, 16 and 24 with slow crossings (`CROSSINGS=buses` or `controls` for one kind) |
| `make test-model-release15` | the reference model's release 1.6 start tests, each required to fail on release 1.5's rules |
| `make test-model-release16b` | the reference model's tests of the restarted boundary's second word, each required to fail on the rules of the second release 1.6 candidate (1.6b) |
| `make test-model-release16c` | the reference model's tests of the drop's wait for the second skip header, each required to fail on the rules of the third release 1.6 candidate (1.6c) |
| `make sim-seeds` | every run at the bench's own seed and at seeds 1 to 12 |
| `make test-fifo` | the FIFO unit test at depths 8, 12 and 24 |
| `make model` | both Murphi models (outside the landing checks) |
| `make synth-lane`, `make synth-retimer` | netlists under `build/synth/` |
| `make place-lane`, `make place-retimer` | placed levels under `build/flow/` |
| `make final-lane`, `make final-retimer` | routed levels, GDS and SPEF |
| `make views-lane` | the lane's LEF and one Liberty view a corner, for the top's flow |
| `make views`, `make check-views` | hand-off views of the lane and the top, and their read-back check |
| `make sim-depths` | the workload at FIFO depths 8, 16 and 24, with CREDITS 23 and 24 and four reversals at depth 24 and the read pauses at depth 8, also at seed 6, and the join_credits and hold_drops runs at depths 8 and 24 |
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
