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

4. Not run, and open
====================

* The reading cannot yet run on the release 1.6 RTL. At commit 44f8569,
  which adds the DR-71 ports to the lane, the same command stopped with
  ``ERROR power 0 of 1 items passed`` and ``the final netlist lacks the
  RTL's ports tx_cw_idle, tx_start_ready``. Release 1.2's lane has neither
  port, and the release 1.6 top waits on ``tx_start_ready``, so no
  release 1.2 layout runs the release 1.6 workload unchanged.
* The activity comes from a simulation without cell delays, so glitch
  power is left out of every reading.
* The figure covers the whole run, power-on reset and set start included,
  because no window is set.
* Sign-off's list of inputs holds ``tb/retimer_tb.sv`` but none of the
  testbench files that it includes, so it does not show a change in them.
