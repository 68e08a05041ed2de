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
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, RTL at d5aebd8 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, RTL at d5aebd8 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (mean 22.33) | bench workload, RTL at d5aebd8 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 15,060 placed | lane sign-off run 7 |
| Top cells (estimate 16,000) | 32,000 planned | 11,053 synthesized | synthesis at d5aebd8 |
| Partition shape and start utilization | 1:1.5, 58% | 53.5 x 79.9 um, 57.9% | `runs/placement_first.rst` |
| Die | from the floorplan generator | 204.8 x 246.2 um | `runs/placement_first.rst` |
| Channels between partitions | at most 12 um | 8 um | floorplan generator, `doc/floorplan.rst` section 3 |
| Lane setup, every mode and corner | at least 0 | +59 ps (func, SS) | lane sign-off run 7 |
| Lane hold, every mode and corner | at least 0 | +5.5 ps (FF) | lane sign-off run 7 |
| Lane core_clk insertion and skew | 595 ps, 80 ps in a region | 199 ps, 5.4 ps (SS) | `make clock-report-lane` |
| Lane rx_clk and tx_clk insertion and skew | 350 ps, 80 ps | 218 / 162 ps, 4.7 / 3.2 ps (SS) | `make clock-report-lane` |
| Top setup and hold, every mode and corner | at least 0 | -0.709 ns setup, -17 ps hold, on the partition scan pins | top sign-off run 9 |
| Top core_clk insertion and skew, gate enable slack | 595 ps, 100 ps, 80 ps a region | not measured | |
| SLVT share | at most 25% | lane 0%, top 11.5% (routed) | `make slvt-share` on runs 7 and 9 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.15%, fed over its pins; top not measured with real sources | lane sign-off run 7 |


## Status

The figures above come from commit d5aebd8 of the RTL, which is the RTL
freeze, with the layouts rebuilt from it (runs 7 and 9 of `runs/README.rst`).
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test.

Closed:

* Specification, interface, floorplan, integration notes and design review
  (`doc/`, rows DR-1 to DR-32, with DR-25 open).
* Python reference model with 33 tests, and two Murphi models of the reversal
  protocol and the buffer pointers (`make model`, about 4 minutes, not in CI).
* Every unit of the plan in RTL, at full size with 24-entry FIFOs.
* The testbench's twelve runs pass on the RTL (11.4 s in all) and on the
  synthesized and final lane netlists from four starts each; coverage passes.
* The FIFO unit test passes at depths 8, 12 and 24.
* The lane routed to GDS on M1 to M5: its whole sign-off run passes 25
  checks (timing in both modes and every corner, clocks, crossings,
  equivalence, DRC, LVS, power at 6.1 mW and 0.15% static drop).

Open (each row of `signoff/pending` gives its figure and cause):

* The mutant bars: lane 24 of 30, top 19 of 30 and 13 of 20 in control logic.
  The survivors need better tests.
* Top timing: the partition scan pins are timed against every clock of their
  lane, which misses by up to 0.71 ns. The worst paths are all on these pins.
* Top crossings: synthesis adds a consensus term to the core reset
  synchronizer's bypass mux, so the raw core reset reaches core flops.
* Top electrical: ports without a buffer, and the test_mode net 18 ps over
  the slew limit.
* Top clocks: 13 clock pins of `u_tx_port_b` are over the 60 ps slew limit,
  because the grown port registers have no tree of their own.
* Top shift-mode constraints: the PHY receive budgets read 0.90 ns against
  the 1.04 ns that the limits ask, counted from the mean clock arrival.
* Top LVS: 25 n-wells on the spine centre reach no tap.
* No whole run was recorded in `runs/signoff.csv`.
* Throughput at FIFO depth 8 is not shown, because the credits clamp to the
  depth (DR-25).
* Not run yet: the top's per-region clock report and gate enable slack, flat
  timing across the hierarchy, the static drop with real supply sources, and
  the four-state reset check on the final netlists.

## Use

The landing checks are the test command:

    bash .ci/run          # installs what it needs, then runs `make ci`

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutants checks on both levels, the reference model's tests, the FIFO unit test at depths 8, 12 and
24, synthesis of both levels, the lane through placement, the equivalence
proof of the placed lane against its RTL, the early sign-off of both levels
and the floorplan check of the placed lane. The mutants take most of the
time: each level's draw ran about 25 minutes on six cores, so the landing
checks take about an hour, over their 20-minute aim. Other targets:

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
