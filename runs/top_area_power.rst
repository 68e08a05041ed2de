===============================================
Top re-implementation for area and power
===============================================

1. Runs
=======

The top was laid out again from its floorplan on the RTL of release 1.2
with the SRAM port clock gates, in the steps of the Laramie-RTM area and
power document, section 3. The lane's layout is that of release 1.2. Each
run below was judged by ``make placed-cells-retimer``, the clock report and
``signoff run signoff/retimer.toml --only slack,electrical,placement`` (its
own ``--out``), at 8 layout threads and 4 sign-off threads, in the working
build of the commits named below. Only those checks ran on runs 31 to 38.
The placed cells leave taps and fill aside.

=== ===================================== ======== ======= ======== ======== ========== ==================
Run Change                                Placed   Hold    Setup    Hold     Cell area  Clock report (SS)
                                                   cells   SS (ps)  FF (ps)  (um2)
=== ===================================== ======== ======= ======== ======== ========== ==================
31  SRAM port gates, delay cells for      15,593   989     +63.9    +7.1     \-         not run
    hold, shared mask ties
32  timed placement keeps no buffers,     14,079   1,109   +78.3    +7.8     1,951.9    not run
    shared ties kept whole
33  SRAM floor below each region's        14,291   1,322   +67.3    +6.8     1,968.9    FAIL: up region
    estimated latest register                                                           89.9, block 107.1
34  SRAMs hung before the balance,        14,377   1,285   +58.2    +7.7     1,972.1    pass, block 44.6
    spare grid
35  lane views by mode, lead over the     14,082   978     +109.8   +6.9     1,940.7    pass, block 85.8
    own partition, ICGx4 port gates
36  routed repair mends misses only       13,870   766     +109.9   +3.9     1,928.3    pass, block 84.8
37  routed hold margin 12 ps              14,076   972     +108.8   +6.2     \-         not run
38  SRAM lead bound 55 ps (a830840)       13,949   836     +59.3    +5.9     1,945.8    pass, block 83.9
39  routed repair on extracted wires      13,898   786     +59.2    +9.1     1,942.9    pass, block 84.9
    (4d2140e)
=== ===================================== ======== ======= ======== ======== ========== ==================

Run 39 repeated only the routed repair and the final stage of run 38, on
the same routed database. The routed repair's session extracted the wires
but, in the router's timer, an extraction reaches timing only once it is
written and read back as SPEF; until then the repair timed wires estimated
from the placement. Its log said so, and its "after" figure (+12.0 ps at
FF) was an estimate. With the extraction written and read back, the same
session read the lane input ``u_lane5/tx_data[58]`` at +7.4 ps before any
repair, where sign-off gave +5.9 ps on run 38, and the repair put 173 hold
cells on 169 ends where it had put 223 on estimates. The 1.5 ps left
between that session and sign-off comes from timing both corners in one
session, where sign-off times one; the routed margin of 12 ps covers it.

2. Causes and fixes
===================

Run 31 gated the SRAM port clocks and freed the HB delay cells for hold.
Hold repair at the clock tree put 914 cells where release 1.2 had put about
2,300 buffers, most of them delay cells. Placement still showed 1,441
``rebuffer`` cells, kept by timed placement's own repair (73 um2), and 550
ties, because the repair after placement had split the shared mask ties
again (``Tie cells held too many pins or too much wire: added 480``).
Run 32 therefore keeps the shared tie nets whole and lets timed placement
weight nets without keeping its buffers (``GPL_KEEP_OVERFLOW = 0``). The
repair buffers fell from 1,724 to 483 and the ties to 69, and setup rose.

Run 33 added a floor under each SRAM's clock at 40 ps before its region's
estimated latest register, to hold the region skew. The SRAMs were hung
after the branch balance, and their buffers loaded the upper nets of the
region trees, so the up region's registers came out about 50 ps later than
the balance had aimed once extracted:

.. code-block:: text

   up           680      8     370.8     460.7     453.2     89.9       80      595  FAIL
     earliest u_sram5.u_macro/wclk, latest u_xbar.g_slice[0].out_data[5]$_DFF_P_/CLK
   block      16773     16     353.6     460.7     401.5    107.1      100      595  FAIL

Run 34 hangs the SRAMs before the balance, keeps their buffers on their
nets during it, and bounds the lead by the latest partition register. The
clock report passed with 44.6 ps of block skew. The review of the plan
(DR-52) then showed that the SRAMs were clocked up to 17.7 ps after their
own partition's registers, with the ICGx2 port gate taking about 93 ps into
the SRAM pin, and that 520 hold cells sat on the lanes' PHY receive pins
(DR-53).

