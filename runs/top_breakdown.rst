=========================================
Breakdown of the release 1.2 layouts
=========================================

Release 1.2 of Laramie-RTM consists of the routed lane partition of run 25
and the routed top of functional ECO 1 (run 27), both built from commit
6f18f5a. This record splits those two layouts into placed cells, cell area,
workload power and hold buffer chains, before any change is made to them.
Every figure below comes from the sign-off folders of runs 25 and 27 and
from the layouts that they judged, read by the scripts of ``make breakdown``
as committed in 0d3d9ff. No layout was rebuilt.

1. Runs
=======

The targets take the layouts and sign-off run folders as variables. For
release 1.2 they were set as below, with ``R`` the folder that holds the
released build.

.. code-block:: text

   make breakdown selftest-breakdown \
     BREAKDOWN_TOP=$R/eco1/final BREAKDOWN_LANE=$R/flow/lane/final \
     BREAKDOWN_TOP_SIGNOFF=$R/signoff/retimer_eco1 \
     BREAKDOWN_LANE_SIGNOFF=$R/signoff/lane \
     BREAKDOWN_LIMITS=signoff/retimer_eco1.limits.toml

Without them the targets read this build's own top and lane
(``build/flow/retimer/final.*``, ``build/flow/lane/final.*``) and sign-off
runs (``build/signoff/retimer``, ``build/signoff/lane``). The targets and
their wall times are listed in the table below. Each timer session holds
four threads. The top's sessions took 52 to 63 s and the lane's 21 to
26 s, and the hold target's time is that of ``make breakdown`` less the
other two targets.

==============================  ==========================================  ==========
Target                          Work                                        Time
==============================  ==========================================  ==========
``make breakdown-cells``        cells and area by kind, top and lane        3 s
``make breakdown-power``        power by group, top and lane                2 s
``make breakdown-hold``         lane inputs in shift mode, six sessions     8 min 27 s
                                of each level (func and shift at SS, TT,
                                FF), chains by end class
``make breakdown``              all of the above                            8 min 32 s
``make selftest-breakdown``     each script on its bad input                2 s
==============================  ==========================================  ==========

2. Placed cells and area
========================

``scripts/cell_area.py`` sorts the DEF components into the kinds of the
placed-cell count and sizes each from the kit's LEF. Its totals must match
the sign-off run's ``placed_cells`` and ``cell_area_um2``, and both do. The
table below gives both levels. Shares are of the standard-cell area with the
taps.

================  =======  ==========  ======  =======  ==========  ======
Kind              Top                          Lane
----------------  ---------------------------  ---------------------------
\                 Cells    Area (um2)  Share   Cells    Area (um2)  Share
================  =======  ==========  ======  =======  ==========  ======
Logic             8,700    871.5       37.8%   8,486    904.5       35.9%
Scan flops        2,178    793.9       34.4%   3,755    1,368.7     54.4%
Plain flops       42       13.0        0.6%    76       22.3        0.9%
Port buffers      1,302    98.0        4.2%    291      22.4        0.9%
Clock tree        184      32.3        1.4%    97       28.5        1.1%
Hold buffers      3,327    263.0       11.4%   593      45.3        1.8%
Repair buffers    1,236    81.6        3.5%    1,406    106.6       4.2%
Ties              549      24.0        1.0%    2        0.1         0.0%
Taps              4,493    131.0       5.7%    664      19.4        0.8%
Placed cells      17,518   2,177.2             14,706   2,498.4
================  =======  ==========  ======  =======  ==========  ======

The top's logic includes its 10 regional gates (ICG cells). Its 16 macros
(eight lanes and eight SRAMs) cover 36,277.7 um2. Of the top's placed cells
21.3% are LVT, 77.2% RVT and 1.5% SLVT, and of the lane's 26.2%, 73.8% and
0.01%.

