=============================
Laramie-RTM integration notes
=============================

1. Block
========

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7, delivered as one
hardened block (``retimer``) that contains eight hardened lane partitions
(``lane``) and the top level. The die is 204.768 x 246.240 um and each
partition is 79.974 x 53.190 um (Laramie-RTM floorplan, section 6). The
ports, registers and behaviour at the ports are given in the Laramie-RTM
interface specification. The figures in these notes come from the closing
build of release 1.2, runs 25 to 27 of ``runs/README.rst``
(``runs/eco1.rst``), and the release database is the layout of functional
ECO 1 (section 8).

2. Pins
=======

The pin groups of the block are listed below with the clock that times
them, their budget in ``func`` mode and the die edge that holds them.
Budgets count from the clock pin where the clock travels with the data, and
from the mean clock arrival inside the block otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 16 40 18

   * - Pins
     - Clock
     - Budget (``func``)
     - Edge
   * - ``phy_rx_data``, ``phy_rx_valid``
     - ``rx_clk[i]``
     - input 0.120 to 1.040 ns from the ``rx_clk[i]`` pin
     - west (lanes 0 to 3), east (4 to 7)
   * - ``phy_tx_data``
     - ``tx_clk_a``, ``tx_clk_b``
     - output 1.040 ns max from the port's ``tx_clk`` pin, 0.100 ns hold at the PHY
     - west, east
   * - ``rx_clk``, ``rx_rst_n``
     - own
     - clock and asynchronous reset of each lane
     - beside the lane
   * - ``tx_clk_a``, ``tx_rst_n_a``
     - own
     - clock and asynchronous reset of port A
     - west, middle
   * - ``tx_clk_b``, ``tx_rst_n_b``
     - own
     - clock and asynchronous reset of port B
     - east, middle
   * - ``core_clk``
     - own
     - from the chip's balanced core tree
     - south, centre
   * - ``core_rst_n``
     - asynchronous
     - one ``core_clk`` period to its synchronizer
     - south
   * - ``lane_dir``, ``lane_state``
     - ``core_clk``
     - output 0.420 ns from the mean arrival
     - south
   * - ``ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - input 0 to 2.250 ns
     - north
   * - ``ahb_*`` outputs
     - ``hclk``
     - output 0 to 2.250 ns
     - north
   * - ``hclk``
     - own
     - fabric clock
     - north
   * - ``scan_en``, ``test_mode``
     - none
     - 0 in ``func``, 1 in ``shift``
     - south
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 4.0 ns in ``shift`` mode against 10.0 ns
     - south

The ``lane_dir`` and ``lane_state`` budget assumes that the PHY's control
registers are on the chip's balanced ``core_clk`` tree and are clocked at
the mean arrival inside the block (section 3). The block changes
``lane_dir[i]`` only while lane ``i`` is in the OFF state, so the PHY turns
its driver or receiver around while no data passes on that lane.
``hresetn`` is released synchronously to ``hclk``, as the AHB protocol
requires, and is timed with the other AHB inputs.

3. Clocks
=========

The chip provides the clocks below. Each is within 300 ppm of nominal and
every pair is asynchronous. The uncertainty is the specification's, for
hold and setup. Insertion is from the block's pin to the registers, with
the lane's own tree included for core_clk, and from the partition pin for
the PHY clocks, as ``make clock-report`` gives it on the closing build
(commit c0d01c1, ``runs/closure_second.rst``).

=============== ======== =========== ============== =============================== ===============================
Clock           Period   Source      Uncertainty    Insertion at SS                 Insertion at FF
=============== ======== =========== ============== =============================== ===============================
``core_clk``    0.941 ns core PLL    8 / 30 ps      360 to 409 ps, mean 391 ps                     207 to 238 ps, mean 225 ps
``rx_clk[i]``   1.600 ns PHY of      8 / 40 ps      174 to 178 ps                       96 to 101 ps
                         lane ``i``
``tx_clk_a``,   1.600 ns transmit    8 / 40 ps      106 to 157 ps                       61 to 82 ps
``tx_clk_b``             PLL
``hclk``        5.000 ns fabric      10 / 150 ps    not balanced                    not balanced
=============== ======== =========== ============== =============================== ===============================

Every clock must run while any reset that reaches its domain is asserted.
A PHY that has no recovered clock on a lane (a lane that transmits, or one
without signal) should give its reference clock on ``rx_clk[i]``. If it
gives none, that lane's receive crossing stays held until the clock runs,
which is safe but delays the lane's rejoin. In ``shift`` mode every clock
root runs at 100 MHz.

