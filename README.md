# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Routed top level, run 20](runs/retimer_route.png)

Release 1.1. The lane is **signed off** (SIGNOFF PASS). The top is **not
signed off**: its whole run is SIGNOFF OPEN, with only the mutants check
open (23 of 30 against 26). Every other check of both levels and every
project check passes. The sections below say what is closed and what is
open.

## Targets and results

The table gives each target of the specification against the figure of the
closing build and the run that gave it. The build was made from a clean
checkout of commit c0d01c1 with `make signoff SIGNOFF_FLAGS=--record`
(runs 19 and 20). The testbench then gained three checks, and both levels
were judged again on the same layouts at commit c2bcce2 (runs 21 and 22),
which changes only `tb/`, documents and `signoff/pending`. Runs are listed
in `runs/README.rst` and recorded in `runs/signoff.csv` and
`runs/closure_second.rst`. Figures through the SRAM rest on its
typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, runs 21 and 22 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, runs 21 and 22 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns | `make sim-depths` in the landing checks of c0d01c1 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 25.08 ns after a transmit reset | bench workload and tx_reset, runs 21 and 22 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 14,706 placed | run 19 |
| Top cells (estimate 16,000) | 32,000 planned | 10,982 synthesized, 17,423 placed | run 20, `make placed-cells-retimer` |
| Whole block, placed | none | 135,071 (8 lanes and the top) | runs 19 and 20 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 19 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 20 |
| Lane setup, every mode and corner | at least 0 | +218.3 ps (func, SS) | run 19 |
| Lane hold, every mode and corner | at least 0 | +8.0 ps (FF) | run 19 |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | run 22 |
| Top setup, every mode and corner | at least 0 | +109.4 ps (func, SS) | run 20 |
| Top hold, every mode and corner | at least 0 | +7.0 ps (FF) | run 20 |
| Top mutants | 26 of 30, 14 of 20 in control | 23 of 30 (miss), 20 of 20 in control | run 21 |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF (core_clk +100.5 ps setup at SS) | `make flat-timing` on run 20's layout |
| Top core_clk insertion and skew (SS) | 595 ps, 100 ps block, 80 ps a region | 409 ps, 49.2 ps block, 49.2 ps worst region | `make clock-report` on run 20's layout |
| Top core_clk (FF) | same | 238 ps, 31.2 ps block, 31.2 ps worst region | `make clock-report` |
| Regional gate enable slack | at least 0 | least setup 457.8 ps, hold 260.8 ps (SS); 671.9 and 142.4 ps (FF) | `make clock-report` |
| Lane core_clk, rx_clk, tx_clk (SS) | 595 / 350 / 350 ps, 80 ps skew | 230 / 178 / 122 ps, 9.8 / 4.6 / 1.4 ps | `make clock-report` |
| SLVT share | at most 25% | lane 0.01%, top 1.41% | `make slvt-share` on runs 19 and 20 |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.24%, top 1.67%, sum 1.91% (VSS) | `make ir-split` on runs 19 and 20 |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 19 and 20 |
| Power | none | lane 6.1 mW, top 126.5 mW for the whole block (lanes and SRAM estimate included) | runs 19 and 20 |

The specification's cell estimates (24,000 a lane, 16,000 for the top)
assumed wider buffering than the design needs at a FIFO depth of 24. The
planned size is therefore corrected to the measured counts at depth 24:
12,365 synthesized cells a lane and 10,982 for the top, and 135,071 placed
cells for the whole block. Of the top's placed cells, 3,325 are hold
buffers, 1,983 of them on SRAM pins (the SRAM model asks 50 ps of hold) and
most of the rest on the PHY receive bits in shift mode.

## Status

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-43), and the release note (`doc/release.rst`).
* Python reference model with 35 tests, and two Murphi models (`make model`,
  about 5 minutes, not in CI), each with planted faults that are caught.
* The testbench's twelve runs pass on the RTL, and on the synthesized and
  final netlists from four starts each; coverage passes at both levels.
  Runs cover four slips with no rejoin (slip_repeat, DR-33), each port's
  transmit reset alone at every word of the codeword phase (tx_reset, DR-35
  and DR-40), and bus accesses in the first and second hclk cycle after the
  bus reset (ahb, DR-36).
* The credit reset value follows the FIFO depth, and the workload keeps its
  rate and latency at depths 8, 16 and 24 (DR-25, `make sim-depths`).
