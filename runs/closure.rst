===================================
Closing build, runs 14 and 15
===================================

1. Run
======

Both levels were built from a clean checkout with
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``. The lane was
judged at commit 06137f7 and the top at 9c57bb0, which adds only a row of
``signoff/pending``. The clock report stopped ``make checks`` at its miss,
so the other own checks were run after it with ``make -k``.

2. Verdicts
===========

The verdict lines of the two runs are given below.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1217 s
   SIGNOFF OPEN retimer (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner is given below in ps. TNS is 0 everywhere.

======================== ======== ======== ======== ======== ======== ========
Level                    func SS  func TT  func FF  shift SS shift TT shift FF
======================== ======== ======== ======== ======== ======== ========
Lane setup               +218.3   +295.4   +327.6   +5564.1  +5698.2  +5771.6
Lane hold                +26.9    +16.1    +8.0     +26.9    +16.1    +8.0
Top setup                +101.3   +241.7   +302.3   +5101.4  +5379.9  +5537.5
Top hold                 +18.8    +14.0    +8.1     +18.8    +14.0    +8.1
======================== ======== ======== ======== ======== ======== ========

DRC has no violation at either level, and the router reports none. The
static drop is 0.24% in the lane and 1.66% at the top. Power is 6.1 mW for
the lane and 126.3 mW for the whole block, the lanes and the SRAM estimate
included. Mutants catch 27 of 30 (18 of 20 in control logic) at the lane
and 21 of 30 (19 of 20) at the top.

3. Clock report
===============

``make clock-report`` on the closing layout, core_clk at the top:

.. code-block:: text

   region     sinks   sram  earliest    latest      mean     skew skew lim  ins lim  result
   free         728      0     297.3     312.8     307.8     15.5       80      595  pass
   down         673      8     312.7     358.8     325.1     46.0       80      595  pass
   up           676      8     307.6     372.4     317.1     64.8       80      595  pass
   block      16765     16     297.3     397.6     377.7    100.3      100      595  FAIL
   CLOCK REPORT retimer SS: FAIL (1 misses)
   block      16765     16     171.1     229.5     216.5     58.4      100      595  pass
   CLOCK REPORT retimer FF: PASS

The ten regions of the partitions span 373 to 398 ps at SS with 9.8 ps each.
The branch balance after the tree lines the free tap and the two buffer
halves up with the latest of the three (the down half, 316 ps mean), which
on this placement lies about 70 ps before the partitions' registers. Runs
12 and 13, with other placements, gave 66.8 and 82.8 ps. A target taken
from the partitions' arrival is the next change. The miss is 0.3 ps.

4. Placed cells of the top
==========================

``make placed-cells-retimer`` counts the top's 17,402 placed cells as
below, with 4,493 taps and the fill aside.

================ ======= ================================================
Kind             Cells   Note
================ ======= ================================================
logic            8,632   regional gates included
scan flops       2,184
plain flops      28      synchronizer stages
port buffers     1,301
clock tree       134
hold buffers     3,148   SRAM write data (50 ps of hold in the SRAM
                         model) and PHY receive bits in shift mode
repair buffers   1,427
ties             548     512 on the SRAM write masks
================ ======= ================================================

Run 11 placed 21,637 cells, 5,332 of them repair buffers from a placement
that ran without the router settings (DR-38).

5. Not run or open
==================

The release bars (``signoff run --release``) were not run, because the
top's mutants are open. The workload fails at seed 3 with 48.96 ns of
latency, and other runs fail at other seeds, which sign-off does not use.
