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
ECO 1 (section 9).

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
the PHY clocks, as ``make clock-report`` gives it on the layout of the
fourth release 1.6 candidate (runs 59 and 60, ``runs/release16_drops.rst``).

=============== ======== =========== ============== =============================== ===============================
Clock           Period   Source      Uncertainty    Insertion at SS                 Insertion at FF
=============== ======== =========== ============== =============================== ===============================
``core_clk``    0.941 ns core PLL    8 / 30 ps      303 to 370 ps, mean 351 ps      170 to 211 ps, mean 203 ps
``rx_clk[i]``   1.600 ns PHY of      8 / 40 ps      165 to 169 ps, skew 4.0 ps      88 to 94 ps, skew 5.7 ps
                         lane ``i``
``tx_clk_a``,   1.600 ns transmit    8 / 40 ps      109 to 153 ps, skew 2.9 ps      55 to 84 ps, skew 2.3 ps
``tx_clk_b``             PLL                        in a lane, 1.5 ps in the top    in a lane, 1.3 ps in the top
``hclk``        5.000 ns fabric      10 / 150 ps    not balanced                    not balanced
=============== ======== =========== ============== =============================== ===============================

The ``core_clk`` skew of the same layout is given below by region. A lane
region holds the lane's registers, each half holds its buffer registers
and its four SRAMs, and the free branch holds the rest of the top.

=============== =============== ===============
Region          Skew at SS      Skew at FF
=============== =============== ===============
Block           66.5 ps         40.8 ps
Free branch     13.8 ps         9.9 ps
Each lane       3.7 ps          4.6 ps
Down half       60.4 ps         40.4 ps
Up half         61.3 ps         40.6 ps
=============== =============== ===============

Each regional gate's enable has the setup and hold slack below with
propagated clocks.

=============== =============== =============== =============== ===============
Gate            Setup at SS     Hold at SS      Setup at FF     Hold at FF
=============== =============== =============== =============== ===============
``u_cg_lane0``  535.9 ps        277.7 ps        721.4 ps        139.2 ps
``u_cg_lane1``  523.9 ps        287.9 ps        714.6 ps        144.2 ps
``u_cg_lane2``  564.6 ps        254.1 ps        729.3 ps        129.9 ps
``u_cg_lane3``  541.1 ps        273.0 ps        720.4 ps        139.9 ps
``u_cg_lane4``  513.1 ps        297.4 ps        706.7 ps        150.6 ps
``u_cg_lane5``  521.0 ps        291.3 ps        709.2 ps        149.0 ps
``u_cg_lane6``  565.3 ps        253.5 ps        729.7 ps        129.6 ps
``u_cg_lane7``  534.1 ps        279.0 ps        718.9 ps        141.3 ps
``u_cg_down``   509.9 ps        311.8 ps        703.9 ps        160.5 ps
``u_cg_up``     518.3 ps        306.1 ps        705.4 ps        158.5 ps
=============== =============== =============== =============== ===============

Every clock must run while any reset that reaches its domain is asserted.
A PHY that has no recovered clock on a lane (a lane that transmits, or one
without signal) should give its reference clock on ``rx_clk[i]``. If it
gives none, that lane's receive crossing stays held until the clock runs,
which is safe but delays the lane's rejoin. In ``shift`` mode every clock
root runs at 100 MHz.

The chip balances its ``core_clk`` tree to the mean arrival at the block's
registers, 351 ps at SS and 203 ps at FF, which the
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
``hresetn``         45 ns (9 ``hclk``)   the ``hclk`` side of the register slave and of the
                                         bridge; the core registers keep their values
=================== ==================== ==================================================

At power-up all of them are asserted together, with every clock running,
for at least 45 ns. Registers are then written through AHB-Lite, starting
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
``<level>_ss.lib``     timing model at SS, written in ``func`` mode
``<level>_tt.lib``     timing model at TT, written in ``func`` mode
``<level>_ff.lib``     timing model at FF, written in ``func`` mode
``<level>.v``          routed netlist with scan chains stitched, without fill
                       and tap cells
