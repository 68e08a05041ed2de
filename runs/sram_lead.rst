===============================
SRAM clock leads of release 1.6
===============================

1. Cause
========

The specification, section 9.1, holds each SRAM's clock lead over the
earliest register of its own partition within 30 to 60 ps at SS and 22 to
40 ps at FF after extraction. Run 45 missed it at SRAM 2 and, by 0.1 ps, at
SRAM 0:

.. code-block:: text

   u_sram0   u_lane0      315.6     375.7      60.1   30 to 60  FAIL
   u_sram2   u_lane2      339.6     364.8      25.2   30 to 60  FAIL
   u_sram2   u_lane2      193.9     210.9      16.9   22 to 40  FAIL

The clock tree step aimed every SRAM at a lead of 45 ps at SS and kept the
latest level at or before that aim and not before its floor, 60 ps ahead of
its region's latest register. It judged neither corner's range, and FF not
at all. With the other SRAMs hung, SRAM 2's floor rose to 310.8 ps, which
put its only try inside the window (306.7 ps, on the region gate's own net
behind a second buffer) below the floor. Every other try lay before the
floor or 11 ps or more after the aim, so the step took the earliest after
it:

.. code-block:: text

   pass 3: u_sram2.u_macro on core_clk_down_delay_2 at 333.7 ps, target 322.4 ps, floor 311.0 ps

That gave 33.1 ps of lead at SS in the tree's own estimate at the end of
the step, and 25.2 ps once extracted. The table below compares that
estimate, read in the clock tree session at both corners, with the clock
report on run 45's extraction.

=====  ============  =============  ==========  ============  =============  ==========
SRAM   SS estimate   SS extracted   SS change   FF estimate   FF extracted   FF change
=====  ============  =============  ==========  ============  =============  ==========
0      62.2          60.1           -2.1        39.7          39.4           -0.3
1      52.3          54.6           +2.3        34.1          35.9           +1.8
2      33.1          25.2           -7.9        21.4          16.9           -4.5
3      43.2          46.3           +3.1        23.5          26.6           +3.1
4      59.0          57.0           -2.0        37.8          38.2           +0.4
5      46.6          46.2           -0.4        31.4          32.6           +1.2
6      52.5          50.7           -1.8        34.7          34.1           -0.6
7      37.8          39.0           +1.2        19.7          22.3           +2.6
=====  ============  =============  ==========  ============  =============  ==========

Each SRAM buffer stands beside a driver at the spine centre and drives 13
to 110 um of wire to its port gates. The router put SRAM 2's 53 um wire
half on M5 and half on M7, and the other long wires almost all on M7.
SRAM 2's part of the
path read 5.3 ps later than the estimate while its partition read 2.6 ps
earlier. The estimate from global routing (5_1_grt.odb) was no closer: it
read SRAM 1 at 62.1 ps against 54.6 ps extracted. The ratio of FF lead to
SS lead also differs from SRAM to SRAM, from 0.57 for SRAMs 3 and 7, whose
110 um wires do not scale with the cells, to 0.71, so a lead judged at SS
alone says little about FF.

