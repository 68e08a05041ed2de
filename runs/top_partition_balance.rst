===========================================
Top core_clk balance against the partitions
===========================================

1. Runs
=======

Three top layouts were built from the committed lane of this session and
judged by ``make clock-report-retimer``, the timing checks of sign-off
(``signoff run signoff/retimer.toml --only timing``) and
``make placed-cells-retimer``. They are runs 16 to 18 of the run table.

============================ ========== ========== ========== =========
Figure                       Run 15     Run 16     Run 17     Run 18
============================ ========== ========== ========== =========
Commit of the layout         9c57bb0    99df2c3    3f6451e    74ce976
core_clk block skew, SS      100.3 ps   71.6 ps    67.2 ps    49.2 ps
core_clk block skew, FF      58.4 ps    39.1 ps    36.2 ps    31.2 ps
Worst region skew, SS        64.8 ps    66.6 ps    56.4 ps    49.2 ps
Insertion, SS, latest        397.6 ps   426.9 ps   435.5 ps   409.4 ps
Setup WNS, func SS           +101.3 ps  +37.4 ps   +75.7 ps   +109.4 ps
Hold WNS, FF                 +8.1 ps    +7.3 ps    +6.0 ps    +7.0 ps
Hold buffers                 3,148      4,111      4,502      3,325
Hold buffers on SRAM pins    \-         \-         3,120      1,983
Placed cells                 17,402     18,421     18,605     17,423
============================ ========== ========== ========== =========

TNS is 0 and every timing check of sign-off passes in runs 16 to 18. Run 17
also holds the transmit phase fix (DR-40), which changes ``tx_port`` only.

2. Block skew
=============

In run 15 the branch balance after the tree lined the free tap and the two
buffer halves up with the latest of the three, at about 316 ps, while the
partitions' registers were clocked from 373 to 398 ps. The lane's timing view
hides its own tree, so the top's flow had no figure for it. The abstract
step now writes the earliest, mean and latest arrival of the lane's core_clk
registers at each corner beside the view (``lane_slow_insertion.txt``, 160.0
to 169.8 ps at SS), and the balance adds delay stages while they bring each
tree nearer the partitions' registers:

.. code-block:: text

   partitions' core_clk registers 360.1 to 378.8 ps
   branch free  4 delay stages, latest register 371.5 ps against 378.8 ps
   branch down  3 delay stages, latest register 380.9 ps against 378.8 ps
   branch up    3 delay stages, latest register 377.0 ps against 378.8 ps

Run 16 aimed each tree's centre at the partitions' centre. Aiming each
tree's latest register at the partitions' latest gave the same stage counts
on this placement and is the committed rule, because it keeps the top's
registers from being clocked after the partitions'.

3. Hold buffers on the SRAMs
============================

After run 16 the SRAMs were the block's latest sinks (420.6 and 426.9 ps at
SS against 400.5 ps for the latest partition register). Each SRAM's own
clock buffer hung on the parent net of its nearest leaf buffer, so it came a
wire and a buffer after the registers that write it, and hold repair met the
SRAM's 50 ps of hold with about five buffers on each write pin. A count of
the hold chains by their end gave 3,120 of run 17's 4,502 hold buffers on
SRAM pins. From run 18 on, the SRAM's buffer hangs one level higher, on the
net that feeds the leaf's parent:

.. code-block:: text

   region     sinks   sram  earliest    latest      mean     skew
   free         728      0     371.6     378.8     374.8      7.2
   down         673      8     360.2     409.4     402.9     49.2
   up           676      8     375.2     406.0     402.2     30.9
   block      16765     16     360.2     409.4     391.3     49.2

The SRAMs are now among the earliest sinks of their halves, the hold
buffers on their pins fell to 1,983, and setup at SS rose to +109.4 ps.
The worst setup paths of run 18 run from the register bank to the down
reader's start check, and the worst hold ends sit on the register bank and
a scan input, not on the SRAMs.

4. Not run
==========

Runs 16 to 18 ran only the timing checks of sign-off and the project's
clock report. The other checks ran on the whole run of the same commits
that follows in the run table.
