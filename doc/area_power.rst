=======================================
Laramie-RTM area and power of the top
=======================================

1. Design
=========

Release 1.3 keeps the function of release 1.2 and lays the top out again for
area and power. The lane partition, its pins and the top's pins are
unchanged. This document gives the causes found in the release 1.2 layout,
the change made for each, and the sizes and margins behind them. The
breakdown itself, class by class, is the run record ``runs/top_breakdown.rst``.

2. Causes
=========

2.1 Power
---------

Sign-off measures power at TT on the testbench's sustained workload, with
each SRAM counted at the 3 mW estimate of section 9.4 of the specification
on top of its timing view's own power. The table below splits release 1.2's
figure (run 27) by group, as ``make breakdown-power`` gives it from the
power report's instance table (``runs/top_breakdown.rst``). Every SRAM
figure rests on the SRAM's typical-only view and is an estimate.

================================================ ============ =====================================
Group                                            Power (mW)   Cause
================================================ ============ =====================================
Eight lane partitions (lane run 25)              48.97        the lane's own figure, 6.12 each
SRAM estimate                                    24.00        3 mW for each SRAM, fixed
SRAM pins                                        46.00        clock pin energy on every edge of
                                                              ``rclk`` and ``wclk``
SRAM leakage                                     1.03
Top registers                                    3.10         mostly clock pin energy
Top clock tree and regional gates                1.92
Top combinational logic                          0.66
Top hold, port and repair buffers                0.91
Top leakage (LVT, RVT, SLVT)                     0.01
Total                                            126.60
================================================ ============ =====================================

The top's own cells draw about 6.6 mW, so no change of cells alone can
bring the block from 126.6 to 120 mW. The SRAM view charges 1.345 pJ on each
edge of each port clock whether the port is accessed or not. In the
workload, SRAMs 0, 1, 2 and 7 are never accessed and SRAMs 3 to 6 are
accessed in 58% of the cycles, yet all 16 port clocks run every cycle.

2.2 Cells
---------

Of the 17,518 placed cells of release 1.2, 3,327 are hold buffers, 1,302
port buffers, 549 ties and 1,236 repair buffers (``runs/top_breakdown.rst``).
The hold buffers have two main causes. The SRAM view asks for 50 ps of hold
on every input at every corner, while the SRAMs were clocked at about the
time of the partition registers that drive their write data: 1,968 buffers
sit on write data, 420 of 507 chains asked for at FF. In shift mode the
partitions' PHY receive inputs carried the hold check of their timing view,
although those inputs reach only scan flops' D inputs inside the lane, which
are not selected while ``scan_en`` is 1: 1,010 buffers on 514 chains that no
scene asks for on the routed layout. Of the ties, 512 hold the SRAM write
masks, one to a pin. Timed placement kept about 1,440 buffers and inverters
of its own, most of the repair buffers.

3. Changes
==========

3.1 SRAM port clock gates
-------------------------

Each SRAM wrapper gates its read clock with the read enable and its write
clock with the write enable, with one ``clk_gate`` for each port (16 in
all). The SRAM ignores an edge whose enable is low, so the function is
unchanged, and the locked testbench passes with the release 1.2 figures.
The test enable of each gate is ``scan_en``, as at the regional gates. The
gate enables are the SRAM enables of release 1.2, now captured by the gates
instead of the SRAM, and meet setup and hold at both corners in the top's
flow.

3.2 SRAM clock scheduling
-------------------------

Each SRAM's two port gates are set aside before the clock tree is built,
moved beside the SRAM's clock pins, sized to ICGx4 and hung on the tree
through one clock buffer of their own, or two in series. This is done after
the buffer halves are balanced and before the free branch is, because the
SRAM buffers load the upper nets of the region trees. The flow tries every
level of the SRAM's region tree, from the leaf's parent up to the regional
gate, with the buffer beside the level's driver, five sizes of that buffer
(BUFx6f to BUFx16f) and no second buffer or a BUFx4f or BUFx10 ahead of it.
For each try it reads the SRAM's lead over the earliest register of its own
partition at SS and at FF, and it keeps the try whose leads lie deepest
inside the specification's ranges (``SRAM_CLOCK_LEAD_SLOW``,
``SRAM_CLOCK_LEAD_FAST``), each margin counted in units of
``SRAM_CLOCK_ALLOWANCE`` (8 ps at SS, 5 ps at FF). No SRAM is clocked more
than ``SRAM_CLOCK_SKEW_ROOM`` (60 ps) ahead of its region's latest register.

