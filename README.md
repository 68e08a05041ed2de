# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Routed top level, run 15](runs/retimer_route.png)

Release 1.0. The lane is **signed off** (SIGNOFF PASS). The top is **not
signed off**: its whole run is SIGNOFF OPEN, with only the mutants check
open, and the project's clock report misses the core_clk block skew by
0.3 ps. The sections below say what is closed and what is open.

## Targets and results

The table gives each target of the specification against the figure of the
closing build and the run that gave it. Runs 14 and 15 are the whole
sign-off runs of that build (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout, commit 06137f7 for the lane and 9c57bb0 for the top, which
differ only in `signoff/pending`), recorded in `runs/signoff.csv` and
`runs/closure.rst`. Figures through the SRAM rest on its typical-only
timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, runs 14 and 15 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, runs 14 and 15 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s and 22.58 ns at each | `make sim-depths` at 06137f7 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 25.08 ns after a transmit reset | bench workload and tx_reset, runs 14 and 15 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 14,706 placed | run 14 |
| Top cells (estimate 16,000) | 32,000 planned | 10,997 synthesized, 17,402 placed | run 15, `make placed-cells-retimer` |
| Whole block, placed | none | 135,050 (8 lanes and the top) | runs 14 and 15 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 14 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | run 15 |
| Lane setup, every mode and corner | at least 0 | +218 ps (func, SS) | run 14 |
| Lane hold, every mode and corner | at least 0 | +8.0 ps (FF) | run 14 |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | run 14 |
| Top setup, every mode and corner | at least 0 | +101.3 ps (func, SS) | run 15 |
| Top hold, every mode and corner | at least 0 | +8.1 ps (FF) | run 15 |
| Top mutants | 26 of 30, 14 of 20 in control | 21 of 30, 19 of 20 in control (miss) | run 15 |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF | `make flat-timing` on run 15's layout |
| Top core_clk insertion and skew (SS) | 595 ps, 100 ps block, 80 ps a region | 398 ps, 100.3 ps block (miss), 64.8 ps worst region | `make clock-report` on run 15's layout |
| Top core_clk (FF) | same | 230 ps, 58.4 ps block, 40.0 ps worst region | `make clock-report` |
| Regional gate enable slack | at least 0 | least setup 456 ps, hold 212 ps (SS); 680 and 109 ps (FF) | `make clock-report` |
| Lane core_clk, rx_clk, tx_clk (SS) | 595 / 350 / 350 ps, 80 ps skew | 230 / 235 / 153 ps, 9.8 / 4.7 / 1.4 ps | `make clock-report` |
| SLVT share | at most 25% | lane 0.01%, top 0.21% | `make slvt-share` on runs 14 and 15 |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.25%, top 1.66%, sum 1.91% (VSS) | `make ir-split` on runs 14 and 15 |
| DRC | no class beyond a stock block's | 0 violations at both levels | runs 14 and 15 |
| Power | none | lane 6.1 mW, top 126.3 mW for the whole block (lanes and SRAM estimate included) | runs 14 and 15 |

The specification's cell estimates (24,000 a lane, 16,000 for the top)
assumed wider buffering than the design needs at a FIFO depth of 24. The
planned size is therefore corrected to the measured counts at depth 24:
12,365 synthesized cells a lane and 10,997 for the top, and
135,050 placed cells for the whole block. Of the top's placed cells,
3,148 are hold buffers, mostly on the SRAM write data (the SRAM
model asks 50 ps of hold) and on the PHY receive bits in shift mode.

## Status

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-39), and the release note (`doc/release.rst`).
* Python reference model with 35 tests, and two Murphi models (`make model`,
  about 5 minutes, not in CI), each with planted faults that are caught.
* The testbench's twelve runs pass on the RTL, and on the synthesized and
  final netlists from four starts each; coverage passes at both levels.
  New runs cover four slips with no rejoin (slip_repeat, DR-33), each port's
  transmit reset alone (tx_reset, DR-35), and bus accesses in the first and
  second hclk cycle after the bus reset (ahb, DR-36).
* The credit reset value follows the FIFO depth, and the workload keeps its
  rate and latency at depths 8, 16 and 24 (DR-25, `make sim-depths`).
* The lane: **SIGNOFF PASS** in run 14.
* The top: every check of run 15 but mutants passes, timing in both modes
  and every corner, crossings, electrical, LVS, DRC, equivalence, gate
  simulation and the static drop from the bump array included.
* Hand-off views of both levels (`make views`, read back by
  `make check-views`).

Open (each row of `signoff/pending` gives its figure and cause):

* Top mutants: 21 of 30, 19 of 20 in control against 26 of 30. Five survivors sit in logic that
  neither configuration uses in that role, one is a receive reset release
  that the crossing handshake hides, and three are masked. An equivalence
  proof of one of them did not settle, so none stands as a tool fault.
* Top core_clk block skew: 100.3 ps against 100 at SS. The branch balance
  lines the free tap up with the top's buffer halves, and this placement
  left both about 70 ps before the partitions' registers.
* Weaknesses found and not yet run down: with other seeds than the default,
  some runs fail on the committed RTL (reversal and skew at seed 2,
  reset_alone at seeds 2 to 4, reset_min at seed 5, and the workload at seed
  3 with 48.96 ns of latency against 30). Sign-off uses the default seeds.
* The top is not signed off, since its whole run is not PASS.

The figures above come from the closing build of commits 06137f7 (lane) and
9c57bb0 (top). From the RTL freeze (d5aebd8) on, each RTL change has its
reason in a report or the design review: the reset bypass (crossings report), the
transmit reset alone (DR-35), the repeated slips (DR-33) and the credit
reset value (DR-25).

## Use

The landing checks are the test command:

    bash .ci/run          # installs what it needs, then runs `make ci`

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutants checks on both levels, the reference model's tests, the FIFO unit test at depths 8, 12 and
24, synthesis of both levels, the lane through placement, the equivalence
proof of the placed lane against its RTL, the early sign-off of both levels
the floorplan check of the placed lane and the workload at FIFO depths 8,
16 and 24. The mutants take most of the time. The landing checks of commit
06137f7 took 1,372 s in a clean clone with an empty HOME, over the
20-minute aim. Other targets:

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
| `make signoff` | whole sign-off of the lane, then the top |
| `make clock-report`, `make flat-timing`, `make slvt-share`, `make ir-split`, `make scan-shift`, `make reset-x` | the project's own checks beyond sign-off |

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
