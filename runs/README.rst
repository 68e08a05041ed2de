=====================
Laramie-RTM run table
=====================

Each row below is one run that decided something, with the stage that it
reached and its main figures. Setup and hold are the worst slack at the slow
and fast corners, with the specification's uncertainties and 5% on-chip
variation. Placement figures use ideal clocks and the placement estimate of
the wires, and top figures before routing rest on the lane's abstract, so
they are estimates. Each run has its record, named in the last column.

=== ====================== =========== ============= ========== ========== ========== ======== ======= =================== ===========================
No  Level and netlist      Stage       Setup WNS     Setup TNS  Hold WNS   Overflow   DRC      Cells   Die (um)            Record
=== ====================== =========== ============= ========== ========== ========== ======== ======= =================== ===========================
1   lane, depth 16         placement   +0.205 ns     0          -0.055 ns  0          \-       9,122   68.4 x 45.4         ``placement_first.rst``
2   top, 2 um SRAM gap     global      -0.248 ns     -0.791 ns  -0.054 ns  16 edges   \-       9,714   177.6 x 213.8       ``placement_first.rst``
3   top, 4 um SRAM gap     global      -0.248 ns     -0.791 ns  -0.054 ns  1 edge     \-       9,714   181.9 x 213.8       ``placement_first.rst``
4   lane, depth 24         placement   +0.180 ns     0          -0.055 ns  0          \-       13,290  79.9 x 53.5         ``placement_first.rst``
5   top, depth 24          placement   +0.093 ns     0          -0.054 ns  0          \-       9,934   204.8 x 246.2       ``placement_first.rst``
6   top, buffer pipelining synthesis   +0.038 ns     \-         \-         \-         \-       11,069  \-                  ``top_reader_timing.rst``
7   lane, depth 24         sign-off    +0.059 ns     0          +0.006 ns  0          0        12,365  80.0 x 53.2         ``route_first.rst``
8   top, 07:00 netlist     sign-off    -0.715 ns     -79 ns     -0.027 ns  0          0        \-      204.8 x 246.2       ``route_first.rst``
9   top, frozen RTL        sign-off    -0.709 ns     -70 ns     -0.017 ns  0          0        11,053  204.8 x 246.2       ``route_first.rst``
10  lane, 4ff44b0          sign-off    +0.218 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``route_second.rst``
11  top, 4ff44b0           sign-off    +0.046 ns     0          +0.008 ns  0          0        10,854  204.8 x 246.2       ``route_second.rst``
12  top, balanced tree     timing      +0.013 ns     0          +0.004 ns  0          0        10,854  204.8 x 246.2       ``top_balance.rst``
13  top, strips blocked    timing      +0.092 ns     0          +0.007 ns  0          \-       10,854  204.8 x 246.2       ``top_strips.rst``
14  lane, 06137f7          sign-off    +0.218 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``closure.rst``
15  top, 9c57bb0           sign-off    +0.101 ns     0          +0.008 ns  0          0        10,997  204.8 x 246.2       ``closure.rst``
16  top, 99df2c3           timing      +0.037 ns     0          +0.007 ns  0          \-       10,997  204.8 x 246.2       ``top_partition_balance.rst``
17  top, 3f6451e           timing      +0.076 ns     0          +0.006 ns  0          \-       10,982  204.8 x 246.2       ``top_partition_balance.rst``
18  top, 74ce976           timing      +0.109 ns     0          +0.007 ns  0          \-       10,982  204.8 x 246.2       ``top_partition_balance.rst``
19  lane, c0d01c1          sign-off    +0.218 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``closure_second.rst``
20  top, c0d01c1           sign-off    +0.109 ns     0          +0.007 ns  0          0        10,982  204.8 x 246.2       ``closure_second.rst``
21  top, c2bcce2           sign-off    +0.109 ns     0          +0.007 ns  0          0        10,982  204.8 x 246.2       ``closure_second.rst``
22  lane, c2bcce2          sign-off    +0.218 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``closure_second.rst``
23  ECO, first cones       logic       +0.029 ns     0          +0.006 ns  0          \-       10,967  204.8 x 246.2       ``eco1.rst``
24  ECO, routed cones      sign-off    +0.037 ns     0          +0.006 ns  0          0        10,967  204.8 x 246.2       ``eco1.rst``
25  lane, 6f18f5a          sign-off    +0.218 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``eco1.rst``
26  top, 6f18f5a           sign-off    +0.109 ns     0          +0.007 ns  0          0        10,982  204.8 x 246.2       ``eco1.rst``
27  ECO, 6f18f5a           sign-off    +0.038 ns     0          +0.006 ns  0          0        10,967  204.8 x 246.2       ``eco1.rst``
28  top, no spares         timing      +0.078 ns     0          +0.007 ns  0          \-       10,967  204.8 x 246.2       ``spares.rst``
29  top, spare grid        timing      +0.066 ns     0          +0.004 ns  0          0        10,967  204.8 x 246.2       ``spares.rst``
30  ECO, lane mode views   timing      +0.038 ns     0          +0.006 ns  0          \-       10,967  204.8 x 246.2       ``lane_mode_views.rst``
31  top, SRAM port gates   timing      +0.064 ns     0          +0.007 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
32  top, ties kept whole   timing      +0.078 ns     0          +0.008 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
33  top, SRAM floor        timing      +0.067 ns     0          +0.007 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
34  top, SRAMs first       timing      +0.058 ns     0          +0.008 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
35  top, lane mode views   timing      +0.110 ns     0          +0.007 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
36  top, routed misses     timing      +0.110 ns     0          +0.004 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
37  top, routed 12 ps      timing      +0.109 ns     0          +0.006 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
38  top, a830840           timing      +0.059 ns     0          +0.006 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
39  top, extracted repair  timing      +0.059 ns     0          +0.009 ns  0          \-       11,016  204.8 x 246.2       ``top_area_power.rst``
40  lane, 41fe041          sign-off    +0.228 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``top_area_power.rst``
41  top, 41fe041           sign-off    +0.059 ns     0          +0.009 ns  0          0        11,016  204.8 x 246.2       ``top_area_power.rst``
42  lane, 3cb3caa          sign-off    +0.228 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``mutants.rst``
43  top, 3cb3caa           sign-off    +0.059 ns     0          +0.009 ns  0          0        11,016  204.8 x 246.2       ``mutants.rst``
44  lane, 124b904          sign-off    +0.218 ns     0          +0.008 ns  0          0        12,365  80.0 x 53.2         ``release15.rst``
45  top, 124b904           sign-off    +0.077 ns     0          +0.007 ns  0          0        11,276  204.8 x 246.2       ``release15.rst``
46  top, SRAM lead range   timing      +0.100 ns     0          +0.009 ns  0          \-       11,276  204.8 x 246.2       ``sram_lead.rst``
47  top, trial tx_port     route       \-            \-         \-         1          \-       11,252  204.8 x 246.2       ``sram_lead.rst``
48  lane, 5f77cf5          global      +0.107 ns     0          +0.008 ns  0          \-       12,324  80.0 x 53.2         ``lane_release16.rst``
49  lane, 3e38849          timing      +0.127 ns     0          +0.007 ns  0          \-       12,324  80.0 x 53.2         ``lane_release16.rst``
50  top, d17a3a7           flat        +0.051 ns     0          +0.007 ns  0          \-       11,293  204.8 x 246.2       ``lane_release16.rst``
51  lane, 0a1ba51          sign-off    +0.127 ns     0          +0.007 ns  0          0        12,324  80.0 x 53.2         ``release16.rst``
52  lane, 96b4d69          sign-off    +0.127 ns     0          +0.007 ns  0          0        12,324  80.0 x 53.2         ``release16.rst``
53  top, 96b4d69           sign-off    +0.053 ns     0          +0.008 ns  0          0        11,306  204.8 x 246.2       ``release16.rst``
54  lane, 686eb74          sign-off    +0.031 ns     0          +0.007 ns  0          0        12,297  80.0 x 53.2         ``release16_mends.rst``
55  lane, fdab05a          sign-off    +0.031 ns     0          +0.007 ns  0          0        12,297  80.0 x 53.2         ``release16_mends.rst``
56  top, fdab05a           sign-off    +0.138 ns     0          +0.009 ns  0          0        12,075  204.8 x 246.2       ``release16_mends.rst``
57  lane, 0c05bcc          sign-off    +0.038 ns     0          +0.008 ns  0          0        12,322  80.0 x 53.2         ``release16_fixes.rst``
58  top, 0c05bcc           sign-off    +0.155 ns     0          +0.009 ns  0          0        12,218  204.8 x 246.2       ``release16_fixes.rst``
59  lane, 81254b0          sign-off    +0.038 ns     0          +0.008 ns  0          0        12,322  80.0 x 53.2         ``release16_drops.rst``
60  top, 81254b0           sign-off    +0.081 ns     0          +0.009 ns  0          0        12,349  204.8 x 246.2       ``release16_drops.rst``
=== ====================== =========== ============= ========== ========== ========== ======== ======= =================== ===========================