``<level>_supply.v``   the same netlist with ``VDD`` and ``VSS``
``<level>.spef``       extracted parasitics
``<level>_func.sdc``   the level's own constraints in ``func`` mode
``<level>_shift.sdc``  the level's own constraints in ``shift`` mode
``README.txt``         list of the files with sizes and checksums
====================== =========================================================

The lane's models carry a mode condition on the arcs that exist in one mode
only (section 5.1). The timing models are written from the constraints
without driving cells,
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

5.1 Mode conditions of the lane timing views
--------------------------------------------

The lane's timing views (``lane_slow.lib``, ``lane_typical.lib`` and
``lane_fast.lib``) are written from the lane's constraints in ``func`` mode,
one corner a session, and the top reads the same view in both modes. Some
lane inputs reach only the D pins of scan flops, which sample SI while
``scan_en`` is 1, and the scan inputs reach only SI pins. The setup and hold
arcs of these inputs therefore exist in one mode only, and each carries a
condition on the lane pin ``scan_en``, which is 0 in ``func`` and 1 in
``shift`` mode (``test_mode`` always has the same value). The condition is
written as ``when`` with a matching ``sdf_cond``. All other arcs are left as
the timing model writes them.

The arcs with a condition are listed below, with the count of setup and
hold arcs in each view.

==================================================== ========== ====== ============= ================================
Lane pins                                            Clock      Arcs   Condition     Mode
==================================================== ========== ====== ============= ================================
``phy_rx_data[63:0]``, ``phy_rx_valid``              rx_clk     130    ``!scan_en``  ``func`` only
``tx_data[63:0]``, ``tx_hdr``, ``tx_valid``          core_clk   132    ``!scan_en``  ``func`` only
``ctl_enable``, ``ctl_dir_tx``                       core_clk   4      ``!scan_en``  ``func`` only
``tx_cw_start``, ``tx_cw_idle``, ``tx_rst_n``        tx_clk     6      ``!scan_en``  ``func`` only
``scan_in[7:0]``                                     own chain  16     ``scan_en``   ``shift`` only
==================================================== ========== ====== ============= ================================

The remaining arcs keep no condition for the reasons below.

* ``core_rst_n`` reaches the non-scan flops of the core reset synchronizer
  in both modes (24 register inputs in ``func``, 8 in ``shift``).
* ``rx_rst_n`` reaches the clear pins of the receive reset synchronizer in
  ``func`` mode and is held at 1 by case analysis in ``shift`` mode, so its
  arc needs no condition.
* Every clock-to-output arc is launched by a register in both modes, and the
  clock pins' own arcs (pulse width, period, tree path) serve both modes.

The arcs are classified by ``make views-lane`` on the routed lane netlist.
The kit's flops are modelled as a multiplexer in front of an opaque
register, the mode's case analysis (``scan_en``, ``test_mode`` and, in
``shift`` mode, ``rx_rst_n``) is applied as constants, and the constants are
propagated. An arc exists in a mode when its pin still reaches a register
input of the arc's clock (or, for a clock-to-output arc, the output is still
driven by a register of that clock). The views are then rewritten with the
conditions, and the step fails if ``phy_rx_*`` arcs are not ``func`` only or
``scan_in`` arcs are not ``shift`` only, if an arc of a view is not
classified, or if an arc exists in neither mode. ``make mode-graph``
compares the hold checks that the timer finds from each lane input in each
mode with the classification. ``make selftest-checks`` shows both failing on
a lane whose first PHY capture flop is a plain flop, and the classification
failing with ``scan_en`` left free.

The timer must keep its default of ``sta_cond_default_arcs_enabled`` on. The
view has no arc without a condition beside a conditional one, so the lane's
conditions hold either way, but with the variable off the timer disabled
2,320 clock-to-output edges of the eight lanes and removed the 512
``func``-mode checks at the lanes' ``tx_data`` pins with the unconditioned
views too.