The placed-cell table of the record "Closing build of release 1.1"
(section 4, with 8,620 logic cells, 3,325 hold buffers, 1,231 repair buffers
and 2,212 flops) counts the top before ECO 1.
The ECO layout of release 1.2 has 95 more placed cells: 80 more logic cells,
8 more flops, 2 more hold buffers and 5 more repair buffers.

3. Power at the workload
========================

``scripts/power_groups.py`` reads the instance table of the sign-off power
check (workload run, mode func, corner TT) and sorts every instance into one
group. Each partition counts at its own run's ``power_mw`` and each SRAM
also at the limits' ``macro_mw`` estimate, as sign-off counts them. The
groups must sum to ``power_mw`` of ``report.json`` within 0.005 mW, and the
internal, switching and leakage columns must each match their figure. Both
levels pass. The top's groups are given below.

====================================  =======  ========  ======
Group                                 Cells    mW        Share
====================================  =======  ========  ======
Clock tree and regional gates         194      1.923     1.5%
Registers                             2,220    3.097     2.4%
Combinational logic                   8,690    0.660     0.5%
Hold buffers                          3,327    0.523     0.4%
Port buffers                          1,302    0.240     0.2%
Repair buffers                        1,236    0.148     0.1%
Ties, taps and fill                   29,845   0.000     0.0%
Leakage, LVT, RVT and SLVT cells               0.010     0.0%
SRAM pins, internal and switching     8        46.002    36.3%
SRAM leakage (Liberty view)                    1.031     0.8%
Lanes, 6.121 mW each                  8        48.968    38.7%
SRAM estimate, 3.0 mW each            8        24.000    19.0%
Sum, equal to ``power_mw``                     126.603
====================================  =======  ========  ======

The top's own standard cells draw 6.60 mW, and the figure of 126.6 mW is
made of those cells, the SRAMs' Liberty power (47.03 mW), the lanes
(48.97 mW) and the SRAM estimate (24.0 mW). The SRAM view charges 1.345 pJ
on each edge of ``rclk`` and of ``wclk``. Both pins are on core_clk, so one
SRAM takes 4 x 1.345 pJ x 1.0625 GHz = 5.72 mW whenever its region's gate is
open. The table gives 5.70 mW of internal power for each. The SRAM view
is an estimate, so both SRAM rows and the 24 mW are estimates too. Note
that each SRAM is counted both by its view and by the limits' figure.

The hold buffers draw 7.9% of the top's own 6.60 mW and cover 11.4% of its
cell area. In the lane the registers (4.030 mW) and the clock tree
(1.619 mW) make up 92.3% of 6.121 mW.

4. Hold buffer chains
=====================

A chain is the tree of hold buffers (``hold<N>``) that one net drives,
and its ends are the loads of those buffers that are not hold buffers.
``scripts/hold_chains.tcl`` finds every chain in the top netlist, times the
top with the lane views, the sign-off run's SPEF of the corner and
``constraints/retimer.sdc`` in one mode, and reads for each end its hold
slack and the chain's delay on the end's worst hold path, from the first
buffer's input to the end. The slack without the chain is the slack less
that delay. It keeps the root net's load and wire, so it is an estimate.
Where an end is a port buffer, the end's class is that of the pin which
the path checks behind it.

The 3,327 hold buffers form 1,218 chains with one end each, and the chains
hold every hold buffer of the DEF. The table below counts, for each class
of end and each scene, the chains whose end would have negative hold slack
without its chain. The column "None" counts chains that no scene asks for.

