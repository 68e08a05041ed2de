=============================
Laramie-RTM integration notes
=============================

1. Block
========

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7, delivered as one
hardened block that contains eight hardened lane partitions and the top
level. Its outline is computed by the floorplan generator from the
synthesized netlists, and the current figures, at a FIFO depth of 24, are
given in the Laramie-RTM floorplan document, section 6. The ports,
registers and behaviour at the ports are given in the Laramie-RTM interface
specification. Which tool runs each step of the flow is listed in the
Laramie-RTM tool flow document.

2. Clocks
=========

The chip provides the clocks below. Each is within 300 ppm of nominal, and
every pair is asynchronous.

=============== =========== ================================================ ==========================
Clock           Frequency   Source                                           Pin
=============== =========== ================================================ ==========================
``core_clk``    1.0625 GHz  core PLL, on the chip's balanced core tree       south edge, centre
``rx_clk[i]``   625 MHz     recovered by the PHY of lane ``i``               west (0 to 3) or east
                                                                             (4 to 7), at the lane
``tx_clk_a``    625 MHz     port A transmit PLL                              west edge, mid-stack
``tx_clk_b``    625 MHz     port B transmit PLL                              east edge, mid-stack
``hclk``        200 MHz     fabric clock                                     north edge
=============== =========== ================================================ ==========================

Every clock must run while any reset that reaches its domain is asserted.
A PHY that has no recovered clock on a lane (a lane that transmits, or one
without signal) should give its reference clock on ``rx_clk[i]``. If it
gives none, that lane's receive crossing stays held until the clock runs,
which is safe but delays the lane's rejoin.

In ``shift`` mode every clock root runs at 100 MHz.

3. Resets
=========

The four resets are active low and may be asserted and released at any time
and in any order. Each is synchronized inside the block, and the minimum
lengths below cover every crossing that the reset must clear (the
specification, section 2.2, gives the derivation).

=================== =================== ============================================
Reset               Minimum length      Note
=================== =================== ============================================
``core_rst_n``      40 ns (8 ``hclk``)  after release the block is in the symmetric
                                        configuration and no set runs until
                                        ``CTRL.ENABLE`` is written
``rx_rst_n[i]``     25.6 ns (16 rx)     the lane rejoins its set after lock
``tx_rst_n_a``,     25.6 ns (16 tx)     the port's transmitters restart on one
``tx_rst_n_b``                          codeword phase and are fed again from
                                        their set's next codeword boundary
``hresetn``         40 ns (8 ``hclk``)  the AHB-Lite master may start in the first
                                        cycle after release
=================== =================== ============================================

At power-up all four are asserted together with every clock running for at
least 40 ns. Registers are then written through AHB-Lite, starting when
``BRIDGE[0]`` reads 1. ``CREDITS`` must not be written below its reset
value, which the credit round trip needs for the full word rate
(Laramie-RTM specification, section 6.3).

4. Timing at the boundary
=========================

The PHY data budgets count from the clock pin of the block. ``rx_clk[i]``
comes from the PHY with its data, and ``tx_clk_a`` and ``tx_clk_b`` go to the
PHY directly, so the PHY's own clock paths to the block's pins must match
what the budgets assume.

================= ===================================================================
Interface         Budget
================= ===================================================================
PHY receive       input delay 1.040 ns max, 0.120 ns min, from ``rx_clk[i]`` at the
                  block pin
PHY transmit      output delay 1.040 ns max from ``tx_clk_a`` or ``tx_clk_b`` at the
                  block pin, and 0.100 ns of hold at the PHY
``lane_dir``,     output delay 0.420 ns from the mean ``core_clk`` arrival at the
``lane_state``    block's registers
AHB-Lite          input and output delay 2.250 ns from ``hclk``
================= ===================================================================

The ``lane_dir`` and ``lane_state`` budget assumes that the PHY's control
registers are on the chip's balanced ``core_clk`` tree. Their clock must
arrive at the same time as the mean arrival inside the block, which is
about 490 ps after the block's ``core_clk`` pin (at most 595 ps). The chip
team balances its tree to the figure given in the block's per-region clock
report at SS and FF. The block's own outputs then leave 0.491 ns for clock
to output and wire, with the registers placed beside their south-edge pins.

The PHY must follow ``lane_dir`` and ``lane_state``. The block changes
``lane_dir[i]`` only while lane ``i`` is in the OFF state, so the PHY turns
its driver or receiver around while no data passes on that lane.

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

The block has 80 scan chains. Chain ``k`` of lane ``i`` is ``scan_in[8i+k]``
to ``scan_out[8i+k]``, and the top's 16 chains are bits 64 to 79. Each chain
holds at most 600 flops of one clock domain and is shifted by that domain's
clock. The chain lengths and their domains are listed in the scan report of
the hand-off.

=========== =============== =========================================================
Mode        Settings        Behaviour
=========== =============== =========================================================
``func``    ``scan_en`` 0,  normal operation
            ``test_mode`` 0
``shift``   ``scan_en`` 1,  every clock at 100 MHz, regional clock gates open, reset
            ``test_mode`` 1 synchronizers bypassed, every reset input held high
=========== =============== =========================================================

Only shift mode is constrained and checked. The capture cycle and at-speed
test are not covered by the block's constraints. ``scan_in`` and
``scan_out`` have 4.0 ns of input and output delay against the 10.0 ns shift
period.

7. Power
========

The block has one supply pair, VDD and VSS, on the top's vertical M7 straps
over the whole die. The static IR drop limit of 3% per rail at 0.63 V is
shared as 1.0% inside each lane and 2.0% at the top, counted from the M7
straps. The chip's own grid drop to those straps comes on top of it. Each of
the eight SRAMs is counted at 3 mW, which rests on an abstract SRAM model
and is an estimate. The block's power is measured with the activity of the
testbench's sustained workload run and is given in the README's table of
results.