* The top's core_clk trees are balanced against the partitions' registers,
  and each SRAM is clocked one level above its nearest leaf (DR-37, block
  skew 49.2 ps at SS, `runs/top_partition_balance.rst`).
* The lane: **SIGNOFF PASS** in runs 19 and 22.
* The top: every check of runs 20 and 21 but mutants passes, timing in both
  modes and every corner, crossings, electrical, LVS, DRC, equivalence, gate
  simulation and the static drop from the bump array included.
* The project's own checks on the closing build: clock report at SS and FF,
  flat timing, scan shift (80 chains, longest 599 flops), reset-x on RTL
  and netlist, SLVT share and IR split all pass.
* Hand-off views of both levels (`make views`, read back by
  `make check-views` on the closing build).

Open (`signoff/pending` gives the figure and cause):

* Top mutants: 23 of 30 against 26 (20 of 20 in control). Two survivors sit
  in lane 7, which receives in neither configuration. One changes a skip drop
  only after a lone skip codeword, which section 4.3 rules out, one holds
  lane 3's gate enable open, and three change nothing that the specification
  defines at the ports. Tests in two rounds and equivalence proofs, which
  ended with no answer, are recorded in `runs/mutants.rst`. The miss stands
  after those three attempts.
* Weaknesses found and not fixed: a lane that joins a running set one word
  late leaves the set's level one codeword deep, near 48 ns of latency,
  until the set restarts (DR-41). With manual offsets, a rejoining lane
  that the reader trails by more than a codeword can forward a codeword from
  before its loss, and `OFFSET_i[10:8]` is not masked to zero outside a
  running set (DR-42, DR-43). Neither is tested.
* The top is not signed off, since its whole run is not PASS.

The figures above come from the closing build of commit c0d01c1 and the
later judgement at c2bcce2. From the RTL freeze (d5aebd8) on, each RTL
change has its reason in a report or the design review: the reset bypass
(crossings report), the transmit reset alone (DR-35), the repeated slips
(DR-33), the credit reset value (DR-25) and the transmit phase at a
transmit reset (DR-40).

## Use

The landing checks are the test command:

    bash .ci/run          # installs what it needs, then runs `make ci`

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutants checks on both levels, the bench of functional ECO 1 on its patched
copy, the reference model's tests, the FIFO unit test at depths 8, 12 and
24, synthesis of both levels, the lane through placement, the equivalence
proof of the placed lane against its RTL, the early sign-off of both levels,
the floorplan check of the placed lane and the workload at FIFO depths 8,
16 and 24. The steps run in three queues side by side, pinned to 8, 5 and
2 of the CI machine's 15 cores, with the top's sign-off run in the widest.
Each step leaves its log, status and times in `build/ci/`, and the logs are
printed in order at the end with the count of passed and failed steps. The
queues and their times are in `runs/landing_checks.rst`. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make test-fifo` | the FIFO unit test at depths 8, 12 and 24 |
| `make model` | both Murphi models (outside the landing checks) |
| `make synth-lane`, `make synth-retimer` | netlists under `build/synth/` |
| `make place-lane`, `make place-retimer` | placed levels under `build/flow/` |
| `make final-lane`, `make final-retimer` | routed levels, GDS and SPEF |
| `make views-lane` | the lane's LEF and one Liberty view a corner, for the top's flow |
| `make views`, `make check-views` | hand-off views of both levels, and their read-back check |
| `make sim-depths` | the workload at FIFO depths 8, 16 and 24 |
| `make placed-cells-retimer` | the top's placed cells by kind |
| `make eq-mutants` | equivalence proofs of the top against its surviving mutants |
| `make signoff` | whole sign-off of the lane, the top and functional ECO 1, then `make checks` |
| `make clock-report`, `make flat-timing`, `make slvt-share`, `make ir-split`, `make scan-shift`, `make reset-x` | the project's own checks beyond sign-off |
| `make checks`, `make checks-retimer_eco1` | every own check on the lane, the top and ECO 1, or on ECO 1 alone |

`build/` is a link to a folder outside the checkout, made by hand. Every
result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`. The
project needs it, OpenROAD-flow-scripts and the open tools of the machine,
and four tools for synthesis, place and route, simulation and equivalence,
which `tools/README.rst` names with their versions. Everything that names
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