The chip balances its ``core_clk`` tree to the mean arrival at the block's
registers, 391 ps at SS and 225 ps at FF, which the
``lane_dir`` and ``lane_state`` budget assumes. ``make clock-report`` gives
these figures with the skew of each of the ten gated regions, the ungated
branch and each regional gate's enable slack.

4. Resets
=========

The resets are active low and may be asserted and released at any time
and in any order, except that ``hresetn`` is released on an ``hclk`` edge.
Each is synchronized inside the block. The minimum lengths below cover
every crossing that the reset must clear (Laramie-RTM specification,
section 2.2).

=================== ==================== ==================================================
Reset               Minimum length       Clears
=================== ==================== ==================================================
``core_rst_n``      40 ns (8 ``hclk``)   every ``core_clk`` register and the core side of
                                         each crossing; afterwards the block is in the
                                         symmetric configuration and no set runs until
                                         ``CTRL.ENABLE`` is written
``rx_rst_n[i]``     25.6 ns (16 rx)      the receive side of lane ``i``; the lane rejoins
                                         its set after lock
``tx_rst_n_a``,     25.6 ns (16 tx)      ``tx_port`` and the transmit side of the port's
``tx_rst_n_b``                           four lanes; the set that feeds the port stops and
                                         starts again as at any set start
``hresetn``         40 ns (8 ``hclk``)   the ``hclk`` side of the register slave and of the
                                         bridge; the core registers keep their values
=================== ==================== ==================================================

At power-up all of them are asserted together, with every clock running,
for at least 40 ns. Registers are then written through AHB-Lite, starting
when ``BRIDGE[0]`` reads 1. A transfer that starts in the first two ``hclk``
cycles after ``hresetn`` rises is held with wait states and then performed.

5. Hand-off views
=================

Both levels are delivered with the views below, which ``make views`` writes
from the final layout of each level into ``build/views/<level>/``. The lane
views are used inside the top, and the chip uses the top's views. Each
timing view and each mode is written in a session of its own, so a view
carries the clock to output of its own corner only.

====================== =========================================================
File                   Content
====================== =========================================================
``<level>.gds``        layout, merged with the kit's cells and, at the top, the
                       routed lane
``<level>.lef``        abstract with pins, blockages and supply pins on M5
                       (lane) and M7 (top)
``<level>_ss.lib``     timing model in ``func`` mode at SS
``<level>_tt.lib``     timing model in ``func`` mode at TT
``<level>_ff.lib``     timing model in ``func`` mode at FF
``<level>.v``          routed netlist with scan chains stitched, without fill
                       and tap cells
``<level>_supply.v``   the same netlist with ``VDD`` and ``VSS``
``<level>.spef``       extracted parasitics
``<level>_func.sdc``   the level's own constraints in ``func`` mode
``<level>_shift.sdc``  the level's own constraints in ``shift`` mode
``README.txt``         list of the files with sizes and checksums
====================== =========================================================

The timing models are written from the constraints without driving cells,
because a model would otherwise count the driving cell into every arc.
ASAP7 has one extraction rule set, so the one SPEF serves all three corners.
The SDC files are written from the committed constraints on the routed
layout at SS. A port budget that counts from the mean clock arrival is
written with the register nearest that mean at SS as its reference pin.
The receive clocks reach no register of the top, so the top's PHY receive
budgets in ``shift`` mode count from the clock edge at the pin. Port
drivers and loads (``set_driving_cell``, ``set_input_transition`` and
``set_load``) are left out, because the chip sets them.

The SRAM has a typical timing model only, which the top uses unchanged at
every corner with a 10% cell derate. The figures of paths through the SRAMs
in the top's Liberty views are therefore estimates, and each of those files
opens with a comment that says so, as does ``README.txt``. The kit's SRAM
has no layout either, so the top's GDS holds ``fakeregfile_128x64`` as an
empty cell, and the memory layout must be merged by the chip.

``make check-views`` reads every view of both levels back. The LEF, Liberty
and SDC files must parse, the netlists must link against the kit's LEF and
Liberty and the lane views, and the block's LEF and Liberty pins must match
the netlist's ports. Every net of the SPEF that has a load must carry
parasitics. Nets that have a driver and no load (unused full-adder outputs
and lane status outputs) are not routed and are only counted. The GDS must
hold the level as its top cell, no smaller than the LEF outline. The check
fails on a missing view, a parse error or an unannotated net, and
``make check-views-case`` shows it failing on a lane SPEF cut short.

6. Scan
=======

The block has 80 scan chains, each of one clock domain and shifted by that
domain's clock. Chain ``k`` of lane ``i`` is ``scan_in[8i+k]`` to
``scan_out[8i+k]``, and the top's own chains are bits 64 to 79. The chains
and their lengths are listed below, from the scan shift check of the
closing build. SDFH flops have only an inverted output, so a chain
that passes an odd number of them delivers its pattern inverted.