Run 35 takes the lane views with mode conditions, aims each SRAM at its own
partition's earliest register, and sizes the port gates to ICGx4. The hold
cells fell to 978 and setup rose to +109.8 ps. Run 36 gave the routed
repair the flow's setting that mends only the ends that miss the margin
(27 cells on its 25 ends instead of 239), which took the top to 13,870
cells, but sign-off read a crossbar output into a lane at +3.9 ps where the
flow's session had read +8 ps:

.. code-block:: text

   slack min hold 0 0.003920 u_lane6/tx_data[52] u_xbar.g_slice[6].out_data[52]$_DFF_P_/QN

Run 37 gave the routed repair a margin of 12 ps, which met the hold goal at
+6.2 ps with 233 routed hold cells and took the top over its cell target
(14,076).

Run 38 lets an SRAM lead the latest partition register by up to 55 ps,
which the region skew allows (71.9 and 69.2 ps at SS). Hold cells fell to
836 and placed cells to 13,949, but sign-off's hold at FF read +5.9 ps, on
the same kind of end, and setup fell to +59.3 ps. Its layout is shown
below, and it is the layout of commit a830840.

.. image:: retimer13_route.png

The clock report of run 38 gives each SRAM's lead over the earliest register
of its own partition. The SRAMs hung on the region root lead by about
60 ps at SS, while those hung one level lower came out 12 to 23 ps after
their partition once extracted, although the estimate at the clock tree had
put them 30 ps ahead:

.. code-block:: text

   u_sram0   u_lane0      334.2     394.2      60.1
   u_sram2   u_lane2      402.2     388.6     -13.6
   u_sram3   u_lane3      405.7     384.4     -21.3
   u_sram7   u_lane7      405.8     382.8     -23.0

``make sram-paths`` on run 36 gave the least read path setup slack as
+153.7 ps at SS and the least write data hold as +9.7 ps at FF.

3. Figures against the targets
==============================

The table gives each target of release 1.3 against runs 37 and 38 and the
release 1.2 figure. Power was measured on run 36 alone, by sign-off's power
check (``--only power``), which leaves the partitions out of its figure
(44.8 mW). With the lane's own 6.12 mW for each partition, as the whole run
adds it, the block comes to 93.8 mW (``make breakdown-power``). The SRAM
part rests on the SRAM's typical-only view and is an estimate.

==================================== ============ ============ ============ ============
Target                               Release 1.2  Run 37       Run 38       Limit
==================================== ============ ============ ============ ============
Top hold cells                       3,327        972          836          1,000
Top placed cells, spares included    17,518       14,076       13,949       14,000
Top cell area (um2)                  2,177.2      \-           1,945.8      1,950
Whole-block power (mW)               126.6        \-           \-           120
Setup, func, SS (ps)                 +38.4        +108.8       +59.3        +38.4
Hold, func, FF (ps)                  +6.1         +6.2         +5.9         +6.1
core_clk block skew, SS (ps)         57.5         \-           83.9         100
==================================== ============ ============ ============ ============

Neither run meets every target: run 37 is 76 cells over, and run 38 is
0.2 ps short of the hold goal. In both the worst hold end is a crossbar
output into a lane's ``tx_data``, which the flow's routed session read
about 6 ps better than sign-off. Run 39 found the cause (section 1): the
routed repair had timed placement estimates, not the extracted wires. With
the extraction read into its timer, run 39 meets every target that these
checks judge, and the whole run of section 4 confirms it.

4. Whole sign-off of release 1.3 (runs 40 and 41)
==================================================