The lane's views in ``build/flow/lane/views`` and its hand-off views
(``lane_ss.lib``, ``lane_tt.lib`` and ``lane_ff.lib``) carry the same
conditions. They were seen to be honoured on the release 1.2 top by
OpenSTA, by the router's timer (one mode a session, and both modes in one
session as the layout flow loads them) and by the sign-off command (run
record "Mode conditions of the lane views", section 3). In ``shift`` mode
the 520 hold checks at the lanes' PHY receive pins vanish, and in ``func``
mode the 64 checks at the lanes' ``scan_in`` pins vanish, while the worst
setup and hold slacks stay as they were.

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
64 to 76                 ``core_clk``       top          161 to 162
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

7. Spare cells
==============

The top contains 20 groups of spare cells for a metal-only change, placed
on the grid that the Laramie-RTM floorplan gives in section 3.6. Each group
holds one cell of each kind below and one ``TIELOx1``, created in the LVT
flavour, which is the flavour of the top's flops and clock buffers. Every
logic input of a group is tied to the group's own tie cell, and every logic
output is left open. The kit has no two-input multiplexer, so ``AO22x1``
stands in for one: with the group's inverter on the select, Y = A1 A2 +
B1 B2 gives ``D0`` on A1 with the inverted select on A2, and ``D1`` on B1
with the select on B2. Barred cells are not used: the flow's list of cells
not to use excludes the ``xp`` and ``x1p`` sizes and every clock gate, and
the spare flop is the scan flop that the scan swap places.

========= ============== ======================== ==========================================
Kind      Cell           Instance                 Reason
========= ============== ======================== ==========================================
inv       ``INVx2``      ``spare_<r>_<c>_inv``    inversion, and the mux select
nand      ``NAND2x1``    ``spare_<r>_<c>_nand``   two-input gate, the smallest usable size
nor       ``NOR2x1``     ``spare_<r>_<c>_nor``    two-input gate, the smallest usable size
mux       ``AO22x1``     ``spare_<r>_<c>_mux``    2:1 mux with the inverter
buf       ``BUFx2``      ``spare_<r>_<c>_buf``    the port and repair buffer size, drives a
                                                  new wire of some length
flop      ``SDFHx1``     ``spare_<r>_<c>_flop``   the scan flop of the scan swap, output
                                                  ``QN``, already on a scan chain
tie       ``TIELOx1``    ``spare_<r>_<c>_tie``    holds the group's inputs low on the net
                                                  ``spare_<r>_<c>_low``
========= ============== ======================== ==========================================

Here ``<r>`` is the grid row from 0 at the south to 4 at the north, and
``<c>`` the column from 0 at the west to 3 at the east. The placed-cell
count (``scripts/placed_cells.py``) reports these 140 cells as their own
kind, ``spares``.

7.1 Spare flops
---------------

Every flop of the block must be on a scan chain of its domain
(Laramie-RTM specification, section 10), including a spare flop that a
metal-only change puts to use. Each spare flop is therefore built in place
as a ``core_clk`` scan flop, connected as below.

========= ==================================================================
Pin       Connection
========= ==================================================================
``CLK``   the ungated ``core_clk`` branch, whose tree the flow builds with it
``D``     the group's tie, so in operation the flop captures 0
``SE``    ``scan_en``
``SI``    the chain net just ahead of the nearest ungated ``core_clk`` scan
          flop, from that flop's previous stage or ``scan_in``
``QN``    that flop's ``SI``
========= ==================================================================

The spare is thus one more stage of that chain, and the chain keeps its
clock and its shift. The layout flow stitches each spare flop when it
creates the group (``flow/scripts/spares.tcl``), after the first placement
and the scan stitch, and adds its chain to the stitch report. In the release
1.5 layout the spares sit on chains 64, 65, 66, 67, 71, 72, 74 and 75, at
most five on one chain, and each joins its chain 0.3 to 43.3 um from the
flop that it precedes.

A change that uses a spare flop keeps ``CLK``, ``SE``, ``SI`` and ``QN`` as
they are. It takes ``D`` off the tie and connects it to the new logic, and
connects the new loads to ``QN``, which also goes on feeding the next stage
of the chain. The chain then needs no new stitch, its length and inversion
do not change, and the scan patterns stay valid. A function that needs a
gated clock moves ``CLK`` to a leaf of that region's ``core_clk`` tree,
which keeps the flop in the chain's domain. The spare flops carry no
``dont_touch``, because the clock tree builder stops on a ``dont_touch``
flop. Power recovery after the tree may move a spare flop to another
threshold flavour of the same footprint.