In the clock tree session and in a session that reads its database back,
``set_wire_rc -clock -layer`` changed no arrival: every lead read the same
with M4, M5, M6 and M7 (run 45's database). The M5 clock wire setting of the
tree scripts and of ``make clock-report-cts-retimer`` therefore does not
reach the estimate.

2. Fix
======

The clock tree step now tries every level from the net above the nearest
leaf buffer up to the region's gate with five sizes of the SRAM's own buffer
(BUFx6f, BUFx8, BUFx10, BUFx12f, BUFx16f, all RVT) and with no second buffer,
a BUFx4f or a BUFx10 ahead of it. For each try it reads the late arrival of
the SRAM's clock pins and of its partition's pin in the slow and the fast
corner, and adds the lane view's earliest insertion of that corner, grown by
the pin's slew. It keeps the try whose two leads lie deepest inside the
specification's ranges, each margin counted in units of an allowance of 8
ps at SS and 5 ps at FF, which cover the largest changes in the table above.
The floor stays. A level whose fastest try already leaves the lead below 30
ps is passed over, and passes after the first try only the chosen level and
its neighbours, which keeps the step at 2 min 6 s at four threads. The
BUFx10 floor on the SRAM buffers after timing repair went, since it would
undo a smaller buffer that the choice had kept. The chosen tries of run 46:

.. code-block:: text

   pass 2: u_sram2.u_macro on core_clk_down_delay_1 by BUFx12f_ASAP7_75t_R behind BUFx4f_ASAP7_75t_R, lead 43.7 ps at SS and 28.4 ps at FF, score 1.28, SRAM 323.7 ps, floor 310.0 ps
   pass 2: u_sram3.u_macro on _03359_ by BUFx16f_ASAP7_75t_R behind BUFx4f_ASAP7_75t_R, lead 50.3 ps at SS and 27.6 ps at FF, score 1.12, SRAM 317.2 ps, floor 308.5 ps

The clock report now fails a lead outside the range at SS and FF, where its
rows had only reported it. It fails run 45's layout as quoted in section 1,
and ``make selftest-checks`` runs it on a case whose SRAM 2 hangs behind
two buffers (``tests/cases/clock_report/sram_lead.v``), which must fail at
that row:

.. code-block:: text

   u_sram2   u_lane2      164.4     177.9      13.4   30 to 60  FAIL

3. Results
==========

Run 46 laid the top out again from its floorplan with the lane of run 44,
whose routed DEF stayed byte for byte the same (sha256 ``3c3df707...``). The
table below gives each lead after extraction, from ``make
clock-report-retimer``.

==========  =====  =====  =====  =====  =====  =====  =====  =====
Lead (ps)   0      1      2      3      4      5      6      7
==========  =====  =====  =====  =====  =====  =====  =====  =====
Run 45, SS  60.1   54.6   25.2   46.3   57.0   46.2   50.7   39.0
Run 45, FF  39.4   35.9   16.9   26.6   38.2   32.6   34.1   22.3
Run 46, SS  38.8   45.1   38.1   51.5   42.2   39.2   41.2   51.9
Run 46, FF  26.3   31.0   26.2   29.8   28.3   28.3   28.1   30.9
==========  =====  =====  =====  =====  =====  =====  =====  =====

The estimate at the choice read 2.9 to 6.9 ps more lead at SS than the
extraction for SRAMs 0, 1, 2, 4, 5 and 6, and 0.9 to 1.2 ps less for SRAMs
3 and 7. The top's other figures follow, against the goals of the area and
power plan, section 6. Sign-off ran its timing, placement, power and goals checks
(``--only timing,placement,power,goals``). Every goal of the top passed;
the three bench goals had no figure, since the bench did not run, so the
goals check ended in an error.

=================================== ============ ============ ====================
Figure                              Run 45       Run 46       Goal
=================================== ============ ============ ====================
Placed cells (sign-off)             13,783       13,756       at most 14,200
Hold cells (check-cells-retimer)    485          459          at most 1,000
Cell area (um2)                     1,953.6      1,962.6      at most 1,990
Power (mW)                          93.73        93.74        at most 105
Setup, func SS (ps)                 +77.1        +100.1       at least +38.4
Hold, func FF (ps)                  +7.3         +9.4         at least +6.1
Block skew, SS / FF (ps)            77.2 / 52.9  74.8 / 47.4  SS at most 77.2
SI hold chains, shift FF            291 (294)    302 (307)
=================================== ============ ============ ====================

The free branch's mean register lies within the two halves' registers at
both corners (370.3 ps in 365.6 to 381.1 ps at SS, 215.6 ps in 205.6 to
217.9 ps at FF). ``make hold-chains-retimer`` counted 302 chains of 307
buffers at scan flops' SI, against 291 of 294 on run 45's layout, and 51
ends that fail without their chain, against 55; all hold buffers fell from
485 in 441 chains to 459 in 415. Setup rose from +77.1 to +100.1 ps; the
worst paths of the two runs were not compared. Flat timing (``make
flat-timing``, core_clk +91.8 ps of setup at SS and +8.7 ps of hold at FF),
the scan shift (``make scan-shift``, 80 chains), ``make
check-spares-retimer`` and ``make check-cells-retimer`` pass on this
layout.

4. Trial netlist
================

To see the choice hold on a changed netlist, tx_port's ``RESTART_PHASE`` was
set from 13 to 12 in the working tree and the top laid out again (run 47);
the change was not committed. Placement stopped first:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (1).
    input619
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The port buffer of ``phy_rx_data[115]`` had been left by global placement in
a PHY strip row, 31.4 sites from its origin, and the strip script made it
FIRM where it stood. The script now moves such a buffer to the row's sites
like any other, which left run 46's layout unchanged. Run 47 then routed
with one global routing overflow and no violation left by the detailed
router. Its clock report passed at both corners, with leads of 40.2 to 52.9
ps at SS and 26.6 to 31.3 ps at FF and a block skew of 76.4 ps at SS. Its
choice still changed SRAM 6 in the third pass, so the step runs up to four
passes again, as before.

5. Not run, and open
====================

* DRC, LVS, routing, antenna, equivalence, the bench, gatesim and mutants
  were not run on run 46 or 47, and run 47 had no sign-off at all.
* The allowances come from run 45's layout alone, and runs 46 and 47
  stayed within them. Run 46's SRAM 0 lost 6.9 ps of its estimate at SS,
  close to the 8 ps allowed.
* The clock tree database read back by ``make clock-report-cts-retimer``
  gives leads 2 to 5 ps above those of the choice, and on run 45's database
  its trunk wire from the root buffer to the spine buffer took 16.6 ps
  against 9.8 ps in the clock tree session. Only the extracted report is
  trusted for the range.
* The block skew of run 47 (76.4 ps) lies within 1 ps of its goal; the
  choice does not judge the block skew.