The DRC column counts markers of the rules that the kit's deck judges at
sign-off. Cells are synthesized cells. Run 6 is a synthesis run of the top
alone and has no layout. Runs 7 and 9 are the lane and top built from the
frozen RTL (commit d5aebd8): the lane's whole run failed only on mutants and
the missing record, and the top's setup and hold misses are all on the
partition scan pins (``signoff/pending``). Run 28 is the sign-off timing of
the released ECO layout with the lane views' mode conditions.

Runs 10 and 11 are the whole sign-off runs of commit 4ff44b0, made with
``--record``, and their figures stand in ``signoff.csv``. Run 10 is SIGNOFF
PASS.

Run 12 rebuilt the top from placement with the lane of run 10, and only the
timing checks of sign-off ran on it. Its clock report passes at both
corners, with a core_clk block skew of 66.8 ps at SS.

Run 13 rebuilt the top from its floorplan with hard blockages over the PHY
strips, and only the timing and placement checks of sign-off ran on it. Its placed top
passes the floorplan check, and its core_clk block skew is 82.8 ps at SS.

Runs 14 and 15 are the whole sign-off runs of the closing build, made with
``--record`` from a clean checkout. Run 14 is SIGNOFF PASS, and run 15 is
SIGNOFF OPEN with only the top's mutants open.