7.2 Other spares and the checks
-------------------------------

Every spare but the flops has ``dont_touch``, so no repair resizes,
buffers or removes it. A change that uses one must clear its
``dont_touch`` first, take the inputs that it needs off the tie net and
connect them. Unused inputs stay on the tie. Each tie carries more loads
than the resizer's tie repair would give one, and the resizer warns of the
20 spare ties at each repair and leaves them shared, as intended.

``make check-spares-retimer`` checks the grid of the final top layout
(``SPARES_DEF`` names another DEF). It fails when a planned spare is
missing, unplaced or of another cell, when a logic input is on no net or on
a net that its tie cell does not drive alone, or when a logic output
reaches another pin. For a spare flop it fails when ``D`` is not on the
tie, when ``CLK`` is not driven from the ``core_clk`` pin through buffers
alone, when ``SE`` is not on ``scan_en``, when ``SI`` comes from neither a
scan flop's ``QN`` nor ``scan_in``, or when ``QN`` reaches anything but a
scan flop's ``SI`` or ``scan_out``, hold buffers on the way allowed. ``make
selftest-spare-cells`` passes a one-row plan and fails each of seven damaged
copies of it, among them a spare flop off its chain and one behind a clock
gate. ``make scan-shift-retimer`` shifts every chain with the spares in it.
Both pass on the release 1.5 layout, which closes DR-57.

8. Power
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

9. Release 1.2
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

9.1 Release 1.3
---------------

Release 1.3 (commit 41fe041, ``doc/release.rst``, section 8) lays the top
out again for area and power on the function of release 1.2. The pins, pin
order, outline and the top's LEF pins are unchanged: the routed DEF of
release 1.3 has the same 1,326 pins, at the same places and on the same
layers, and the same die area as release 1.2's. For the chip it changes the
following.

=========================== =========================================================
Item                        Change from release 1.2
=========================== =========================================================
GDS, netlist, SPEF          from the new layout, ``build/views/retimer/``
Liberty (SS, TT, FF)        from the new layout; each view is written in a session of
                            its own corner, from constraints without driving cells
Lane timing views           arcs that exist in one mode carry a condition on
                            ``scan_en`` (section 5.1); a flat analysis of the chip
                            leaves out the same paths in each mode
SRAM clocks                 each SRAM port has its own clock gate, enabled by the
                            port's enable, and the SRAMs are clocked ahead of the
                            partitions that write them
Spare cells                 140 cells in 20 groups, named ``spare_<r>_<c>_<kind>``
                            (section 7); their inputs are tied and outputs open
Power at the workload       93.7 mW for the whole block, an estimate that rests on
                            the SRAM's typical-only view (126.6 mW in release 1.2)
Static IR drop of the top   1.18% (VDD) and 0.97% (VSS) from the bump array
                            (1.67% in release 1.2)
=========================== =========================================================

9.2 Release 1.4
---------------

Release 1.4 is the layout of release 1.3, rebuilt from the same files, with
a testbench that checks more of the specification (``doc/release.rst``,
section 9). The views, pins and figures of section 9.1 stand. The new checks
found one fault of the set reader (DR-65): ``START_FILL`` and ``CREDITS``
take effect at once when written while a set runs, where the interface
specification, section 5.3, holds them until the next set start or join. A
write then brings a skip repeat with no clock offset, and the latency can
stay above its bound. Release 1.5 holds both in the set readers (section
9.3).

9.3 Release 1.5
---------------

Release 1.5 changes the set readers and the register block. For software
the changes are the ones below.

=========================== =========================================================
Item                        Change from release 1.4
=========================== =========================================================
``START_FILL``, ``CREDITS`` taken at the set start and kept by the running set and
                            every lane that joins it, so they may be written at any
                            time (interface specification, section 5.3, DR-65)
