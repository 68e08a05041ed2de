=================================
Lane power at the workload
=================================

1. Cause
========

The lane's routed DEF (sha256 ``3c3df707bac81f86...``) has not changed
since release 1.2, yet sign-off read the lane at 6.121 mW in release 1.2
(run 25) and at 6.1221 mW in release 1.5 (run 44), against the goal of
6.121 mW. The lane's activity comes from the testbench's workload run on
the top's RTL with the lane's final netlist in every lane instance, so a
change in the top moves it.

The whole 0.0011 mW comes from the reset value of ``CREDITS``, which
release 1.5 raised from 10 to 11 (DR-69). The workload runs at the reset
value, so each transmit FIFO holds one more word in steady state. Bits 0
and 1 of the transmit FIFO's pointer comparisons then change on every
tx_clk cycle, where at 10 credits they stayed constant. The release 1.5
RTL with the reset value set back to 10 gives an activity file byte for
byte that of release 1.4, and release 1.4's power.

2. Readings
===========

Each reading below is ``signoff run signoff/lane.toml --only power -j 3``
in a clean clone of the commit named, with its own build and output folder.
Every build held the same routed DEF. The DEF of reading A was rebuilt by
``make final-lane FLOW_THREADS=3`` from a clean clone of commit 6f18f5a
(release 1.2). The others took the lane's synthesized netlist, DEF and GDS
from earlier builds of releases 1.4 and 1.5, whose netlist and DEF hashes
equal those of reading A. Only ``power`` ran, so no goal was judged.

The table gives the figures in mW, with the workload's length and energy.

======= ============================== ========= ========= ========= ========= ========= ========= =========
Reading Commit (workload)              Power     Internal  Switching Leakage   Clock     Time (ns) Energy
                                                                                                   (nJ)
======= ============================== ========= ========= ========= ========= ========= ========= =========
A       6f18f5a (release 1.2)          6.120993  4.586280  1.523688  0.011025  1.619249  52,468    321.156
B       3cb3caa (release 1.4)          6.120993  4.586280  1.523688  0.011025  1.619249  52,468    321.156
C       124b904 (release 1.5)          6.122095  4.587187  1.523883  0.011025  1.619249  52,468    321.214
D       124b904, ``CREDITS`` reset 10  6.120993  4.586280  1.523688  0.011025  1.619249  52,468    321.156
E       25bb787                        6.122095  4.587187  1.523883  0.011025  1.619249  52,468    321.214
======= ============================== ========= ========= ========= ========= ========= ========= =========

Reading A equals run 25's 6.12099 mW, so the reading repeats the
release's own figure. Readings B and C differ only in the activity file.
Their extracted parasitics, database, netlist model, port constraints and
power script are the same apart from date lines, and the workload takes
the same 52,468 ns with 120 Gb/s and a latency of 22.58 ns in both.
Clock power is the same in every reading. Of the 0.001102 mW between B
and C, 0.001095 mW is combinational, 0.000007 mW sequential and less than
0.000001 mW leakage. Reading D is release 1.5 with one constant changed in
a scratch clone, which is not a design change. Reading E's RTL and
testbench equal those of commit 124b904, and its activity file equals
reading C's.

Three cells of the transmit FIFO carry the rise, as the table shows (power
in uW, readings B and C). All other cells together fall by 0.025 uW.

=========== ============ =========================================== ======= =======
Instance    Cell         Inputs                                      B       C
=========== ============ =========================================== ======= =======
``_17782_`` XNOR2x2      write code bit 0 synchronized, read code    0.0002  0.5166
``_18591_`` AO33x2       read code bits 1:0 synchronized, full code  0.1953  0.5441
``_17784_`` XNOR2x2      write code bit 1 synchronized, read code    0.0002  0.2618
=========== ============ =========================================== ======= =======

The output of ``_17782_`` toggles at 76 kHz in reading B and at 619 MHz
in reading C.

3. Goal
=======

Release 1.2's lane layout read at the workload of commit 25bb787 gives
6.122095 mW (reading E), so the lane's goal at that workload is
``power_mw`` at most 6.1221 mW. The goal was not changed here.

4. Release 1.6 reading
======================

The release 1.6 top gives each lane two ports for the start after a restart
(DR-71): ``tx_cw_idle`` in and ``tx_start_ready`` out. Release 1.2's lane
has neither. Sign-off's activity run puts the one final netlist in all
eight lane instances, so the reading ties both ports off in a scratch clone
of the commit. No lane instance connects them, ``lane_start_ready`` is tied
high in the top, and the lane's RTL files are those of release 1.2, because
sign-off requires the netlist to carry every port of the lane's RTL. The
repository itself is not changed.

