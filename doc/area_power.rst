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
figure (run 27) by source, from the power report's instance table.

=========================================== ============ ==========================================
Source                                      Power (mW)   Cause
=========================================== ============ ==========================================
Eight lane partitions (lane run 25)         49.0         the lane's own sign-off figure, 6.12 each
SRAM estimate                               24.0         3 mW for each SRAM, fixed
SRAM timing views                           47.0         clock pin energy on every edge of ``rclk``
                                                         and ``wclk``, 45.7 of it internal
Top registers                               3.1          mostly clock pin energy
Top clock tree and regional gates           1.4
Top logic, hold, port and repair buffers    2.1
Total                                       126.6
=========================================== ============ ==========================================

The top's own cells draw about 6.6 mW, so no change of cells alone can
bring the block from 126.6 to 120 mW. The SRAM view charges 1.345 pJ on each
edge of each port clock whether the port is accessed or not. In the
workload, SRAMs 0, 1, 2 and 7 are never accessed and SRAMs 3 to 6 are
accessed in 58% of the cycles, yet all 16 port clocks run every cycle.

2.2 Cells
---------

Of the 17,518 placed cells of release 1.2, 3,325 are hold buffers, 1,302
port buffers, 549 ties and 1,231 repair buffers. The hold buffers have two
main causes. The SRAM view asks for 50 ps of hold on every input at every
corner, while the SRAMs were clocked at about the time of the partition
registers that drive their write data. In shift mode the partitions' PHY
receive inputs carry the hold check of their timing view, although those
inputs reach only scan flops' D inputs inside the lane, which are not
selected while ``scan_en`` is 1. Of the ties, 512 hold the SRAM write masks,
one to a pin.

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

Each SRAM's two port gates are set aside before the clock tree is built and
hung on it afterwards through one clock buffer of their own. The flow tries
every level of the SRAM's region tree, from the leaf's parent up to the
regional gate, with the buffer beside the SRAM and beside the level's
driver, and keeps the one whose SRAM clock arrival at SS lies nearest
``SRAM_CLOCK_LEAD`` (60 ps) ahead of the latest partition register. The
lead is set by hold at FF. A partition output into the SRAM leaves about
135 ps after the partition's clock pin, and the SRAM needs 50 ps of hold and
8 ps of uncertainty, so an SRAM clocked about 35 ps (FF) ahead of the
partition registers needs no hold buffer. The write paths lose the same
lead of setup, against more than 500 ps of slack. The SRAM read paths gain
it.

3.3 Hold cells
--------------

Hold repair in the flow may use the kit's HB1xp67 to HB4xp67 delay cells,
which the platform bars for every other step. One delay cell stands in for a
chain of two to four buffers. Setup repair runs first, with the cells
barred, and hold repair runs alone after it.

3.4 Ties
--------

After tie repair, each run of 16 neighbouring write mask pins of an SRAM
shares one tie cell, 32 ties in place of 512. The pins are held at one value
in every mode, and the tie output has no capacitance limit. The shared nets
are kept whole through the later repairs.

3.5 Timed placement
-------------------

Timed placement weights the nets by slack but keeps none of its own
buffering. In release 1.2 it kept about 1,440 buffers and inverters, which
the repair after the clock tree, on real arrivals, did not need.

3.6 Port buffers
----------------

Sign-off's electrical check wants a buffer or pad at each port that
switches, so every switching port keeps its buffer.

3.7 Spare cells
---------------

The top carries a grid of spare cells for a later metal-only change, given
in ``doc/floorplan.rst`` and ``doc/integration.rst``.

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