=========================  ======  =======  =====  ====  ====  ====  ====  ====  ====  ====
Class of end               Chains  Buffers  Depth  func              shift             None
-------------------------  ------  -------  -----  ----------------  ----------------  ----
\                                                  SS    TT    FF    SS    TT    FF
=========================  ======  =======  =====  ====  ====  ====  ====  ====  ====  ====
SRAM ``wdata_in``          507     1,968    8      27    252   420   27    252   420   87
Lane ``phy_rx_data``       506     994      2      0     0     0     0     0     0     506
Top scan flop ``SI``       145     199      3      37    39    55    36    39    54    85
Lane ``scan_in``           34      121      8      17    18    22    17    18    22    12
SRAM ``waddr_in``          11      17       2      0     0     0     0     0     0     11
Lane ``phy_rx_valid``      8       16       2      0     0     0     0     0     0     8
SRAM ``raddr_in``          5       8        2      0     0     0     0     0     0     5
SRAM ``wen_in``            1       3        3      0     0     0     0     0     0     1
Top flop ``RESETN``        1       1        1      1     1     1     \-    \-    \-    0
=========================  ======  =======  =====  ====  ====  ====  ====  ====  ====  ====

No chain ends at an output port, a ``ren_in`` pin or a regional gate. The
``RESETN`` end has no hold check in shift mode, where the resets are held
high. The flow repairs hold to a margin of 8 ps. Measured against that
margin instead of zero, one ``phy_rx_data`` chain is asked for at shift FF,
and the SRAM address and enable chains are still asked for by no scene. The
worst slack of each class, with the
chain and without it, is given below in ps (``hold_top.rpt``, TT columns
left out).

.. code-block:: text

   class                            fuSS          fuFF          shSS          shFF
   SRAM wdata_in              97.6/-13.1    16.1/-43.4    97.6/-13.1    16.1/-43.4
   lane phy_rx_data          171.2/115.2    123.3/95.0    128.1/63.6      39.2/7.9
   scan flop SI               32.5/-25.5     5.9/-23.6    32.5/-25.5     7.7/-23.6
   lane scan_in               75.6/-65.6    33.3/-57.6    75.6/-65.6    33.3/-57.6
   SRAM waddr_in              129.3/73.9     41.5/9.6     129.3/73.9     41.5/9.6
   plain flop RESETN           40.8/-7.5     9.0/-13.3             -             -

The estimate was tried once by hand at FF, in one timer session per mode
on the same inputs: four chains were deleted and each end was joined to its
root net, whose parasitics then lack the new pin. The table below compares
the slack so timed with the estimate of the sessions, in ps. The two differ
by at most 5.6 ps, and no end changes sign.

==============================================  =====  ========  ========
End (chain length)                              Mode   Estimate  Removed
==============================================  =====  ========  ========
``u_sram3.u_macro/wdata_in[54]`` (4)            func   -43.4     -38.9
``u_lane0/scan_in[4]`` (8)                      func   -57.6     -58.5
``u_ebuf_read_down.target[6]`` ``SI`` (2)       func   -12.7     -12.4
``phy_rx_data[1]`` into ``u_lane0`` (2)         func   95.0      97.6
``phy_rx_data[1]`` into ``u_lane0`` (2)         shift  7.9       13.5
==============================================  =====  ========  ========

The worst end of the sessions, ``scan_in[66]`` into the ``SI`` of
``lane_rst_n[0]`` at func FF (5.9 ps), is also sign-off's worst hold end of
run 27 (6.1 ps), and the two figures are within 0.3 ps.

5. Causes by class
==================

Each class is described below with the scenes that ask for it and whether
the path that it fixes carries a value in those scenes. The evidence is the
case analysis value of the pin that selects each checked pin in the six
sessions (a scan flop's ``SE``, an SRAM port's enable), the lane inputs'
forward trace in shift mode (``make breakdown-lane-inputs``), and one
``report_checks`` per class at FF on the same session inputs.

5.1 SRAM write data
-------------------

The write data of each SRAM comes straight from its lane's ``rx_data``
outputs, which the lane launches on core_clk behind its own regional gate.
The SRAM's clock pin is reached after the direction's gate, three delay
stages and its own clock buffer, about 130 ps later than the lane's clock
pin at FF, and the SRAM view asks for 50 ps of hold. One such path is shown
below.

