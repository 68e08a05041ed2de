# Laramie-RTM

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. Two ports of four
lanes each forward 64-bit words from one port's PHY receivers to the other
port's PHY transmitters through a 1.0625 GHz core. Each lane is a hardened
partition (`lane`, placed eight times, port B mirrored). The top (`retimer`)
holds one 128 x 64 elastic buffer SRAM per lane, lane-set deskew, the
port-to-port crossbar, the transition sequencer that reverses lanes 2 and 6
in traffic, and an AHB-Lite register slave.

![Top level of run 38 at commit a830840, laid out again for area and power](runs/retimer13_route.png)

Release 1.2 (commit 6f18f5a) is the released design: release 1.1 with
functional ECO 1 on the routed top. Its lane is **signed off** (SIGNOFF
PASS); its top is **not signed off**, with only the mutants check open.
`doc/release.rst` gives each release's commit and the command that rebuilds
it. At HEAD, `rtl/` and `tb/` hold the release 1.2 function and bench, the
ECO level is retired from the tree (its stages keep working at commit
6f18f5a), and the top is being laid out again for area and power as release
1.3. Release 1.3 is **not made**: no whole sign-off has run on it.

## Release 1.3 work at HEAD

The top gates each SRAM port clock with its enable, clocks the SRAMs ahead
of the partitions that write them, uses the kit's delay cells for hold,
shares the SRAM mask ties, reads lane timing views with mode conditions and
carries 140 spare cells (`doc/area_power.rst`, design review rows DR-52 to
DR-60). The figures below come from runs 37 and 38 (`runs/top_area_power.rst`),
judged only by sign-off's timing, electrical and placement checks, the clock
report and the placed-cell count. Run 38 is the layout of commit a830840.

| Target | Release 1.2 | Run 37 | Run 38 | Limit |
|---|---|---|---|---|
| Top hold cells | 3,327 | 972 | 836 | at most 1,000 |
| Top placed cells, spares included | 17,518 | 14,076 (miss) | 13,949 | at most 14,000 |
| Top cell area | 2,177.2 um2 | not run | 1,945.8 um2 | at most 1,950 um2 |
| Whole-block power at the workload | 126.6 mW | 93.8 mW on run 36 (estimate) | not run | at most 120 mW |
| Setup, func, SS | +38.4 ps | +108.8 ps | +59.3 ps | at least +38.4 ps |
| Hold, func, FF | +6.1 ps | +6.2 ps | +5.9 ps (miss) | at least +6.1 ps |
| core_clk block skew, SS | 57.5 ps | not run | 83.9 ps | at most 100 ps |

Closed at HEAD: the fold of ECO 1 into `rtl/` and `tb/` (the lock check
passes); the breakdown of the release 1.2 layouts (`runs/top_breakdown.rst`,
`make breakdown`); the targets written as sign-off goals and as the
project's own count (`make check-cells-retimer`); the lane views with mode
conditions, proved by constant propagation and seen honoured by sign-off
(`runs/lane_mode_views.rst`); the spare cell grid and its check
(`runs/spares.rst`, `make check-spares-retimer`); the SRAM port clock gates,
which pass the locked bench with the release 1.2 figures.

Open at HEAD: no layout meets every target at once (run 37 misses the cell
count, run 38 the hold goal by 0.2 ps, at a lane input that the flow reads
about 6 ps better than sign-off); the whole `make signoff` of release 1.3,
its power figure, DRC, LVS, IR drop, mutants and the project's own checks
other than the clock report; DR-57 (spare flops are on no scan chain) and
DR-58 (the project's own shift-mode timing passes no clock through a clock
gate). The release 1.2 items below stay open.

## Release 1.2 targets and results