Runs 16 to 18 rebuilt the top with its trees balanced against the
partitions' registers, and only the timing checks of sign-off ran on them.
Run 17 adds the transmit phase fix, and run 18 clocks each SRAM one level
above its nearest leaf, which took the block skew at SS to 49.2 ps.

Runs 19 and 20 are the whole sign-off runs of the closing build of release
1.1, made with ``--record`` from a clean checkout. Runs 21 and 22 judged the
same layouts again after the testbench gained three checks. The lane is
SIGNOFF PASS in both of its runs, and the top is SIGNOFF OPEN with only its
mutants open.

Runs 23 and 24 are layouts of functional ECO 1 on the released top of run
20, judged by parts of sign-off. Run 23 failed equivalence in 22 registers,
because its cones took over a released gate whose routed function had been
inverted by layout repair. Run 24 passed equivalence, frozen, timing, DRC
and LVS, and left 29 nets of the new flops without parasitics, because of
their names.

Runs 25 to 27 are the whole sign-off runs of the closing build of release
1.2, made with ``--record`` from a clean checkout of commit 6f18f5a. Run 25
is SIGNOFF PASS, and runs 26 and 27 are SIGNOFF OPEN with only the mutants
of the top and of the ECO open.

Runs 28 and 29 rebuilt the top from the sources with functional ECO 1
folded in, without and with the spare cell grid, and only parts of
sign-off ran on them (placement, structure, equivalence, timing and, on
run 29, routing, crossings, DRC and LVS). All of those checks passed.

``top_breakdown.rst`` splits the released layouts of runs 25 and 27 into
placed cells, cell area, workload power and hold buffer chains, from those
runs' own sign-off folders. It made no new run.

Runs 31 to 39 lay the top out again for area and power on the RTL of
release 1.2 with the SRAM port clock gates, judged by the timing,
electrical and placement checks of sign-off, the clock report and the
placed-cell count (``top_area_power.rst``). No whole sign-off ran on them.

Runs 40 and 41 are the whole sign-off runs of release 1.3, made with
``--record`` from a clean checkout of commit 41fe041 in one
``make signoff``. Run 40 (the lane) is SIGNOFF PASS, and run 41 (the top)
is SIGNOFF OPEN with only its mutants open. Their figures stand in
``signoff.csv``.

