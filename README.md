# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Routed top level](runs/retimer_route.png)

The design is **not signed off**. The sections below say what is closed and
what is open.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. Figures through the SRAM rest on
its typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, sign-off runs 10 and 11 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, runs 10 and 11 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns | bench workload, runs 10 and 11 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 14,706 placed | lane sign-off run 10 |
| Top cells (estimate 16,000) | 32,000 planned | 10,854 synthesized, 21,637 placed | top sign-off run 11 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start, 63.4% routed | run 10 |
| Die | from the floorplan generator | 204.8 x 246.2 um | run 11 |
| Lane setup, every mode and corner | at least 0 | +218 ps (func, SS) | run 10 |
| Lane hold, every mode and corner | at least 0 | +8.0 ps (FF) | run 10 |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | run 10 |
| Top setup, every mode and corner | at least 0 | +45.7 ps (func, SS) | run 11 |
| Top hold, every mode and corner | at least 0 | +8.1 ps (FF) | run 11 |
| Top mutants | 26 of 30, 14 of 20 in control | 20 of 30, 19 of 20 | `build/signoff/mut_top_3` on the tests of run 11 |
| Flat timing across the hierarchy | at least 0 | passes, both modes, SS and FF | `make flat-timing` on run 11's layout |
| Top core_clk insertion, skew | 595 ps, 100 ps block, 80 ps a region | 407 ps, 114 ps block (miss), 56.7 ps worst region (SS) | `make clock-report-retimer` on run 11's layout |
| Regional gate enable slack | at least 0 | passes at SS and FF | `make clock-report-retimer` |
| Lane core_clk, rx_clk, tx_clk | 595 / 350 / 350 ps, 80 ps skew | pass | `make clock-report-lane` |
| SLVT share | at most 25% | lane 0.01%, top 0.05% | `make slvt-share` on runs 10 and 11 |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.25%, top 1.85%, sum 2.10% (VSS) | `make ir-split` on runs 10 and 11 |
| Power | none | lane 6.1 mW, top 78.0 mW | runs 10 and 11 |

## Status

The figures above come from commit 4ff44b0, built from the RTL freeze
(d5aebd8) with one later RTL change that the crossings report called for:
the reset synchronizer's bypass is built from kit cells (83a0fdb). Runs 10
and 11 of `runs/README.rst` are the whole sign-off runs of that build, both
recorded in `runs/signoff.csv`. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test.

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-34).
* Python reference model with 33 tests, and two Murphi models of the reversal
  protocol and the buffer pointers (`make model`, about 4 minutes, not in CI).
* Every unit of the plan in RTL, at full size with 24-entry FIFOs.
* The testbench's twelve runs pass on the RTL and on the synthesized and
  final netlists from four starts each; coverage passes at both levels.
* The lane: **SIGNOFF PASS** in its whole run (run 10), routed to GDS on M1
  to M5, with its views written one corner a session.
* The top, run 11 and its repeat: 27 checks pass, and mutants is the one
  open check (the repeat read a pending row for levels that is now removed).
  Timing in both modes and every corner, clocks, crossings, electrical
  (every port buffered), LVS, DRC, equivalence, gate simulation and the
  static drop from a bump array all pass.
* Flat timing, the regional gate enables, the SLVT share, the drop split and
  the four-state reset check pass on these layouts.

Open (each row of `signoff/pending` gives its figure and cause):

* Top mutants: 20 of 30 over all modules against 26. Most survivors sit in
  lanes or reader slices that no configuration uses in that role.
* The top's core_clk block skew is 114 ps against 100 at SS, because the
  ungated registers on the trunk's free tap are clocked about 100 ps before
  the regional trees.
* DR-33: four slipped words on one lane without a rejoin between them leave
  the lane one codeword ahead after it rejoins. A bench probe showed it, and
  no committed run covers it yet.
* Throughput at FIFO depth 8 is not shown, because the credits clamp to the
  depth (DR-25).
* The top is not signed off, since its whole run is not PASS.

## Use

The landing checks are the test command:

    bash .ci/run          # installs what it needs, then runs `make ci`

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutants checks on both levels, the reference model's tests, the FIFO unit test at depths 8, 12 and
24, synthesis of both levels, the lane through placement, the equivalence
proof of the placed lane against its RTL, the early sign-off of both levels
and the floorplan check of the placed lane. The mutants take most of the
time. The last landing's checks took 828 s. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
| `make test-fifo` | the FIFO unit test at depths 8, 12 and 24 |
| `make model` | both Murphi models (outside the landing checks) |
| `make synth-lane`, `make synth-retimer` | netlists under `build/synth/` |
| `make place-lane`, `make place-retimer` | placed levels under `build/flow/` |
| `make final-lane`, `make final-retimer` | routed levels, GDS and SPEF |
| `make views-lane` | the lane's LEF and one Liberty view a corner |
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