.. code-block:: text

    113.8 ^ u_lane3/core_clk (lane)
    248.4 ^ u_lane3/rx_data[54] (lane)
    316.4 ^ u_sram3.u_macro/wdata_in[54] (4 hold buffers)
    243.5 ^ u_sram3.u_macro/wclk
     50.0   library hold time
     24.3   slack (MET)

The chains are asked for in both modes and at every corner, most at FF (420
of 507). In functional mode every write uses the path, so the check guards a
real path. In shift mode the same slack is computed, but ``wen_in`` is not
held at a constant by the case analysis there, since the write enable comes
from scan flops that shift, so the SRAM can take a write while shifting.
Whether those writes matter was not examined, and the buffers are needed
for the functional mode in any case. 87 chains are asked for by no scene.
Their slack with the chain reaches 85.8 ps at FF against a worst of 16.1 ps,
so many chains are longer than the routed clock tree needs.

5.2 Lane PHY receive inputs
---------------------------

The 1,010 buffers on ``phy_rx_data`` and ``phy_rx_valid`` are asked for by
no scene of the routed layout. In functional mode the PHY's 120 ps of
minimum input delay leaves at least 95.0 ps of hold slack without the
chains. In shift mode the PHY pins count from the mean arrival of their
receive clock with no minimum delay, and the lane view asks for 6 ps of hold,
so the slack without the chains falls to 7.9 ps at FF. The lane's own
netlist shows that in shift mode each ``phy_rx_data`` bit reaches exactly one
``SDFHx1`` ``D`` pin and ``phy_rx_valid`` one more, each with ``SE`` at 1
(below), so the shift-mode check at these pins guards no path that carries
a value.

.. code-block:: text

   phy_rx_data      64 SDFHx1 D SE=1
   phy_rx_valid     1 SDFHx1 D SE=1
   scan_in          8 SDFHx1 SI SE=1

The chains were added by the hold repair of the clock tree stage, which
works on placement estimates of the wires with a margin of 8 ps. Its log
shows the lane's receive bits among its worst ends, and its last step
added about 1,040 buffers, close to the 1,010 found here. That the estimates
put these ends in shift mode below the margin was not traced further.

5.3 Top scan flop SI
--------------------

132 of the 145 chains join two top flops of a scan chain, and 9 lead from a
top ``scan_in`` port into its first flop. In the path reported at FF
(``scan_in[72]`` into a crossbar flop), the port counts from the mean
core_clk arrival of 207 ps while the flop is clocked at 248 ps in the down
region. The other chains' launch and capture clocks were not compared. The
chains are asked for in both modes at the same counts. In functional mode
``SE`` is 0 at every one of these flops, so ``SI`` is not used and the check
guards no real path. In shift mode ``SE`` is 1 at every one, and the shift
path is real, so the buffers are needed for shift mode alone.

5.4 Lane scan inputs
--------------------

The lane view asks for 78 ps of hold at ``scan_in[4]`` against the lane's
receive clock pin, since the lane's first scan flops are clocked well after
that pin. The top's ``scan_in`` ports count from the arrival at that pin
with no minimum delay in both modes, so 22 of the 34 chains are asked for
at FF in both. Inside the lane each ``scan_in`` reaches only an ``SI`` pin with
``SE`` at 1 in shift mode, so the shift path is real, while in functional
mode ``SE`` is 0 and the same check guards nothing.

5.5 SRAM address and enable, reset synchronizer
-----------------------------------------------

The 28 buffers on ``waddr_in``, ``raddr_in`` and ``wen_in`` are asked for by
no scene, and their worst slack without the chains is 9.6 ps at FF. The one
buffer on ``hresetn`` fixes a removal check of the host reset synchronizer's
first stage at every functional corner (-13.3 ps without it at FF). The
constraints give ``hresetn`` the AHB input budget on hclk, while the other
reset ports have no hold check. The path is real as constrained, and whether
``hresetn`` should be treated like the other resets was not examined.