The table gives each target of the specification against the figure of the
closing build and the run that gave it. The build was made from a clean
checkout of commit 6f18f5a with `make signoff SIGNOFF_FLAGS=--record`, which
builds and judges the lane, the top and the ECO, then runs every project
check (runs 25 to 27 in `runs/README.rst`, the ECO's record in
`runs/eco1.rst`, figures in `runs/signoff.csv`). Later commits change the
landing script and documents only. Figures through the SRAM rest on its
typical-only timing model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, wide direction | at least 120 Gb/s | 120.00 Gb/s | bench workload, runs 26 and 27 |
| Throughput, one lane | at least 40 Gb/s | 40.00 Gb/s | bench workload, runs 26 and 27 |
| Latency, PHY receive to PHY transmit | at most 30 ns | 22.58 ns (workload), 25.08 ns after a transmit reset | bench workload and tx_reset, runs 26 and 27 |
| Throughput at FIFO depths 8, 16 and 24 | unchanged | 40.00 / 120.00 Gb/s at each, latency at most 22.58 ns | `make sim-depths` in the landing checks |
| Latency after a late join, release 1.2 | at most 30 ns | 23.06 ns, settled 3,250 ns after the join repeat (48.7 ns in release 1.1) | bench join_late of the ECO, run 27 |
| Lane cells (estimate 24,000) | 48,000 planned, 72,000 at most | 12,365 synthesized, 14,706 placed | run 25 |
| Top cells (estimate 16,000) | 32,000 planned | 10,982 synthesized, 17,423 placed; ECO 10,967 and 17,518 | runs 26 and 27 |
| Whole block, placed | none | 135,071 (8 lanes and the top), 135,166 with the ECO | runs 25 to 27 |
| Partition shape and start utilization | 1:1.5, 58% | 53.2 x 80.0 um, 58% start | run 25 |
| Die | at most 50,423 um2 | 204.768 x 246.240 um, 50,422 um2 | runs 26 and 27 |
| Lane setup / hold, every mode and corner | at least 0 | +218.3 ps (func, SS) / +8.0 ps (FF) | run 25 |
| Top setup / hold, every mode and corner | at least 0 | +109.4 ps (func, SS) / +7.0 ps (FF) | run 26 |
| ECO setup / hold, every mode and corner | at least 0 | +38.4 ps (func, SS) / +6.1 ps (FF) | run 27 |
| ECO change (goals written before the layout) | 913 / 787 / 152 / 2,887 at most | 627 cells added, 532 removed, 3 moved, 2,452 nets rerouted | run 27 |
| ECO frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | passes | run 27 |
| Lane mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | run 25 |
| Top mutants | 26 of 30, 14 of 20 in control | 24 of 30 (miss), 20 of 20 | run 26 |
| ECO mutants | 26 of 30, 14 of 20 in control | 23 of 30 (miss), 19 of 20 | run 27 |
| Flat timing across the hierarchy | at least 0 | passes for top and ECO, both modes, SS and FF (core_clk +100.5 and +26.2 ps setup at SS) | `make flat-timing`, run 26 and 27 layouts |
| core_clk insertion and skew, top (SS / FF) | 595 ps, 100 ps block, 80 ps a region | 409 ps, 49.2 ps / 238 ps, 31.2 ps | `make clock-report`, run 26 |
| core_clk insertion and skew, ECO (SS / FF) | same | 424 ps, 57.5 ps / 248 ps, 36.9 ps | `make clock-report`, run 27 |
| Regional gate enable slack, ECO | at least 0 | least setup 450.6 ps, hold 261.2 ps (SS); 665.7 and 143.1 ps (FF) | `make clock-report`, run 27 |
| Lane core_clk, rx_clk, tx_clk (SS) | 595 / 350 / 350 ps, 80 ps skew | 230 / 178 / 122 ps, 9.8 / 4.6 / 1.4 ps | `make clock-report` |
| SLVT share | at most 25% | lane 0.01%, top 1.41%, ECO 1.48% | `make slvt-share` |
| Static IR drop, from the bump array | 1.0% lane, 2.0% top, 3% in all | lane 0.25%, top and ECO 1.67%, sum 1.91% (VSS) | `make ir-split` |
| DRC | no class beyond a stock block's | 0 violations at the three levels | runs 25 to 27 |
| Power | none | lane 6.1 mW; whole block 126.5 mW, ECO 126.6 mW (lanes and SRAM estimate included) | runs 25 to 27 |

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
  (`doc/`, rows DR-1 to DR-51), the plan of functional ECO 1
  (`doc/eco1.rst`) and the release note (`doc/release.rst`).