The lead is set by hold at FF. A partition output into its SRAM leaves
about 135 ps after the partition's clock pin, and the SRAM needs 50 ps of
hold and 8 ps of uncertainty, so the SRAM must be clocked about 20 ps (FF)
ahead of its partition's registers, about 35 ps at SS. The bound keeps each
region within its 80 ps of skew, since the SRAM clock pins count as sinks.
The allowances are the largest differences between the tree's estimate and
the extraction that the layout of release 1.5 showed. The clock report
judges each SRAM's lead, and ``make sram-paths`` gives the
read path setup and the write path setup and hold of each SRAM, which the
earlier clock moves in opposite directions.

3.3 Hold cells
--------------

Hold repair in the flow may use the kit's HB1xp67 to HB4xp67 delay cells,
which the platform bars for every other step. One delay cell stands in for a
chain of two to four buffers. Setup repair runs first, with the cells
barred, and hold repair runs alone after it. Every hold repair, on the
routed top too, mends only the ends that miss its margin. The routed repair
times the extracted wires, written and read back as SPEF, since an
extraction reaches the router's timer only that way; before, it repaired on
wires estimated from the placement and read a partition input about 6 ps
above sign-off. It keeps a margin of 12 ps (``ROUTED_HOLD_SLACK_MARGIN``),
since the session times both corners at once and read that input 1.5 ps
above sign-off, which times one, and flat timing reads hold inside a
partition a few ps below its view.

3.4 Lane views by mode
----------------------

The lane's timing views carry a condition on ``scan_en`` for every arc that
exists in one mode only (integration notes, section 5.1). The PHY receive
inputs reach only scan flops' D inputs, which are not selected while
``scan_en`` is 1, so their setup and hold arcs exist in ``func`` mode alone.
The classification is proved by constant propagation on the routed lane
netlist each time the views are written. No port budget, uncertainty,
derate or check of the constraints was changed. The project's flat timing,
which reads the lane's netlist in place of its view, leaves out in each mode
the paths through the lane inputs that the same proof gives no timing role
in that mode, so that it times what the views time.

3.5 Ties
--------

After tie repair, each run of 16 neighbouring write mask pins of an SRAM
shares one tie cell, 32 ties in place of 512. The pins are held at one value
in every mode, and the tie output has no capacitance limit. The shared nets
are kept whole through the later repairs.

3.6 Timed placement
-------------------

Timed placement weights the nets by slack but keeps none of its own
buffering. In release 1.2 it kept about 1,440 buffers and inverters, which
the repair after the clock tree, on real arrivals, did not need.

3.7 Port buffers
----------------

Sign-off's electrical check wants a buffer or pad at each port that
switches, so every switching port keeps its buffer.

3.8 Spare cells
---------------

The top carries 140 spare cells for a later metal-only change, given in
section 3.6 of the floorplan and section 7 of the integration notes.

3.9 Not changed
---------------

Threshold flavours were not moved. Leakage of the top's standard cells is
0.01 mW at TT on the workload (release 1.2), so moving non-critical cells to
a higher threshold gains nothing that the power figure shows. Registers were
not gated further. The top's registers draw 3.1 mW, almost all of it clock
pin energy, and the ten regional gates already stop the partitions and
buffer halves that a configuration leaves idle. The lane was not laid out
again. Its breakdown shows 593 hold buffers, 409 of them on receive capture
and direction flops that ``func`` mode needs, and no cause whose removal
pays back a new lane layout.

4. Targets
==========

The targets below were written before the layout, as sign-off goals in
``signoff/retimer.toml`` and ``signoff/lane.toml`` where sign-off has the
figure, and as the project's own count otherwise.

======================================== ============ ==================== ==========================
Target                                   Release 1.2  Limit                Checked by
======================================== ============ ==================== ==========================
Top hold buffers and delay cells         3,325        at most 1,000        ``make check-cells-retimer``
Top placed cells, spares included        17,518       at most 14,000       goal ``placed_cells``
Top cell area                            2,177 um2    at most 1,950 um2    goal ``cell_area_um2``
Whole-block power at the workload        126.6 mW     at most 120 mW       goal ``power_mw``
Top setup slack, func, SS                +38.4 ps     at least +38.4 ps    goal
Top hold slack, func, FF                 +6.1 ps      at least +6.1 ps     goal
Lane placed cells, area, power           14,706,      no higher            goals in ``lane.toml``
                                         2,498 um2,
                                         6.12 mW
======================================== ============ ==================== ==========================

Release 1.3 meets every target above in the whole sign-off of commit
41fe041 (runs 40 and 41, ``runs/top_area_power.rst``, section 4).

