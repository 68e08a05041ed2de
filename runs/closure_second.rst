===============================
Closing build of release 1.1
===============================

1. Runs
=======

The closing build was made from a clean checkout of commit c0d01c1, with
``build/`` in a new folder, by ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12``. It synthesized and laid out both levels, judged the lane
(run 19) and then the top (run 20), and ran the project's own checks. The
whole command ended with exit 0. The testbench then gained three checks
(commit c2bcce2, ``runs/mutants.rst``), and the same layouts were judged
again by ``make signoff-retimer`` and ``make signoff-lane`` with
``--record`` (runs 21 and 22). ``make views`` and ``make check-views`` ran on
the build as well.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1282 s
   SIGNOFF OPEN retimer (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   fail all: 76.667 % (at least 85), 23 of 30 caught (8 others proved equivalent)     (run 21)
   SIGNOFF OPEN retimer (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner is given below in ps. TNS is 0 everywhere.

======================== ======== ======== ======== ======== ======== ========
Level                    func SS  func TT  func FF  shift SS shift TT shift FF
======================== ======== ======== ======== ======== ======== ========
Lane setup               +218.3   +295.4   +327.6   +5564.1  +5698.2  +5771.6
Lane hold                +26.9    +16.1    +8.0     +26.9    +16.1    +8.0
Top setup                +109.4   +241.1   +301.7   +5143.0  +5406.7  +5557.1
Top hold                 +25.7    +14.8    +7.0     +25.7    +14.8    +7.0
======================== ======== ======== ======== ======== ======== ========

DRC has no violation at either level, and the router reports none. The
static drop is 0.24% in the lane and 1.67% at the top (1.91% summed on
VSS). Power is 6.1 mW for the lane and 126.5 mW for the whole block, the
lanes and the SRAM estimate included.

2. Mutants
==========

The lane catches 27 of 30 (18 of 20 in control logic) in run 19. The top
caught 20 of 30 in run 20 (20 of 20 in control logic). The seed fixes of
the bench had lost two mutants that earlier benches caught, and the join
step of the up reader's member 0 had no test. With the checks of commit
c2bcce2 the top catches 23 of 30 (run 21), against a bar of 26, and the
lane 27 of 30, 18 of 20 in control logic (run 22).
``runs/mutants.rst`` gives each survivor and the three attempts on them.

3. Clock report
===============

``make clock-report`` on the closing layout, core_clk at the top:

.. code-block:: text

   region     sinks   sram  earliest    latest      mean     skew skew lim  ins lim  result
   free         728      0     371.6     378.8     374.8      7.2       80      595  pass
   down         673      8     360.2     409.4     402.9     49.2       80      595  pass
   up           676      8     375.2     406.0     402.2     30.9       80      595  pass
   block      16765     16     360.2     409.4     391.3     49.2      100      595  pass
   CLOCK REPORT retimer SS: PASS
   block      16765     16     206.9     238.1     225.1     31.2      100      595  pass
   CLOCK REPORT retimer FF: PASS

The eight partitions' regions span 377 to 405 ps at SS with 9.8 ps
each. The least gate enable slack is 457.8 ps of setup and 260.8 ps of hold
at SS, and 671.9 and 142.4 ps at FF. ``runs/top_partition_balance.rst``
gives the balance that set these figures.

4. Placed cells of the top
==========================

``make placed-cells-retimer`` counts the top's 17,423 placed cells as
below, with 4,493 taps and the fill aside.

================ ======= ================================================
Kind             Cells   Note
================ ======= ================================================
logic            8,620   regional gates included
scan flops       2,184
plain flops      28      synchronizer stages
port buffers     1,302
clock tree       184     trunk, branch delay stages, trees, port clocks
hold buffers     3,325   1,983 on SRAM pins (50 ps of hold in the SRAM
                         model), most others on PHY receive bits in shift
                         mode
repair buffers   1,231   design and setup repair
ties             549
================ ======= ================================================

5. Own checks
=============

Flat timing passes in both modes at SS and FF (core_clk at SS: +100.5 ps
setup, +26.1 ps hold). Scan shift passes on 8 lane chains and 80 top
chains, the longest of 599 flops. Reset-x passes on the RTL and the final
netlists (4,141 samples after 14 resets). The SLVT share is 0.01% in the
lane and 1.41% at the top, and ``make ir-split`` passes. ``make
check-views`` passed on the six views.

6. Not run
==========

The lane was not rebuilt for runs 21 and 22, since commit c2bcce2 changes
no file that the layouts read. The Murphi models were not run again.