5.6 Summary
-----------

The classes are summed up in the table below.

==========================  =======  ===========================  =================================
Class                       Buffers  Asked for by                 Path in that scene
==========================  =======  ===========================  =================================
SRAM ``wdata_in``           1,968    func and shift, all corners  real in func
Lane ``phy_rx_data``,       1,010    no scene                     shift: no value (D pins, SE=1)
``phy_rx_valid``
Top scan flop ``SI``        199      func and shift               real in shift only (SE=0 in func)
Lane ``scan_in``            121      func and shift               real in shift only
SRAM address and enable     28       no scene                     \-
Top flop ``RESETN``         1        func                         real as constrained
==========================  =======  ===========================  =================================

6. Hold chains of the lane
==========================

The lane's 593 hold buffers were split in the same way, on the lane's
netlist, ``constraints/lane.sdc`` and the SPEF of its sign-off run. They
form 254 chains with one end each, given in the table below (counts of
chains whose slack would be negative without the chain).

=========================  ======  =======  =====  ====  ====  ====  ====  ====  ====  ====
Class of end               Chains  Buffers  Depth  func              shift             None
-------------------------  ------  -------  -----  ----------------  ----------------  ----
\                                                  SS    TT    FF    SS    TT    FF
=========================  ======  =======  =====  ====  ====  ====  ====  ====  ====  ====
Scan flop ``D``            73      409      8      65    65    6     0     0     6     2
Scan flop ``SI``           170     173      2      0     0     4     0     0     4     166
Port ``phy_tx_data``       11      11       1      0     0     0     0     0     0     11
=========================  ======  =======  =====  ====  ====  ====  ====  ====  ====  ====

65 of the ``D`` chains feed the receive capture register
(``u_rx_capture.word``) from the PHY pins and are asked for at SS and TT in
functional mode (-71.6 ps without the chain at SS), where ``SE`` is 0 and
the ``D`` path is real. The other 8 feed the direction control, and 6 of them
are asked for at FF in both modes, which is real in functional mode only,
since ``SE`` is 1 at those flops in shift mode. The ``SI`` chains are real in
shift mode alone. At zero margin only 4 of them are asked for (at FF), and
against the lane flow's 8 ps margin 75 are. No scene asks for the 11
``phy_tx_data`` chains, and against the margin 5 are asked for at func FF.

7. Timing libraries in shift mode
=================================

The kit's sequential libraries give the clock arc of the ICG cells a when
condition on ``ENA`` and ``SE``. With them the timer passed no clock through
a regional gate in shift mode, so every register behind one, and the SRAM
write data, had no hold check there. A first run of the shift sessions
showed 122 scan flop ``SI`` ends and all 507 write data ends without a
check. Sign-off times with its own copy of these libraries, in which that
condition is removed, and the sessions now read that copy from the sign-off
run folder. The project's own flat timing check reads the kit's copy, so its
shift-mode figures may leave out the regions behind the gates. Its core_clk
hold slack at shift FF on the release 1.2 top is 8.2 ps, against 7.4 ps in
sign-off, but the cause of that difference was not checked here.

8. Not run or not checked
=========================

The slack without a chain is the slack less the chain's delay on the worst
path. Only the four chains of section 4 were timed removed, by hand and at
FF alone. Nothing was changed or
rebuilt, and the cause of the over-long SRAM data chains and of the
clock-tree-stage repair of the receive bits was not traced into the
repair's scenes. The lane's own 593 hold buffers were counted but not
classified, since the chain sessions run on the top alone. Whether SRAM
writes during shift disturb a later capture, and whether ``hresetn`` needs
its removal check, were not examined. The power figures rest on the SRAM's
Liberty view and the limits' estimate, so they are estimates. The trace of
the lane's inputs used the SS libraries, and it follows combinational cells
only.
