==================================
Lane size and clock-crossing depth
==================================

1. Run
======

The lane was synthesized at the slow corner with every clock-crossing FIFO
depth that the specification accepts (``FIFO_DEPTH`` even, 8 to 24), on the
lane RTL of the first complete netlist, with LVT cells only. The cell count
is that of the synthesized netlist. Placed counts were estimated with a
factor of 1.15, which the first placed lane at depth 16 gave (9,122
synthesized and 10,402 placed cells, taps left out).

2. Results
==========

The counts are below.

====== ============ ======= ===================
Depth  Cells        Flops   Placed (estimate)
====== ============ ======= ===================
8      5,755                6,600
10     6,725                7,700
12     7,490                8,600
14     8,300                9,500
16     9,122        2,717   10,402 (placed)
18     11,230               12,900
20     12,184               14,000
22     13,154               15,100
24     13,959       3,804   16,050
====== ============ ======= ===================

No accepted depth reaches the estimate of 24,000 cells a lane, because the
lane's own logic is smaller than the estimate. Depth 24 comes nearest and was
chosen. No logic was added to reach a size.

At depth 24 the lane first missed rx_clk by 2 ps at the synthesis estimate.
The receive header flag and the FIFO's write enable were then taken off the
128-bit shift path, and the FIFO's flags compare the synchronized Gray code
directly. The lane then came to 12,365 synthesized cells with 3,831 flops,
and 15,060 placed cells after the clock trees and repair (the lane's whole
sign-off run in ``route_first.rst``).

3. Not checked
==============

The placed counts for depths other than 16 and 24 are estimates. Timing was
compared only at depths 16 and 24.