One run of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` in a
clean clone of commit 41fe041, with ``build/`` empty and 4 layout threads,
built the lane and the top from the RTL, judged both levels whole and ran
every project check. It ended with exit 0 after 3,647 s. The top's routed
DEF came out byte-identical to run 39's. Run 40 is the lane and run 41 the
top. ``make views check-views``, ``make breakdown`` and the layout picture
ran on the same build afterwards; the view read-back at first failed on the
spare cells' open outputs and passed after the fix of commit 5ff849c, which
changes only that check.

4.1 Verdicts
------------

================ =============== ===================================================
Level            Verdict         Open
================ =============== ===================================================
``lane``         SIGNOFF PASS    nothing; 27 checks passed, 7 not applicable
``retimer``      SIGNOFF OPEN    mutants, 23 of 30 against 26 (19 of 20 in control);
                                 28 checks passed, the goals among them
================ =============== ===================================================

Excerpt of the run's output:

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        9 of 9 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1792 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (8 others proved equivalent)
   SIGNOFF OPEN retimer (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   CLOCK REPORT retimer SS: PASS
   CLOCK REPORT retimer FF: PASS
   FLAT TIMING FF shift: PASS
   IR SPLIT: PASS
   SCAN SHIFT PASS: 80 chains, longest 599 flops, 64 bits each
   PLACED CELLS: PASS
   SPARE CELLS PASS  140 cells placed, every input tied, every output open

4.2 Targets
-----------

================================== ============ ============ ============ ==========================
Target                             Release 1.2  Release 1.3  Limit        Judged by
================================== ============ ============ ============ ==========================
Top hold buffers and delay cells   3,325        786          1,000        ``make check-cells-retimer``
Top placed cells, spares included  17,518       13,898       14,000       goal ``placed_cells``
Top cell area (um2)                2,177.2      1,942.9      1,950        goal ``cell_area_um2``
Whole-block power (mW)             126.6        93.7         120          goal ``power_mw``
Top setup, func, SS (ps)           +38.4        +59.2        +38.4        goal
Top hold, func, FF (ps)            +6.1         +9.1         +6.1         goal
Lane placed cells                  14,706       14,706       14,706       goal
Lane cell area (um2)               2,498.4      2,498.4      2,498.4      goal
Lane power (mW)                    6.121        6.121        6.121        goal
================================== ============ ============ ============ ==========================

Every goal passes. Setup at SS stays short of release 1.1's +109.4 ps, which
was an aim and not a limit. The worst path runs from a start-fill register
of the register slave to the up reader's return lane register.

4.3 Worst slack by mode and corner
----------------------------------

Worst slack in ps, as sign-off reads it. No end has negative slack, so TNS
is 0 in every mode and corner.

========= ============= ============= ============= ============= ============= =============
Level     func SS       func TT       func FF       shift SS      shift TT      shift FF
========= ============= ============= ============= ============= ============= =============
Top setup +59.2         +262.4        +344.5        +5517.1       +5627.2       +5681.9
Top hold  +18.8         +18.3         +9.1          +18.8         +18.3         +9.1
Lane      +228.2        +295.5        +327.6        +5564.1       +5698.2       +5771.6
setup
Lane hold +26.9         +16.1         +8.0          +26.9         +16.1         +8.0
========= ============= ============= ============= ============= ============= =============

The top's worst hold at FF is a scan flop's SI in lane 7's buffer writer.
The crossbar outputs into the lanes' ``tx_data``, where run 38 missed the
goal, have at least +11.1 ps at FF.

4.4 Breakdown before and after
------------------------------

Placed cells and area of the top by kind, from ``make breakdown`` on the
release 1.2 layout (``runs/top_breakdown.rst``) and on run 41:

================ ======= ========== ======= ==========
Kind             Release 1.2        Release 1.3
---------------- ------------------ ------------------
\                Cells   Area (um2) Cells   Area (um2)
================ ======= ========== ======= ==========
Logic            8,700   871.5      8,745   876.5
Scan flops       2,178   793.9      2,192   799.0
Plain flops      42      13.0       28      8.9
Port buffers     1,302   98.0       1,303   115.2
Clock tree       184     32.3       152     29.5
Hold buffers     3,327   263.0      786     53.1
Repair buffers   1,236   81.6       483     42.2
Ties             549     24.0       69      3.0
Spare cells      0       0.0        140     15.5
Taps             4,493   131.0      4,493   131.0
Placed cells     17,518  2,177.2    13,898  1,942.9
================ ======= ========== ======= ==========

The logic includes the 26 clock gates (10 regional, 16 SRAM port gates). Of
the placed cells 26.2% are LVT, 64.3% RVT and 9.6% SLVT (21.3%, 77.2% and
1.5% in release 1.2): the port buffering now inserts BUFx3 in SLVT, 1,279
of them, where repair had left most port buffers as RVT BUFx2 in release
1.2. Their leakage is 0.021 mW at TT.

Power at the workload by group (TT, mode func):

====================================== ======== ========
Group                                  1.2 (mW) 1.3 (mW)
====================================== ======== ========
Clock tree and regional gates          1.923    1.775
Registers                              3.097    3.086
Combinational logic                    0.660    0.606
Hold buffers                           0.523    0.113
Port buffers                           0.240    0.281
Repair buffers                         0.148    0.120
Leakage, LVT, RVT and SLVT cells       0.010    0.028
SRAM pins, internal and switching      46.002   13.722
SRAM leakage (Liberty view)            1.031    1.031
Lanes, 6.121 mW each                   48.968   48.968
SRAM estimate, 3.0 mW each             24.000   24.000
Sum, equal to ``power_mw``             126.603  93.732
====================================== ======== ========

The SRAM port gates take 32.3 mW off the SRAM views' clock pin energy. The
SRAM rows and the 24 mW rest on the SRAM's typical-only view and are
estimates.

Hold buffer chains of the top by the class of their end, with the scenes
that ask for each (a chain is asked for where its end's hold slack would be
negative without it; "none" counts chains that no scene asks for, which the
repair margins of 8 and 12 ps placed):

=========================  =============== =============== ==========================
Class of end               1.2 chains /    1.3 chains /    1.3: asked for by
                           buffers         buffers
=========================  =============== =============== ==========================
SRAM ``wdata_in``          507 / 1,968     312 / 334       func and shift, 226 at FF
Lane ``phy_rx_data``       506 / 994       0 / 0           \-
Lane ``phy_rx_valid``      8 / 16          0 / 0           \-
Top scan flop ``SI``       145 / 199       301 / 319       both modes, 77 at FF
Lane ``scan_in``           34 / 121        34 / 65         shift, 29 at FF
Lane ``tx_data``           0 / 0           41 / 41         func, 3 at FF
SRAM address and enable    17 / 28         6 / 7           func and shift, 3 at FF
Other ends                 1 / 1           20 / 21         func, 2 at each corner
All                        1,218 / 3,327   713 / 786
=========================  =============== =============== ==========================

One chain of release 1.3 has ends of two classes and counts in both rows.

The SRAM write data chains fell from 1,968 to 334 buffers: the SRAMs are
clocked ahead of their partitions, and one delay cell stands where a chain
of buffers stood. The PHY receive chains are gone, since the lane views say
that those pins have no timing role in shift mode. The top's SI chains rose
from 145 to 301; section 5 reads their cause.

4.5 Clock report
----------------

``make clock-report`` on run 41, core_clk from the block pin in ps:

======== ================ =========== =================== ==================================
Corner   Insertion        Block skew  Worst region        Least enable slack, setup / hold
======== ================ =========== =================== ==================================
SS       324.5 to 409.4   84.9        72.0 (down)         regional 439.5 / 215.0,
                                                          SRAM port 80.1 / 201.3
FF       182.3 to 237.8   55.5        42.8 (down)         regional 664.3 / 112.8,
                                                          SRAM port 482.1 / 107.2
======== ================ =========== =================== ==================================

The limits are 595 ps of insertion, 100 ps of block skew and 80 ps a region;
every row passes at both corners. The SRAM clock leads over each SRAM's own
partition at SS are +60.5 and +59.1 ps for SRAMs 0 and 4, +13.9 and
+12.7 ps for SRAMs 1 and 5, and -12.1 to -22.9 ps for SRAMs 2, 3, 6 and 7,
below the planned 45 ps; on run 38 the tree stage's estimate of those SRAMs'
clock was early by up to 55 ps. The write data hold of every SRAM is met
with its chains (least +15.8 ps at FF).

4.6 Other checks
----------------

* DRC 0 violations and LVS pass at both levels; routing 0 violations.
* Static IR drop of the top 1.18% (VDD) and 0.97% (VSS) against 2%, from
  the bump array; with the lane's 0.23% and 0.24%, ``make ir-split`` sums
  1.41% and 1.21% against 3% and passes.
* Flat timing passes in both modes at SS and FF: core_clk +55.3 ps setup at
  SS and +8.7 ps hold at FF in func mode, in the router's timer with the
  kit's library (commit 41fe041). It passed again with the same figures at
  commit d7eacdf on this build, with sign-off's sequential library, and in
  OpenSTA at commit 4c90a30 on run 39's identical layout.
* ``make mode-holds`` and ``make mode-graph`` ran at commit d7eacdf on this
  build and pass: the top's timers find no shift-mode check at the PHY
  receive and ``tx_data`` pins of the lane views, and every lane input's
  reach agrees with the mode proof.
* Scan shift of 80 chains (longest 599 flops) and of the lane's 8, reset-x
  on RTL and netlist, SLVT share (lane 0.01%, top 9.55% against 25%), the
  hold cell count (786 of 1,000) and the spare check (140 placed, inputs
  tied, outputs open) pass.
* ``make views check-views`` built and read back every hand-off view of both
  levels (after commit 5ff849c's fix of the read-back).
* Latency at the workload 22.58 ns, 25.08 / 23.04 ns after a transmit reset,
  23.06 ns after a late join; 120 Gb/s wide and 40 Gb/s a lane.

4.7 Not run, failed, and open
-----------------------------

* The top's mutants, 23 of 30 against 26 (``runs/mutants.rst``, section 7).
  The top is therefore SIGNOFF OPEN, and the block is not signed off.
  ``signoff run --release`` was not run.
* The spare flops are on no scan chain (DR-57).
* The SRAM clock leads of four SRAMs are below zero (section 4.5).
* The SLVT share of the top rose from 1.5% to 9.6% through the port
  buffers' cell choice; it is within its limit and was not changed.
* ``make model`` (the Murphi models) was not run in this release. It ran
  after the release on the same model files (doc/release.rst, section 9).

5. Hold chains at the top's scan inputs
=======================================

The chains that end at the ``SI`` pins of the top's scan flops rose from 145
(199 buffers) in release 1.2 to 301 (319 buffers) in release 1.3. Both
released layouts (runs 27 and 41) were timed in OpenSTA in shift mode at
FF, with the sign-off run's SPEF and sequential library copy of each
release and ``constraints/retimer.sdc``, which did not change between the
releases. For
every top scan flop the worst hold path into ``SI`` was reported with its
clock paths, pessimism removal and hold cells. 299 of the 1.3 ends and all
145 of the 1.2 ends carry hold cells on that path. The slack without a chain
is the slack less the chain's delay, as in ``make breakdown``.

5.1 Cause
---------

Most of the rise is margin. The routed repair now keeps 12 ps of hold
margin where release 1.2 kept 8 ps, and it chained 124 ``SI`` ends (22 in
release 1.2). Every one of them meets hold at FF without its chain (least
+1.1 ps), 81 of them join two flops of one core_clk branch and 32 are on the
hclk chain. These short ``QN`` to ``SI`` hops also lost most of the other buffers
(rebuffers of timed placement among them) that lengthened 184 flop to flop
``SI`` paths in release 1.2 and lengthen 29 now.

The ends that fail hold without a chain rose from 54 to 76, because the free
branch of core_clk, which clocks the top's 715 ungated scan flops, is
clocked ahead of the two buffer halves (``u_cg_down``, ``u_cg_up``). Since
commit a2f46c9 (run 35), ``flow/scripts/sram_clocks.tcl`` keeps each SRAM's
aim in the global variable ``target``, which the branch balance of
``flow/scripts/retimer_cts_done.tcl`` reads after it. The balance therefore
aimed the three branches at SRAM 0's aim of 323.1 ps at SS instead of the
latest partition register at 378.1 ps. The clock tree stage logs show it:

.. code-block:: text

   release 1.2
   partitions' core_clk registers 360.1 to 378.8 ps
   branch free  4 delay stages, latest register 371.5 ps against 378.8 ps
   branch down  3 delay stages, latest register 380.9 ps against 378.8 ps
   branch up    3 delay stages, latest register 377.0 ps against 378.8 ps

   release 1.3
   partitions' core_clk registers 360.0 to 378.1 ps
   u_sram0.u_macro clocked by u_sram0_u_macro_clock on _03317_ at 327.2 ps, target 323.1 ps, floor 323.1 ps
   branch free  2 delay stages, latest register 323.5 ps against 323.1 ps
   branch down  0 delay stages, latest register 388.2 ps against 323.1 ps
   branch up    0 delay stages, latest register 390.2 ps against 323.1 ps

The halves would have taken no stage with the intended target either, since
with the SRAM clock buffers hung on their upper nets their latest registers
were already at 388.2 and 390.2 ps. The SRAM port gates clock no flop
themselves. The median clock
arrival of the free flops at FF is now 15.4 ps before the down half's and
14.4 ps before the up half's, where in release 1.2 it was 8.7 ps before the
down half's and level with the up half's. At SS the clock report puts the
free branch at 330.5 ps on average against about 385 ps for the halves, and
the free branch's earliest register sets the block skew of 84.9 ps. The
block skew had risen from 44.6 to 85.8 ps between runs 34 and 35
(section 1). A free flop that feeds an ``SI`` in a half now needs hold delay
(55 such ends fail without their chain, 26 in release 1.2), while the hops
from a half into the free branch need none.

5.2 Before and after
--------------------

The table below gives the chains and their causes in both layouts, at FF in
shift mode. Stages are read from the hold cell names, which the repairs
number in order. A cell absent from the clock tree stage's DEF is counted
to the routed repair when it is among the last cells that the routed repair
reports inserting (103 in 1.2, 173 in 1.3), so the split between the global
route and routed repairs is an estimate.

========================================== ============== ==============
Figure                                     Release 1.2    Release 1.3
========================================== ============== ==============
Top scan flops (``SI`` ends)               2,178          2,192
Chains ending at ``SI`` (buffers)          145 (199)      301 (319)
Chains asked for by no scene               85             219
Ends chained by the clock tree stage       114            153
Ends chained by the global route stage     9              22
Ends chained by the routed repair          22             124
Routed repair margin                       8 ps           12 ps
Ends under 0 / 8 / 12 ps without a chain   54 / 118 / 246 76 / 172 / 307
Flop to flop paths with another buffer     184            29
Median data delay, flop to flop, no chain  35.9 ps        33.9 ps
Delay stages, free / down / up branch      4 / 3 / 3      2 / 0 / 0
Median clock at FF, free / down / up       225.4 / 234.1  189.4 / 204.8
                                           / 225.1 ps     / 203.8 ps
========================================== ============== ==============

Each ``SI`` path is sorted below by the branches of its launching and
capturing flops. Each cell gives the paths, the chained ends and the ends
that fail hold at FF without their chain.

================================= ================= =================
Launch to capture                 Release 1.2       Release 1.3
================================= ================= =================
Same core_clk branch              1,857 / 35 / 1    1,810 / 136 / 5
Free branch into a half           61 / 43 / 26      89 / 76 / 55
Half into the free branch         62 / 28 / 8       90 / 0 / 0
One half into the other           54 / 29 / 9       59 / 41 / 9
hclk chain                        116 / 0 / 0       116 / 32 / 0
tx_clk chains                     12 / 0 / 0        12 / 0 / 0
``scan_in`` port into first flop  16 / 10 / 10      16 / 14 / 7
================================= ================= =================

The histogram below counts the flop to flop ``SI`` paths by the capture
flop's clock arrival at FF less the launch flop's, both late arrivals. The
hold check itself takes the launch clock early and the capture clock late,
5% each way, and removes 12 ps of pessimism on the common trunk.

============== ============ ============ ============ ============
Skew (ps)      1.2 paths    1.2 chained  1.3 paths    1.3 chained
============== ============ ============ ============ ============
below -10      24           1            97           0
-10 to -5      39           11           39           0
-5 to 0        853          31           795          77
0 to 5         1,173        44           1,109        113
5 to 10        44           30           38           15
10 to 15       25           15           49           36
15 to 20       4            3            25           23
20 and above   0            0            24           21
============== ============ ============ ============ ============

A path from the free branch into the down half with a chain of two cells,
at FF in release 1.3 (ps):

.. code-block:: text

   u_core_regs.offset_prog[18] (free) to u_xbar.g_slice[7].out_data[56] SI (down)
   launch clock 170.3 (early), capture clock 226.2 (late), pessimism -12.0
   library hold 6.8, slack +29.6, chain 56.3, slack without the chain -26.7

The scan stitch and its plan are unchanged (16 chains, 155 to 159 flops on
each core_clk chain, 117 on hclk, 7 on each tx_clk). The stitch orders the
flops by their positions after the first global placement, and the top was
placed again, so only 113 launch and capture pairs are common to both
releases. The median hop is 1.6 um in both. Hops over 20 um rose from 119
to 165, and hops from the free branch into a half from 61 to 89. The
chained hops from the free branch are short (median 2.6 um), where free and
gated flops sit side by side in the spine bands. The chained ends are spread
over all 13 core_clk chains (15 to 32 each) and the hclk chain (32).

5.3 Not run or not checked
--------------------------

* The OpenSTA sessions and the scripts that sorted their reports ran
  outside the repository and are not committed, so ``make`` does not
  rebuild the figures of this section.
* Nothing was changed or rebuilt. The balance with the intended target was
  not tried, so the number of chains that it would save is not known.
* Only shift mode at FF was timed here. The breakdown counts the same
  chains in functional mode.
* The stage of each chain rests on hold cell numbering, and the slack
  without a chain is an estimate that keeps the root net's load.
* The effect of the early free branch on functional hold and on setup paths
  between the free branch and the halves was not read.
* That the lost rebuffers add same-branch and hclk chains is read from the
  counts above and was not tested.

6. Release 1.5 layout flow
==========================

The top was laid out again on the release 1.4 netlist with the flow
changes below. Its floorplan DEF came out byte-identical to release 1.4's,
and before the spare flops were changed so did its placed DEF. The lane is
that of release 1.4, and its routed DEF is unchanged. Each idea was judged
first by ``make clock-report-cts-retimer`` on the tree stage's database and
then routed. The final layout was judged by ``make clock-report-retimer``,
``make check-cells-retimer``, ``make check-spares-retimer``, ``make
check-floorplan-retimer``, ``make scan-shift-retimer`` and ``signoff run
signoff/retimer.toml --only slack,clocks,electrical,placement,power,goals``
(its own ``--out``), at 4 layout threads and 4 sign-off threads.

6.1 Causes and fixes
--------------------

The branch balance aimed at the last SRAM's target (DR-64), and the SRAM
clock script now keeps its aim in a variable of its own. The free branch
then took 5 delay stages at the tree and sat within the halves at SS, but
13.7 to 17.2 ps after them at FF, and the SRAMs of lanes 2, 3, 6 and 7
still came out behind their partitions.

Those SRAMs were late because of the order in which the SRAMs were hung.
Each SRAM's level was read with only the SRAMs before it in place, and
SRAMs 0 and 4, hung last, sat on their half's root beside the SRAM, so the
ICGx2 gate drove a 72 um wire to them. On the release 1.4 tree, taking
SRAM 0's buffer off that root alone gave:

.. code-block:: text

   with u_sram0's buffer   u_cg_down GCLK 210.4 ps (slew 92.2)  u_sram1 rclk 390.4 ps
   without it              u_cg_down GCLK 182.1 ps (slew 21.2)  u_sram1 rclk 338.4 ps

Every register of the half and every SRAM hung below its root thus came
out about 52 ps later than its choice had read. The SRAMs are now hung
after the balance, each through a buffer beside the driver of the net it
hangs on, alone or behind a copy of it, and every SRAM is judged again with
the others in place until a pass changes nothing. The level is the latest
that clocks the SRAM at least 45 ps ahead of its partition's earliest
register, and not more than 60 ps before its region's latest register, read
with the other SRAMs hung.

Three more causes showed on the way. The lane's insertion record is taken
with an ideal driver, while the 44 to 60 ps slew at a partition pin made
the partition's registers up to 19 ps later; the flow and the clock report
before routing now grow the record by the view's clock tree path arc at the
pin's slew, and the ten regional gates are ICGx4. The repair after the tree
found no failing end once the free branch was late enough, and so left the
up reader's used count at +25 ps, where release 1.4 had been sized to
+128 ps; the flow now repairs setup to a 45 ps margin. The free branch's
tree has more wire and fewer cells than the halves', so it scales apart
from them between the corners by about 10 ps. The halves therefore aim
their latest register at the partitions' earliest, and the free branch,
balanced after the SRAMs are hung, aims its mean register at the halves' at
FF, where its scan hops into them need hold. Stages are chosen among six
buffer sizes, since a BUFx16f stage moves a branch by about 20 ps at SS.

6.2 Spare flops
---------------

The 20 spare flops are now ``SDFHx1`` on the ungated ``core_clk`` branch,
with D tied low, each stitched ahead of its nearest ungated ``core_clk``
scan flop (DR-57). The stitch report lists them:

.. code-block:: text

   spare  68    core_clk            -  spare_0_1_flop ahead of lane_state\[4\]$_DFF_P_, 1.1 um
   spare  64    core_clk            -  spare_4_0_flop ahead of u_reg_cdc.core_hold$_SDFF_PP1_, 66.0 um

Chains 64 to 76 hold their release 1.4 lengths plus their spares (20 in
all, 158 to 162 flops), and the scan shift passes on all 80 chains:

.. code-block:: text

   SCAN SHIFT PASS: 80 chains, longest 599 flops, 64 bits each
   SPARE CELLS PASS  140 cells placed, 20 spare scan flops on core_clk chains with D tied, every other input tied and output open

6.3 Before and after
--------------------

The table compares the release 1.4 layout (run 43, its clock report run
again with this release's script) with the release 1.5 layout. Slack and
power come from sign-off, the slack of the flow from its routed repair.

=========================================== ===================== =====================
Figure                                      Release 1.4           Release 1.5
=========================================== ===================== =====================
core_clk insertion, SS / FF (ps)            324.5 to 409.4 /      326.8 to 396.5 /
                                            182.3 to 237.8        186.4 to 233.3
Block skew, SS / FF (ps)                    84.9 / 55.5           69.7 / 46.9
Region skew down, up, SS (ps)               72.0, 69.3            63.9, 56.1
Region skew down, up, FF (ps)               42.8, 41.2            39.9, 37.5
Free branch mean, SS (ps)                   330.5, halves'        379.4, halves'
                                            registers 375.6 to    registers 375.8 to
                                            395.6                 390.7
Free branch mean, FF (ps)                   192.9, halves'        222.6, halves'
                                            registers 204.3 to    registers 212.4 to
                                            221.0 (FAIL)          226.3 (pass)
Free mean against down and up, FF (ps)      -18.6, -16.9          +2.1, +4.8
SRAM 0 to 7 lead, SS (ps)                   60.5, 13.9, -13.4,    41.4, 59.0, 31.7,
                                            -20.8, 59.1, 12.7,    40.2, 52.5, 49.7,
                                            -12.1, -22.9          35.7, 39.3
SRAM 0 to 7 lead, FF (ps)                   44.2, 25.0, 7.4,      26.6, 38.1, 22.7,
                                            -4.3, 43.5, 23.0,     24.8, 34.8, 34.8,
                                            8.0, -4.4             23.7, 25.1
Least regional gate enable slack, setup /   439.5 / 215.0         403.2 / 257.8
hold, SS (ps)
Least SRAM port gate enable slack, setup /  80.1 / 201.3          126.4 / 255.9
hold, SS (ps)
Hold buffers and delay cells                786                   540
Placed cells, spares included               13,898                13,657
Cell area (um2)                             1,942.9               1,927.5
Power at the workload (mW)                  93.7                  93.9
SLVT share                                  9.55%                 12.04%
Setup, func, SS: sign-off / flow (ps)       +59.2 / +55.3         +115.4 / +97.0
Hold, func, FF: sign-off / flow (ps)        +9.1 / +12.1          +7.6 / +11.5
SI hold chains (buffers)                    301 (319)             332 (355)
=========================================== ===================== =====================

Every row of both clock reports passes but release 1.4's free branch at
FF. The goals of ``signoff/retimer.toml`` that the partial run measures
pass: 13,657 placed cells against 14,200, 1,927.5 um2 against 1,990,
93.9 mW against 105, +115.4 ps setup against +38.4 and +7.6 ps hold
against +6.1. The worst hold end is a lane 3 output into ``u_sram3``'s
write data, whose SRAM leads by 24.8 ps at FF.

6.4 SI hold chains
------------------

The chains were counted as in section 5, in shift mode at FF in OpenSTA,
now by ``make hold-chains-retimer`` on the layout's own extraction, which
gives for each layout:

.. code-block:: text

   release 1.4  shift FF: 301 chains end at scan flops' SI (319 buffers), 70 of those ends under 0 ps without their chain
   release 1.5  shift FF: 332 chains end at scan flops' SI (355 buffers), 73 of those ends under 0 ps without their chain

On release 1.4's sign-off SPEF the same script gives 301 chains and 77 such
ends. The table below sorts each ``SI`` end by the branches of its
launching and capturing flops (chained ends / ends under 0 ps without the
chain); that sort ran outside the repository.

================================= ================= =================
Launch to capture                 Release 1.4       Release 1.5
================================= ================= =================
Same core_clk branch              136 / 2           156 / 0
Free branch into a half           76 / 53           40 / 8
A half into the free branch       0 / 0             56 / 35
One half into the other           41 / 8            34 / 19
hclk chain                        32 / 0            33 / 0
Ports into the first flop         16 / 7            13 / 11
================================= ================= =================

The SI chains rose from 301 to 332. The free branch now sits between the
halves at FF, so hops from it into a half need far fewer chains, but the
hops from a half into the free branch, which it now trails by 2 to 5 ps,
need them instead, and the ends that fail without a chain stay at about
70. The rest are the routed repair's 12 ps margin on short hops within one
branch, which no branch balance removes.

6.5 Not run, failed, and open
-----------------------------

* No whole sign-off ran. The partial run's goals check fails only for
  want of the bench figures (throughput and latency), which it did not
  measure. DRC, LVS, IR drop, the hand-off views and equivalence did not
  run on this layout.
* ``make flat-timing`` passes in both modes at SS and FF (core_clk +97.0
  ps setup at SS and +8.7 ps hold at FF in func mode), and so do ``make
  reset-x``, ``make clock-report-cts`` at both levels and ``make
  selftest-checks``, whose bad inputs all fail.
* SRAM leads range from 31.7 to 59.0 ps at SS, around the 45 ps aim,
  because the levels on offer lie 10 to 20 ps apart and extraction moves
  each SRAM up to 12 ps against the tree's estimate (specification,
  section 9.1). Every lead is at least 22.7 ps at FF.
* At SS the free branch's mean lies 6.7 ps before the down half's and
  1.6 ps before the up half's, within their registers. The clock report
  judges it at FF alone.
* Hold at FF fell from +9.1 to +7.6 ps, on SRAM 3's write data.
* The SLVT share rose from 9.55% to 12.04% through the setup repair's
  threshold swaps; its limit is 25%.
* The figures through the SRAMs rest on their typical-only model and are
  estimates.