======================== ================== ============ ================
Chains                   Clock              Per lane     Flops a chain
======================== ================== ============ ================
``8i``                   ``tx_clk``         1            119
``8i+1`` to ``8i+3``     ``core_clk``       3            598 to 599
``8i+4`` to ``8i+7``     ``rx_clk[i]``      4            460
64 to 76                 ``core_clk``       top          156 to 157
77                       ``hclk``           top          117
78, 79                   ``tx_clk_a``,      top          7
                         ``tx_clk_b``
======================== ================== ============ ================

The test controls take the values below in each mode.

=========== ============ ============= ==============================================================
Mode        ``scan_en``  ``test_mode`` Behaviour
=========== ============ ============= ==============================================================
``func``    0            0             normal operation
``shift``   1            1             every clock at 100 MHz, regional clock gates open, reset
                                       synchronizers bypassed, every reset input held high
=========== ============ ============= ==============================================================

Only shift mode is constrained and checked. The capture cycle and at-speed
test are not covered by the block's constraints. ``scan_in`` and
``scan_out`` have 4.0 ns of input and output delay against the 10.0 ns
shift period, and the PHY pins take the same 40% of the shift period.

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS`` at 0.63 V, on the top's
vertical M7 straps over the whole die. The lanes' grids end on M5 and are
joined by the top's M6 and M7 straps. The static IR drop limit of 3% per
rail is shared as 1.0% inside each lane and 2.0% at the top. The drop
analysis feeds the top from a checkerboard bump array of 50 um pitch with
16 um pads, alternating ``VDD`` and ``VSS``, with three feed points on each
M7 strap under a pad. The chip's own drop to its bumps comes on top.

=============== ============= ================ ================================
Level           Supply pins   Layer            Static drop (limit)
=============== ============= ================ ================================
``lane``        VDD, VSS      M5 straps        0.25% (1.0%)
``retimer``     VDD, VSS      M7 straps        1.66% (2.0%)
both                                           1.91% (3.0%)
=============== ============= ================ ================================

Each of the eight SRAMs is counted at 3 mW, which rests on an abstract SRAM
model and is an estimate. The block's power is measured with the activity
of the testbench's sustained workload run: 6.1 mW for each lane and 126.5 mW for the whole block, the lanes and the SRAM estimate included (runs 19 and 20).

8. Release 1.2
==============

Release 1.2 is release 1.1 with functional ECO 1 on the routed top
(``doc/eco1.rst``, ``runs/eco1.rst``). The lane is unchanged. For the chip,
the changes are the ones below.

======================== =============================================================
Item                     Change from release 1.1
======================== =============================================================
Pins, pin order, outline none; sign-off holds them to the released layout (frozen)
LEF, SDC                 the same files as release 1.1's
GDS, netlist, SPEF       from the ECO layout, ``build/views/retimer_eco1/``
Liberty (SS, TT, FF)     from the ECO layout; arcs differ by the load of the moved
                         wires only, since no port's logic changed
``OFFSET_i[10:8]``       reads zero unless the lane's set runs and reads the lane
                         (interface specification, section 5.5)
``CTRL.OFFSET_MANUAL``   a set now starts with manual offsets, and a lane that joins a
                         running set is measured (sections 5.2 and 6.2)
Late join                a join repeat is paid back by a drop at the next skip group
                         at which no lane lies below the return mark (section 6.4)
Scan                     the six ``base_prog`` flops are gone from their chains, so two
                         chains of the top are three flops shorter, and the ECO's
                         14 new flops are not on a chain
======================== =============================================================

Software that uses manual offsets must keep each lane's offset within -4 to
+3 codewords of the set's first lane, because ``OFFSET_i`` holds three bits
of the four-bit offset in force (DR-51). ``CTRL.ENABLE`` must stay at 1
while a set runs with a lane out of it, or no drop is made (DR-48).

9. Known limits and open items
==============================

The lane is signed off. The whole runs of the top and of the ECO are
SIGNOFF OPEN, and the block is not signed off. The open items are listed
below, and ``signoff/pending`` gives each with its figure.

======================== =============================================================
Item                     State
======================== =============================================================
Top and ECO mutants      24 and 23 of 30 caught against 26; two survivors sit in lane
                         7, which never receives, and the others change nothing that
                         the specification defines at the ports (``runs/mutants.rst``)
SRAM timing              typical-only model with a 10% derate, so SRAM paths and
                         power are estimates
Manual offsets           offsets outside -4 to +3 codewords cannot be programmed or
                         read back in full (DR-51)
``CTRL.ENABLE`` at 0     no drop is made while a lane is out of its set (DR-48)
Capture and at-speed     not constrained or checked
======================== =============================================================
