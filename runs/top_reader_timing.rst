==========================================
Set reader timing and the buffer bench runs
==========================================

1. Runs
=======

The top was synthesized at the slow corner (``make synth-retimer``, with
the script's thread count set to 1 in a copy under the build folder) on the
RTL before and after the buffer and sequencer changes of this record. The
testbench ran all twelve runs of the design description in the simulator
(``make sim``) after the last change, and ``make model`` was run again. The
placement and the sign-off command were not run on the new netlist.

2. Timing
=========

Before the change every failing core_clk endpoint was in a set reader. The
worst path ran from the read pointer through the boundary decode, the step
decision and the credit count::

    Endpoint u_ebuf_read_down.avail[2][2]$_SDFFE_PP0P_/D, slack -51.6199
    Startpoint u_ebuf_read_down.rptr[1]$_SDFFE_PP0P_/CLK, rising edge of core_clk
    Endpoint u_ebuf_read_down.used_q[2]$_SDFF_PP0_/D, slack -40.4536
    Startpoint u_core_regs.credits[2]$_SDFFE_PP0P_/CLK, rising edge of core_clk

Intermediate runs showed the same logic from the other side: membership
from the sequencer into the start flags and offsets, the reference lane into
the give-up flag, and the join offset through two adders. Each path was cut
at its cause, and no register was added between the SRAM and the crossbar:

* The boundary and last-word flags, and the slot under read for the
  writers' overflow test, are kept as flops updated with the pointer.
* A step's credit leaves the count one cycle later, and the credit test
  allows for the credit in flight.
* Membership, the lowest member and the measure's reference lane are
  registered in the reader. The join offset adds a registered base.
* The credits in use are registered per lane before their maximum, and the
  fill is delayed by the same cycle. A first version without the delayed
  fill read the level one word low after each step and repeated a skip in
  the workload run with no clock offset.

The figures are given below.

================================= ============= =============
Figure                            Before        After
================================= ============= =============
Worst setup, core_clk             -51.6 ps      +38.4 ps
Worst setup, tx_clk_a             +837.6 ps     +428.7 ps
Worst setup, hclk                 +814.0 ps     +815.0 ps
Cells, top                        10,364        11,069
================================= ============= =============

After the change the worst core_clk paths end on the readers' skip flags
(+38.4 to +80.0 ps) and slot base (+90.0 ps). The tx_clk figure fell with
the restart logic of ``tx_port`` and keeps a wide margin.

3. Testbench
============

Every run passed after the last change, with the figures below.

================= ======= ==========================================
Run               Result  Figures
================= ======= ==========================================
workload          PASS    120.00 Gb/s wide, 40.00 Gb/s lane, 22.58 ns
symmetric         PASS
reversal          PASS
skew              PASS
ppm_plus          PASS
ppm_minus         PASS
lockloss          PASS
ahb               PASS
reset_alone       PASS
reset_min         PASS
reset_all         PASS
join_late         PASS
================= ======= ==========================================

The models gave the results of section 6.9 again: reversal 57,576 states
with no error, pointers 13,054,332 states with no error in 226 s, and each
planted fault reported. The models did not change. They leave out a lane
that leaves its set, so the leave on a lost header (section 6.6) and the
registered membership of the readers are covered by the testbench alone.

The faults found on the way and their fixes are in the specification
(sections 6.1, 6.5 and 6.6) and in the design review record (DR-12, DR-18
and DR-23).