The tie keeps the workload only if neither port changes a word there.
``tx_port`` holds the restarted boundary only while a transmitting lane has
no header at its transmit FIFO's head, and ``tx_cw_idle`` changes a word
only where a boundary that it marks finds a header at the head. To check both,
the testbench's workload run was built twice from commit 649ada0 with the
release 1.6 lane RTL, once as it is and once with the same tie, each with a
monitor bound into the testbench for these runs only. The monitor hashes
``phy_tx_data`` on every tx_clk edge of each port. It is not part of the
repository. The RTL, testbench and lane configuration of commits 649ada0,
6010451 and 6262c17 are the same.

The table compares the two runs at nominal crossing delays.

============================================== ==================== ====================
Figure                                         Untied               Tied
============================================== ==================== ====================
Verdict                                        BENCH PASS           BENCH PASS
Wide direction (Gb/s)                          120.00               120.00
Latency (ns)                                   22.58                22.58
``phy_tx_data`` hash, port A                   ``1ed217adf5e55fe6`` ``1ed217adf5e55fe6``
``phy_tx_data`` hash, port B                   ``ae9fffa8cfc32ff9`` ``ae9fffa8cfc32ff9``
Cycles with the restarted boundary held        0                    0
Marked boundaries with a header at a head      0 of 2               0 of 2
============================================== ==================== ====================

Both runs print the same lines apart from the monitor's. Each port restarts
once in the run. At each restarted boundary every transmitting lane (0, 1
and 2 on port A, 7 on port B) holds its first header, which reached the
head one tx_clk cycle before the boundary, in the cycle in which
``tx_port`` decides. The margin is exactly that one cycle. The one
boundary of each port that ``tx_cw_idle`` marks finds no header at any
head.

The comparison was also run with slow crossings, where the tie does not
hold. With the buses two cycles slow (``+crossings=buses``) the untied run
holds each restarted boundary for two cycles and passes at 28.98 ns, while
the tied run fails with ``latency 51.38 ns, over the 30.0 ns limit``. With
the controls two cycles slow (``+crossings=controls``) the pulled-in
boundary finds the first header at the head of lanes 0, 1, 2 and 7, and the
tied run fails with eight word errors, the first being ``lane 7 (from lane
3): codeword 16 word 3``. In both cases the hashes differ. Sign-off's
workload runs at nominal crossing delays.

Reading F is ``signoff run signoff/lane.toml --only power -j 3`` in the
tied clone of commit 6010451, with release 1.2's lane netlist, DEF
(``3c3df707...``) and GDS. The table gives the figures in mW, with reading
E for comparison.

======= ============================== ========= ========= ========= ========= ========= ========= =========
Reading Commit (workload)              Power     Internal  Switching Leakage   Clock     Time (ns) Energy
                                                                                                   (nJ)
======= ============================== ========= ========= ========= ========= ========= ========= =========
E       25bb787                        6.122095  4.587187  1.523883  0.011025  1.619249  52,468    321.214
F       6010451, ports tied            6.122095  4.587187  1.523883  0.011025  1.619249  52,468    321.214
======= ============================== ========= ========= ========= ========= ========= ========= =========

The workload of reading F passed with 120.00 Gb/s and a latency of
22.58 ns, and its activity file equals reading E's byte for byte. Release
1.2's lane layout read at the release 1.6 workload therefore gives
6.122095 mW, and the lane's goal at that workload is ``power_mw`` at most
6.1221 mW. The goal was not changed here.

5. Not run, and open
====================

* Without the tie the reading cannot run on the release 1.6 RTL. At commit
  44f8569 the command stopped with ``ERROR power 0 of 1 items passed`` and
  ``the final netlist lacks the RTL's ports tx_cw_idle, tx_start_ready``.
* The tie was shown to keep the workload only at the RTL of commits 649ada0
  to 6262c17, for one restart on each port, with a margin of one tx_clk
  cycle. A later change of the top or the testbench needs the comparison
  again before a tied reading is taken as the goal.
* Sign-off's port budgets for ``tx_cw_idle`` and ``tx_start_ready`` match
  no port of release 1.2's netlist and were left out without a message.
  Reading F's port constraints equal reading E's.
* The activity comes from a simulation without cell delays, so glitch
  power is left out of every reading.
* The figure covers the whole run, power-on reset and set start included,
  because no window is set.
* Sign-off's list of inputs holds ``tb/retimer_tb.sv`` but none of the
  testbench files that it includes, so it does not show a change in them.
