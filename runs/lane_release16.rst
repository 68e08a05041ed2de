==============================
Lane layout of release 1.6
==============================

1. Change
=========

The fix of DR-71 gives the lane two ports in the ``tx_clk`` domain. The
input ``tx_cw_idle`` comes from a ``tx_port`` register like ``tx_cw_start``
and takes its 0.80 ns input delay. The output ``tx_start_ready`` is
combinational from the transmit FIFO's head and is taken by ``tx_port`` in
the same cycle, and its output delay of 0.55 ns is derived in the interface
specification, section 3. Both pins stand beside ``tx_cw_start`` on the PHY
edge. The lane was synthesized again and laid out from its floorplan to
GDS. Runs 48 and 49 differ only in the placement setting below, run 50 is
the top laid out on the lane of run 49.

2. Placed cells
===============

The new netlist has 12,324 cells (release 1.5: 12,365). With the layout
settings of release 1.5, run 48 ended at 14,709 placed cells, three over
the goal of 14,706, with 7 um2 of area to spare. Most of the lane's repair buffers come from
timed global placement, whose first repair ran while the cells were still
heaped and whose buffering the flow keeps:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 104.262 um^2 (+4.49%)
   [INFO GPL-1013] Total timing-driven delta area: 100.22 (+4.32%)

The first pass ran at an overflow of 0.35, and the repair after placement
then buffered no net. The lane's setup slack of about 0.2 ns does
not need the buffering. The lane now takes the top's setting
(``GPL_KEEP_OVERFLOW = 0``, area and power plan, section 3.6): placement
still weights nets by slack, and the repair after placement buffers the nets
that are long on the spread cells (run 49).

.. code-block:: text

   [INFO RSZ-0038] Inserted 554 buffers in 241 nets.

The table below counts the routed DEFs by kind with ``scripts/cell_area.py``.
Run 44 is release 1.5's lane, whose counts equal release 1.2's.

====================== ========== ========== ==========
Kind                   Run 44     Run 48     Run 49
====================== ========== ========== ==========
Logic                  8,486      8,371      8,483
Repair buffers         1,406      1,507      554
Hold buffers           593        593        631
Clock tree             97         111        121
Port buffers           291        294        294
Placed cells           14,706     14,709     13,917
Cell area (um2)        2,498.40   2,491.36   2,454.60
After placement        14,014     14,086     13,163
====================== ========== ========== ==========

The last row is the count after placement, before the clock tree and hold
repair. Without the early buffering the clock tree repair also moves most
logic cells from LVT to RVT, which placement did before, so run 49 ends with
29.5% LVT, 68.3% RVT and 2.2% SLVT cells (release 1.5: 26.2%, 73.8% and
0.01%). The SLVT cells are mostly the port buffers.

3. Timing
=========

Sign-off of run 49 (``--only design,timing,placement,routing,electrical``)
passed every check it ran:

.. code-block:: text

   figures: ... cell_area_um2=2454.6 ... setup_slack_ns=0.12678 hold_slack_ns=0.006652 ...
   SIGNOFF PARTIAL lane (not signed off): 11 passed; not run: lock, bench, ...

Setup is +127 ps at SS (release 1.5: +218 ps) and hold +6.7 ps at FF
(release 1.5: +8.0 ps), in both modes. The worst setup path is the FIFO
word into ``tx_start_ready``, which arrives at 0.264 ns against its
0.391 ns. The same output's paths from ``tx_clk`` registers have +529 ps,
and ``tx_cw_idle`` into the output register has +175 ps at SS. At FF the
hold of ``tx_start_ready`` is +64 ps and of ``tx_cw_idle`` +55 ps. The
``tx_clk`` insertion rose from 141 ps to 154 ps at SS.

Flat timing of run 50 (``make flat-timing``) passed in both modes at both
corners. From the lanes' ``tx_start_ready`` into ``tx_port`` the slack at
SS is +461 ps to +484 ps on the FIFO word's bound and +725 ps to +779 ps in
``tx_clk``. Lane 3 into port A:

.. code-block:: text

   263.1 ^ u_lane3/output303/Y (BUFx3_ASAP7_75t_SL)
   324.6 ^ _19384_/Y (AND4x2_ASAP7_75t_SL)
   460.4 v u_tx_port_a.first_due$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   941.2   max_delay, -18.9 library setup time
   461.9   slack (MET)

The worst flat paths at SS are the lanes' ``phy_tx_data`` into the top's
ports, +51.4 ps on port A and +54.8 ps on port B, and hold at FF is
+6.9 ps.

4. Not run
==========

No whole sign-off ran. Power, the goals check, DRC, LVS, crossings,
equivalence and the bench were not run on the new lane, so the power goal
is open and the added LVT cells and clock buffers may weigh on it. The
top's sign-off was not run, and the flat timing read the sequential library
from release 1.5's top sign-off folder, which the new top does not change.
Run 48 was not signed off, and its figures are the flow's own.