5. Release 1.5 targets
======================

Release 1.5 changes the top's set readers, register block and layout
flow. The targets of the top are the release 1.3 figures (run 41) plus the
cells that each change is expected to add, with a margin for the repairs.
The estimate below counts a scan flop at 0.38 um2 and a logic gate at
0.09 um2.

====================================================== ====== ========
Change                                                 Cells  um2
====================================================== ====== ========
Settings held by each set reader, two readers          60     11.2
Credit count clamped to the credit loop                10     0.9
Fourth bit of each lane's offset, register and reader  46     8.8
Matched slot kept by a waiting lane, two readers       24     4.4
Drops while a lane is held out                         10     0.9
Spare flops as scan flops on a chain                   0      1.8
Clock branches rebalanced and SRAM lead                10     1.5
Hold cells of the new registers                        30     3.0
Sum                                                    190    32.5
====================================================== ====== ========

The goals of the top were written into ``signoff/retimer.toml`` before
its first layout of this release, and are not raised afterwards.

======================================== ============ ==================== ==========================
Target                                   Release 1.3  Limit                Checked by
======================================== ============ ==================== ==========================
Top hold buffers and delay cells         786          at most 1,000        ``make check-cells-retimer``
Top placed cells, spares included        13,898       at most 14,200       goal ``placed_cells``
Top cell area                            1,942.9 um2  at most 1,990 um2    goal ``cell_area_um2``
Whole-block power at the workload        93.7 mW      at most 105 mW       goal ``power_mw``
Top setup slack, func, SS                +59.2 ps     at least +38.4 ps    goal
Top hold slack, func, FF                 +9.1 ps      at least +6.1 ps     goal
======================================== ============ ==================== ==========================

The power goal allows 11 mW over release 1.3, about ten times what the new
registers and clock buffers draw, because the figure rests on the SRAM
view's typical-only clock pin energy (DR-56).

6. Release 1.6 targets
======================

Release 1.6 changes the top's transmit restart for slow crossings (DR-71)
and moves the SRAM clock leads into the range of the specification,
section 9.1. The top keeps release 1.5's goals, which stand in
``signoff/retimer.toml`` unchanged. They were written before the first
layout of this release and are not raised afterwards.

======================================== ============ ==================== ==========================
Target                                   Release 1.5  Limit                Checked by
======================================== ============ ==================== ==========================
Top hold buffers and delay cells         485          at most 1,000        ``make check-cells-retimer``
Top placed cells, spares included        13,783       at most 14,200       goal ``placed_cells``
Top cell area                            1,953.6 um2  at most 1,990 um2    goal ``cell_area_um2``
Whole-block power at the workload        93.73 mW     at most 105 mW       goal ``power_mw``
Top setup slack, func, SS                +77.1 ps     at least +38.4 ps    goal
Top hold slack, func, FF                 +7.3 ps      at least +6.1 ps     goal
core_clk block skew, SS                  77.2 ps      at most 77.2 ps      ``make clock-report``
SRAM clock lead, SS                      25.2-60.1 ps 30 to 60 ps          ``make clock-report``
SRAM clock lead, FF                      16.9-39.4 ps 22 to 40 ps          ``make clock-report``
======================================== ============ ==================== ==========================

The fix of DR-71 lies partly in the lane, which gains a transmit start
flag for ``tx_port`` and an own-codeword strobe from it, so the lane is laid
out again. Its goals were written here before its first layout of this
release and are not raised afterwards. Placed cells and area keep release
1.2's figures. The power goal is release 1.2's lane layout read at the
release 1.6 workload, because the workload that drives the lane moves with
the top's function.

======================================== ============ ==================== ==========================
Target                                   Release 1.2  Limit                Checked by
======================================== ============ ==================== ==========================
Lane placed cells                        14,706       at most 14,706       goal ``placed_cells``
Lane cell area                           2,498.4 um2  at most 2,498.4 um2  goal ``cell_area_um2``
Lane power at the workload               6.121 mW     release 1.2's layout goal ``power_mw``
                                                      at the 1.6 workload
Lane setup and hold, every mode, SS, FF  +218.3 ps /  at least 0           ``signoff`` timing
                                         +8.0 ps
======================================== ============ ==================== ==========================

The new logic is a few gates on the transmit side, about 10 cells with the
port buffers, so the lane must find them within its repair and hold cells.
The lane takes the timed placement setting of section 3.6 from this release.
Its routed layout has 13,917 placed cells and 2,454.6 um2, and with release
1.5's settings it had 14,709 and 2,491.4 um2 (runs 49 and 48).
