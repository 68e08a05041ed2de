============================
Top PHY strips kept to ports
============================

1. Cause
========

The PHY strips of the top have had rows with a tap at each end since the
port buffering was added (design review, DR-34). Nothing kept other cells
out of these rows. The floorplan check failed on the placed top of run 12:

.. code-block:: text

   FAIL  keep-outs: only taps and port buffers in the PHY strips  (_12544_ rebuffer2450 rebuffer2452 rebuffer2456)

``_12544_`` is the inverter that drives ``tx_rst_n`` of ``u_lane6`` and
``u_lane7``, and the partition pin it drives lies on the outer edge. The
routed top of run 12 held 1,011 cells in the strips besides the taps, the
port buffers and fill: 998 hold buffers, 8 receive clock buffers, 4 repair
buffers and that inverter. Most of the hold buffers sit on the PHY receive
bits, which need hold in shift mode.

2. Fix
======

``flow/scripts/strips.tcl`` covers every strip row with hard placement
blockages, except under the row's taps and the port buffers. Each port
buffer of a west or east pin beside a partition is moved to the free sites
nearest the die edge in the strip row closest to its pin, and is set FIRM.
A port buffer already standing alone in a strip row stays where it is,
because hold repair can later put a buffer between it and its pin. The
script runs before the first placement, after timed placement (where the
port buffers are made), before detailed placement, after the receive clock
buffers are made before the tree, and after global routing, where the
other blockages are removed. The routed repair removes the strip blockages
only before its fill, so that fill joins the port buffers' wells to the
taps at the row ends. The receive clock buffer beside each ``rx_clk`` pin
is now named ``rx_clk_<i>_port_buffer``.

With the strips blocked, the tree came out differently. The clock buffer
of ``u_sram5`` copied a BUFx4 leaf, and its pins were clocked at 429.8 ps
at SS, 24 ps after the latest partition register (block skew 104.6 ps).
Timing repair also left an INVx1 on 133 scan enable pins, and sign-off read
11 of them over the slew limit (0.3656 against 0.32 ns). After the top's
tree repair, every SRAM clock buffer is now at least a BUFx10 (two were
raised), and the scan enable tree is repaired once more with the test
controls free.

3. Results
==========

The top was rebuilt from its floorplan with the lane and its views of run
10 unchanged, at eight threads. The table below compares run 12 with this
run. Clock figures come from ``make clock-report-retimer``, with the SRAM
clock pins among the sinks, and run 12's layout was timed again with the
same report.

======================================  ====================  ====================
Figure                                  Run 12                Run 13
======================================  ====================  ====================
Strip cells, placed top (check)         4 (fail)              0 (pass)
Strip cells, routed top, fill aside     1,011                 8 rx_clk port buffers
core_clk block skew, SS                 66.8 ps               82.8 ps
core_clk block skew, FF                 47.5 ps               49.0 ps
Worst region skew, SS                   53.3 ps (up)          68.8 ps (up)
Flow setup and hold after routed repair +2.6 and +8.0 ps      +78.5 and +8.1 ps
Sign-off setup WNS (func, SS)           +13.2 ps              +92.2 ps
Sign-off hold WNS (FF)                  +4.0 ps               +7.3 ps
Global route wire length                267,185 um            296,787 um
Placed cells, taps and fill aside       16,420                16,604
Router violations                       0                     0
======================================  ====================  ====================

The timing checks of sign-off all pass (``build/signoff/strips_timing``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.9412 setup_slack_ns=0.092241 hold_slack_ns=0.00731

The hold buffers that used to sit in the strips are now placed in the
channels between the partitions, so the wire length grew by 11%.

4. Open points
==============

The floorplan check passes on the placed top. On the final DEF it still
fails two items, and neither is a cell that the flow put in a strip:

.. code-block:: text

   FAIL  keep-outs: only taps and port buffers in the PHY strips  (FILLER_100_29 FILLER_100_3710 FILLER_100_3732 FILLER_100_3742)
   FAIL  keep-outs: hold buffer room at every SRAM pin edge  (0 of 8)

The check counts the 4,992 fill cells of the strips. This fill is needed,
because the well of a port buffer must reach a tap. The SRAM blockages are
removed after global routing, as DR-34 asks. The check also matches the
port buffer names from their start, so ``rx_clk_<i>_port_buffer`` is not
taken as a port buffer. With fill left aside, only these 8 buffers remain
in the strips of the final DEF.

The stage stamps do not yet list ``strips.tcl`` and
``retimer_global_route_done.tcl``, so a change to them alone does not rerun
the top. Of sign-off, only the timing checks and the placement check
(``build/signoff/strips_placement``, which holds every cell within reach of
a tap along its wells) ran. DRC, LVS, antennas, the drop and flat timing
were not run on this layout.