Runs 42 and 43 are the whole sign-off runs of release 1.4, made with
``--record`` on commit 3cb3caa in one ``make signoff``, on a layout built
from a clean clone of commit e591b14 with the same layout inputs. The routed
DEFs of both levels equal those of runs 40 and 41 byte for byte, and every
layout figure of sign-off is the same. Both runs are SIGNOFF OPEN: the
skew run's check of the buffer settings fails on the design (DR-65), and
with it the gate-level skew runs, coverage and mutants, which need every
run to pass. The record of the bench changes and the mutant counts is
``mutants.rst``, section 8, and the release notes are in
``doc/release.rst``, section 9. A first sign-off of commit e591b14 on the
same build stopped at SIGNOFF FAIL in the lane, because the pending list
did not name coverage; it is not a row of the table.

Runs 44 and 45 are the whole sign-off runs of release 1.5, made with
``--record`` in a clean clone of commit 124b904 in one ``make signoff``.
The lane's routed DEF equals that of run 42 byte for byte. Run 44 (the
lane) is SIGNOFF OPEN on its power goal alone, and run 45 (the top) on its
mutants and on the lane. The record is ``release15.rst``. A first whole run
of commit b8cdc43 ended SIGNOFF FAIL at the lane on the same goal, which
its pending list did not name, and was stopped; it is not a row of the
table.

Run 46 laid the top out again from its floorplan on the RTL of release 1.5
with the SRAM clock choice judged at SS and FF, and only the timing,
placement, power and goals checks of sign-off ran on it. Run 47 is the same
flow on a trial netlist with tx_port's ``RESTART_PHASE`` at 12, which was
not committed; only the clock report ran on it. The record is
``sram_lead.rst``.

Runs 48 to 50 lay the lane out again with the two transmit ports of the
DR-71 fix. Run 48 keeps release 1.5's layout settings and is routed, and its
figures are the flow's own at global route. Run 49 keeps none of timed
placement's buffering and passed the design, timing, placement, routing and
electrical checks of sign-off. Run 50 is the top laid out on the lane of
run 49, judged by the project's flat timing alone. The record is
``lane_release16.rst``.

The lane's power readings of ``lane_power_workload.rst`` ran only the
power check of sign-off on the unchanged lane layout at the workloads of
releases 1.2, 1.4 and 1.5 and of commit 25bb787, and release 1.2's
layout at the release 1.6 workload with the new ports left out.

Run 51 is the first whole sign-off of the release 1.6 candidate (commit
0a1ba51). The lane ended SIGNOFF FAIL in gatesim and mutants, because the
slow_crossings run's check of the crossing model expected bus
synchronizers in benches whose lane is a netlist, and the run was stopped
in the top's part. Runs 52 and 53 are the whole sign-off of commit 96b4d69
with that check mended: the lane is SIGNOFF PASS and the top SIGNOFF FAIL
on its goals and on gatesim, with its mutants open. The record is
``release16.rst``. They made no layout and
are not rows of the table.

Run 54 is the lane of the first whole run of the second release 1.6
candidate (commit 686eb74). It failed only on coverage, whose build had not
compiled the testbench after sign-off's 60 minutes, and the top's run was
stopped. The commits up to fdab05a add records, documents and the kept
files of functional ECO 1, and fdab05a gives each run of the testbench a
process of its own. Runs 55 and 56 are its lane and top, from a
clean clone, with the same routed DEFs as run 54 byte for byte: the lane is
SIGNOFF PASS, and the top SIGNOFF FAIL on the levels check, which found no
lane run because the top was started beside the lane's run, and open on
its goals, its gate-level slow_crossings run and its mutants.

Runs 57 and 58 are the lane and top of the third release 1.6 candidate
(commit 0c05bcc), the top judged after the lane's run. A clean clone of
that commit gave the same routed DEFs byte for byte. The lane is SIGNOFF
PASS, and the top SIGNOFF OPEN with only its goals (placed cells and area)
and its mutants open. Earlier whole runs on the interim RTL of these
mends judged designs that changed afterwards. One lane run ended SIGNOFF
PASS, the others were stopped, and none is a row of the table.

Runs 59 and 60 are the lane and top of the fourth release 1.6 candidate
(commit 81254b0), the top judged after the lane's run. Only the top's
netlist changed, and the lane's routed DEF is that of run 57 byte for
byte. A clean clone of the commit gave the same routed DEFs of both levels
byte for byte. The lane is SIGNOFF PASS, and the top SIGNOFF OPEN with only
its goals (placed cells and area) and its mutants open. Earlier whole
runs of both levels on the interim bench of this work judged the same
layouts and are not rows of the table. The top's among them failed its
levels check, because the lane's run was older than the RTL.
