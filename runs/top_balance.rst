=====================================
Top core_clk balance and placed cells
=====================================

1. Runs
=======

The top was rebuilt from its placement on, with the lane and its views from
run 10 unchanged, and judged by ``make clock-report-retimer``, sign-off
timing (``signoff run signoff/retimer.toml --only timing``) and
``make placed-cells-retimer``. This is run 12 of the run table. The whole top
flow took under three minutes at eight threads. The lane views were checked
first: each corner's view was written in a session of its own, and the
clock to output of ``rx_first`` reads 261 ps in the slow view and 140 ps in
the fast one.

The figures before come from run 11's layout, timed again in the same
build. The table below compares the two.

======================================  ====================  ====================
Figure                                  Run 11                Run 12
======================================  ====================  ====================
core_clk insertion, SS                  293.0 to 407.1 ps     334.3 to 401.1 ps
core_clk block skew, SS                 114.0 ps (miss)       66.8 ps
core_clk block skew, FF                 65.7 ps              47.5 ps
Worst region skew, SS                   56.7 ps (up)          53.3 ps (up)
Free tap registers, SS                  293.0 to 307.2 ps     338.6 to 352.1 ps
Gate enable setup, least, SS and FF     511.6 and 708.1 ps    482.7 and 681.4 ps
Gate enable hold, least, SS and FF      211.4 and 108.2 ps    259.1 and 136.7 ps
Sign-off setup WNS (func, SS)           +45.7 ps              +13.2 ps
Sign-off hold WNS (FF)                  +8.1 ps               +4.0 ps
Placed cells, taps and fill aside       21,637                16,420
======================================  ====================  ====================

Every region and gate enable passes at both corners, and the clock report
ends with ``CLOCK REPORT SS: PASS`` and ``CLOCK REPORT FF: PASS``:

.. code-block:: text

   trunk        728     338.6     352.1     13.4       80      595  pass
   down         665     334.3     373.4     39.1       80      595  pass
   up           668     344.0     397.3     53.3       80      595  pass
   block      16749     334.3     401.1     66.8      100        -  pass

All eight timing checks of sign-off pass (``build/signoff/timing_2``). The
router ended with no violations and global routing with no overflow.

2. Block skew
=============

The ungated registers hang on a tree two buffer levels deep below one
buffer at the trunk's centre tap. Each buffer half hangs three levels deep
below its regional gate, and each lane's registers sit about 209 ps (SS)
behind the lane's pin. The trees are built one at a time, so nothing made
their latencies meet, and the free tap's registers were clocked about 70 ps
ahead of the regions. With the placement of run 12, the up half's tree also
came out 45 ps shorter than the down half's.

After the trees are built, the flow now measures the mean arrival at SS of
the registers of the free tap and of each half, and puts buffers in series
at the root of each tree for as long as a stage brings its mean nearer the
latest of the three. The free tap took three stages and the up half two:

.. code-block:: text

   branch free  3 delay stages, register mean 348.0 ps against 338.4 ps
   branch down  0 delay stages, register mean 338.4 ps against 338.4 ps
   branch up    2 delay stages, register mean 347.2 ps against 338.4 ps

The skew that stays is the up half's own spread, whose SRAMs are its latest
sinks, against the lanes, whose registers end at 401 ps.

3. Placed cells
===============

``scripts/placed_cells.py`` reads the final DEF and sorts each component by
its master and by the instance names that the flow and its repairs give. It
stops on a component that it cannot read or that is not placed, and
``make selftest-placed-cells`` shows it failing on such a file. The table
below gives the kinds before and after.

======================================  ==========  ==========
Kind                                    Run 11      Run 12
======================================  ==========  ==========
Logic, regional gates included          8,634       8,518
Scan flops                              2,168       2,168
Plain flops (synchronizer stages)       28          28
Port buffers                            1,264       1,294
Clock tree                              145         137
Hold buffers                            3,517       2,484
Design and setup repair                 5,332       1,243
Ties                                    549         548
Placed, taps and fill aside             21,637      16,420
Taps                                    4,493       4,493
======================================  ==========  ==========

Two causes made up most of the difference.

The router's kept settings, which turn off buffering against switching
neighbours, were first read at the clock tree. Timed placement ran without
them, and its repair added 5,320 buffers (+26% of the cell area), most on the
partition inputs and on the lane outputs that cross the SRAMs. The top now
reads them before timed placement, which left 1,228 such buffers, chiefly the
``scan_en`` tree, the scan ports and high fanout nets.

Hold repair after global routing also padded ends that met the margin. It
added 1,580 buffers for 38 failing ends, most on lane outputs into the SRAMs
that met hold by 10 to 40 ps. At the top's clock tree and global route the
repair now mends only the ends that miss (77 buffers at global route). The
repair on the routed database had also placed HB delay cells, because that
session did not bar the platform's list. It now does.

4. Not done
===========

The hold buffers that stay have two main causes. The SRAM model needs 50 ps
of hold at every corner, and the lane outputs into the write data take
1,073 buffers (2.3 a bit). In shift mode the tester may change a PHY
receive bit at the port's clock edge, while the lane's ``rx_clk`` pin is
clocked about 32 ps (FF) later through the port and its buffer, so each bit
takes about 22 ps more than its port buffer gives (1,046 buffers). Clocking
each SRAM one level higher in its tree, or freeing the HB delay cells for
hold, would cut these, and neither was tried. 512 of the 548 ties hold the
SRAM write masks, one to a pin.

Sign-off setup slack fell from +45.7 to +13.2 ps. The worst path runs from
the down reader's ``rptr[3]`` through three hold buffers on the net that
also feeds an SRAM read address. Sign-off hold reads +4.0 ps where the
flow's last repair reported +8.0. The worst hold end is a top scan input
timed from the mean clock arrival, which the flow's two-corner session
resolves to another register. The routed repair warns that its wires carry
no parasitics (EST-0328) and repairs on placement estimates, as run 11 did.

Only the timing checks of sign-off ran. DRC, LVS, antennas, the drop, flat
timing, the netlist simulations and mutants were not run on this layout.