* Python reference model with 51 tests, each new one shown failing on the
  rules of release 1.1 (`make test-model-release11`), and two Murphi models
  (`make model`, about 7.5 minutes, not in CI), each with planted faults that
  are caught, the ECO's manual rejoin and debt drop among them.
* The testbench's twelve runs pass on the RTL of both releases, and on the
  synthesized and final netlists. The ppm run sends lone skip codewords and
  cuts skip groups by a lost header (specification, section 4.3).
* Functional ECO 1 (at commit 6f18f5a: `eco/eco1/`, `make final-eco1`): the patch on a copy of
  the sources, synthesis, the changed registers' cones proved on the
  released and routed netlists, import into the routed database with dead
  gates swept, placement of new cells only, incremental routing, routed
  repair and fill. Each fix has a check that fails on release 1.1
  (`runs/eco1.rst`).
* The lane: **SIGNOFF PASS** in run 25.
* The top and the ECO: every check of runs 26 and 27 but mutants passes,
  the ECO's frozen layout, goals, equivalence with the patched RTL, timing,
  DRC and LVS included.
* The project's own checks on the three levels: clock report at SS and FF,
  flat timing, scan shift (80 chains, longest 599 flops), reset-x on RTL and
  netlist, SLVT share and IR split all pass.
* Hand-off views of the three levels (`make views`, read back by
  `make check-views`).

Open (`signoff/pending` gives the figure and cause):

* Top mutants, 24 of 30 against 26, and ECO mutants, 23 of 30. Two
  survivors sit in lane 7, which receives in neither configuration; the
  others change nothing that the specification defines at the ports, or only
  power (`runs/mutants.rst`). The miss stands after three attempts.
* Weaknesses found and not fixed: with `CTRL.ENABLE` at 0 and a lane out of
  its set, no drop is made (DR-48); the offset read-back holds three of the
  offset's four bits, so a set cannot always be restarted on the offsets read
  back (DR-51); a lane held out of its set for eight codewords past its
  matched slot joins late (DR-50). Release 1.1 keeps DR-41 to DR-45.
* No level but the lane is signed off, since their whole runs are not PASS.

From the RTL freeze (d5aebd8) on, each RTL change has its reason in a
report or the design review: the reset bypass (crossings report), the
transmit reset alone (DR-35), the repeated slips (DR-33), the credit reset
value (DR-25) and the transmit phase at a transmit reset (DR-40). Release
1.2 changes the RTL only through `eco/eco1/rtl.patch`.

## Use

The landing checks are the test command:

    bash .ci/run          # installs what it needs, then runs `make ci`

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutants checks on both levels, the reference model's tests, the FIFO unit test at depths 8, 12 and
24, synthesis of both levels, the lane through placement, the equivalence
proof of the placed lane against its RTL, the early sign-off of both levels,
the floorplan check of the placed lane and the workload at FIFO depths 8,
16 and 24. The steps run in three queues side by side, pinned to 8, 5 and
2 of the CI machine's 15 cores, with the top's sign-off run in the widest.
Each step leaves its log, status and times in `build/ci/`, and the logs are
printed in order at the end with the count of passed and failed steps. The
queues and their times are in `runs/landing_checks.rst`; at commit 7aa0aaa the
landing checks passed in a clean clone with an empty HOME in 984 s. Other targets:

| Target | Result |
|---|---|
| `make sim` | the testbench's twelve runs on the RTL |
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