``CREDITS`` write           clamped to the reset value (11, or ``DEPTH`` where that
                            is smaller) at least, where release 1.4 accepted 1 and
                            up, and the reset value is 11 where it was 10 (DR-69)
``OFFSET_i``                programmed offset in bits 3:0 and offset in force in bits
                            11:8, both 4-bit two's complement from -8 to +7 (interface
                            specification, section 5.5, DR-51). Bit 3 is now
                            significant, so software that wrote -1 as 0x7 must write
                            0xF
``CTRL.ENABLE`` at 0        a lane out of its set no longer holds back skip drops, so
                            the running lanes keep their level with the enable low
                            (interface specification, section 5.2, DR-48)
=========================== =========================================================

9.4 Release 1.6
---------------

The lane gains four pins in the ``tx_clk`` domain beside ``tx_cw_start``, so
the lane's views and its placement in the top change (section 2).

=========================== =========================================================
Pin                         Change
=========================== =========================================================
``tx_cw_idle``              input from ``tx_port``, timed as ``tx_cw_start``; high on
                            a boundary at which the lane starts an own codeword
``tx_start_ready``          output to ``tx_port``, combinational from the transmit
                            FIFO's head; the lane keeps 0.39 ns of it against the
                            crossing bound, and the top has 0.55 ns to ``tx_port``
``tx_cw_skip``              input from ``tx_port``, timed as ``tx_cw_start``; high on
                            a boundary whose own codeword is a skip
``tx_forwarding``           registered output to ``tx_port``, 0.55 ns for the top
=========================== =========================================================

The latency bound of 30 ns holds with every synchronizer at its nominal
delay, and the workload's latency is that of release 1.5 (22.58 ns at most).
Each synchronizer may take up to two more cycles of its capturing clock.
The receive pointer's crossing then adds up to 1.9 ns and the restart
toggle's up to 3.2 ns, while a slow transmit pointer moves the restarted
boundary, which waits for each lane's first header and the word behind it.
The reference model's worst case is 29.75 ns, and the slow_crossings run
stays within 30 ns at the bench's own seed, at most 28.80 ns with every
crossing slow, and at seeds 1 to 12. A set start held
by a crossbar apply or a reversal step adds one or two core cycles, which
with both crossings slow reaches 30.69 to 31.63 ns in the reference model
(DR-74). It happens only when an apply or a reversal step falls on the
cycles of a start. At FIFO depth 8
the credits do not cover the slow credit loop, and the transmitters
underflow with every crossing slow (specification, section 5.1).

10. Known limits and open items
===============================

In the fourth release 1.6 candidate (commit 81254b0) the lane is signed off
(SIGNOFF PASS, run 59). The top is SIGNOFF OPEN (run 60), because its goals
and mutants are missed, so the candidate is not released and release 1.5
stays the released design. Every bench run passes on the RTL and on the
netlists of both levels. The open items are listed below, and
``signoff/pending`` gives each with its figure.

======================== =============================================================
Item                     State
======================== =============================================================
Top cells and area       15,211 placed cells and 2,121.8 um2 against goals of 14,200
                         and 1,990 um2
Top mutants              24 of 30 against 26, 19 of 20 in control logic; three
                         survivors equivalent by ``make prove-idle-lanes``, which
                         sign-off's proof leaves undecided, and three read as
                         unobservable
Top SRAM leads           SRAM 3 at 29.4 ps at SS against 30 ps, and SRAMs 3 and 7
                         at 15.4 and 18.3 ps at FF against 22 ps
Slow crossings           a start held by the sequencer adds up to two core cycles,
                         31.63 ns in the reference model (DR-74)
Slow crossings, depth 8  the transmitters underflow, since 8 credits do not cover
                         the slow credit loop (specification, section 5.1)
Pointer model            ``make model`` fails: the Murphi pointer model's clean run
                         stops on a transmit underflow, not settled as a model
                         artifact or a credit margin
Seed regression          3 of 156 runs fail on testbench expectations
Low mark, reset chains   estimates only (DR-76, DR-77)
SRAM timing              typical-only model with a 10% derate, so SRAM paths and
                         power are estimates
Capture and at-speed     not constrained or checked
======================== =============================================================
