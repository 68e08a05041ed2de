=====================================
Second full pass, lane and top routed
=====================================

1. Runs
=======

Both levels were rebuilt from commit 4ff44b0 and judged by whole sign-off
runs with ``--record`` (runs 10 and 11). The lane run is SIGNOFF PASS. The
top run passed 26 checks. It failed ``sdc`` only on a pending row that no
longer had a miss under it, its mutants run did not start ("Text file busy"
from the bench launcher), and ``levels`` found no judged run of the lane,
because the lane's run ended while the top's was under way. A second top
run (``build/signoff/retimer.rec2``) passed 27 checks, ``levels`` among
them. Its mutants check ran (20 of 30, on the pending list), and its only
failure was the pending row for ``levels``, which it had read before the row
was removed. With the committed pending list the top's verdict is therefore
SIGNOFF OPEN, with mutants as the one open check; this was not confirmed by a
third run.

2. Causes and fixes
===================

The scan pins of each partition were timed against every clock of their
lane. The stitcher now follows a scan plan that the constraints repeat, and
each pin is timed against its chain's clock. On the old layout this took the
top from -0.709 ns setup and -17 ps hold to no scan miss.

Synthesis merged the reset synchronizer's bypass mux into an OA222 whose
consensus term passed the raw reset with test_mode low. The bypass is now an
inverter and an AO22 from the kit, and the top's crossings pass.

The top buffered none of its ports. The PHY strips now get rows with a tap
at each end and a supply pair on M5, every input port gets a buffer that
timing repair keeps, and repair runs once with the test controls free
(test_mode had reached a lane at 0.475 ns slew). The rx_clk pins drive their
partitions through a buffer, and the tx_port registers get their own tree
(13 clock pins had been at 96.7 ps).

The shift-mode PHY budgets had copied the functional numbers, which asked
for four hold buffers on each lane transmit output. Those cost 160 ps at SS
and made the top's transmit outputs miss by 80 ps through the partition
view. While shifting, the PHY pins now take the tester's 40% of the period,
as the scan ports do.

The filler left the partial blockages beside the SRAMs empty, so 25
n-wells at the spine centre reached no tap. The blockages are removed after
global routing.

3. Results
==========

The table compares the last runs before these fixes (runs 7 and 9) with
runs 10 and 11.

======================================  ====================  ====================
Figure                                  Runs 7 and 9          Runs 10 and 11
======================================  ====================  ====================
Lane setup, func SS                     +59 ps                +218 ps
Lane hold, FF                           +5.5 ps               +8.0 ps
Lane mutants                            24 of 30, 15 of 20    27 of 30, 19 of 20
Top setup, func SS                      -709 ps               +45.7 ps
Top hold, FF                            -17 ps                +8.1 ps
Top ports with no buffer                834                   0
Top static drop, worst rail             1.77% (ideal feed)    1.85% (bump array)
Top verdict, checks passed              19                    27 (second run)
======================================  ====================  ====================

Lines from the top's run:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 205 s
   PASS  crossings    12 of 12 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  clocks       28 of 28 items passed, 487 s
   PASS  ir           2 of 2 items passed, 564 s
   OPEN  levels       0 of 1 items passed, 0 s

The lane's run ended with ``SIGNOFF PASS lane: 26 passed``.

The project's own checks on the same layouts:

==================================  ==============================================
Check                               Result
==================================  ==============================================
``make flat-timing``                passes in both modes at SS and FF
``make clock-report-retimer``       SS fails on block skew (114.0 ps against 100),
                                    FF passes, every region and gate enable passes
``make ir-split``                   passes: lane 0.25%, top 1.85%, sum 2.10% (VSS)
``make slvt-share``                 lane 0.01%, top 0.05%
``make scan-shift``                 80 chains, longest 599 flops, pass
``make reset-x``                    pass, 4,141 samples after 14 resets
==================================  ==============================================

4. Not done
===========

The top's mutants stand at 20 of 30 over all modules (``build/signoff/mut_top_3``,
on the current tests), against the bar of 26. The block skew of core_clk
misses by 14 ps at SS, since the ungated registers on the trunk's free tap
run about 100 ps ahead of the regional trees. DR-33 (a lane that slips
repeatedly without a rejoin) is open and has no run. The routed picture is
``runs/retimer_route.png``.
