===============================================
Top re-implementation for area and power
===============================================

1. Runs
=======

The top was laid out again from its floorplan on the RTL of release 1.2
with the SRAM port clock gates, in the steps of the Laramie-RTM area and
power document, section 3. The lane's layout is that of release 1.2. Each
run below was judged by ``make placed-cells-retimer``, the clock report and
``signoff run signoff/retimer.toml --only slack,electrical,placement`` (its
own ``--out``), at 8 layout threads and 4 sign-off threads, in the working
build of the commits named below. Only those checks ran on runs 31 to 38.
The placed cells leave taps and fill aside.

=== ===================================== ======== ======= ======== ======== ========== ==================
Run Change                                Placed   Hold    Setup    Hold     Cell area  Clock report (SS)
                                                   cells   SS (ps)  FF (ps)  (um2)
=== ===================================== ======== ======= ======== ======== ========== ==================
31  SRAM port gates, delay cells for      15,593   989     +63.9    +7.1     \-         not run
    hold, shared mask ties
32  timed placement keeps no buffers,     14,079   1,109   +78.3    +7.8     1,951.9    not run
    shared ties kept whole
33  SRAM floor below each region's        14,291   1,322   +67.3    +6.8     1,968.9    FAIL: up region
    estimated latest register                                                           89.9, block 107.1
34  SRAMs hung before the balance,        14,377   1,285   +58.2    +7.7     1,972.1    pass, block 44.6
    spare grid
35  lane views by mode, lead over the     14,082   978     +109.8   +6.9     1,940.7    pass, block 85.8
    own partition, ICGx4 port gates
36  routed repair mends misses only       13,870   766     +109.9   +3.9     1,928.3    pass, block 84.8
37  routed hold margin 12 ps              14,076   972     +108.8   +6.2     \-         not run
38  SRAM lead bound 55 ps (a830840)       13,949   836     +59.3    +5.9     1,945.8    pass, block 83.9
39  routed repair on extracted wires      13,898   786     +59.2    +9.1     1,942.9    pass, block 84.9
    (4d2140e)
=== ===================================== ======== ======= ======== ======== ========== ==================

Run 39 repeated only the routed repair and the final stage of run 38, on
the same routed database. The routed repair's session extracted the wires
but, in the router's timer, an extraction reaches timing only once it is
written and read back as SPEF; until then the repair timed wires estimated
from the placement. Its log said so, and its "after" figure (+12.0 ps at
FF) was an estimate. With the extraction written and read back, the same
session read the lane input ``u_lane5/tx_data[58]`` at +7.4 ps before any
repair, where sign-off gave +5.9 ps on run 38, and the repair put 173 hold
cells on 169 ends where it had put 223 on estimates. The 1.5 ps left
between that session and sign-off comes from timing both corners in one
session, where sign-off times one; the routed margin of 12 ps covers it.

2. Causes and fixes
===================

Run 31 gated the SRAM port clocks and freed the HB delay cells for hold.
Hold repair at the clock tree put 914 cells where release 1.2 had put about
2,300 buffers, most of them delay cells. Placement still showed 1,441
``rebuffer`` cells, kept by timed placement's own repair (73 um2), and 550
ties, because the repair after placement had split the shared mask ties
again (``Tie cells held too many pins or too much wire: added 480``).
Run 32 therefore keeps the shared tie nets whole and lets timed placement
weight nets without keeping its buffers (``GPL_KEEP_OVERFLOW = 0``). The
repair buffers fell from 1,724 to 483 and the ties to 69, and setup rose.

Run 33 added a floor under each SRAM's clock at 40 ps before its region's
estimated latest register, to hold the region skew. The SRAMs were hung
after the branch balance, and their buffers loaded the upper nets of the
region trees, so the up region's registers came out about 50 ps later than
the balance had aimed once extracted:

.. code-block:: text

   up           680      8     370.8     460.7     453.2     89.9       80      595  FAIL
     earliest u_sram5.u_macro/wclk, latest u_xbar.g_slice[0].out_data[5]$_DFF_P_/CLK
   block      16773     16     353.6     460.7     401.5    107.1      100      595  FAIL

Run 34 hangs the SRAMs before the balance, keeps their buffers on their
nets during it, and bounds the lead by the latest partition register. The
clock report passed with 44.6 ps of block skew. The review of the plan
(DR-52) then showed that the SRAMs were clocked up to 17.7 ps after their
own partition's registers, with the ICGx2 port gate taking about 93 ps into
the SRAM pin, and that 520 hold cells sat on the lanes' PHY receive pins
(DR-53).

Run 35 takes the lane views with mode conditions, aims each SRAM at its own
partition's earliest register, and sizes the port gates to ICGx4. The hold
cells fell to 978 and setup rose to +109.8 ps. Run 36 gave the routed
repair the flow's setting that mends only the ends that miss the margin
(27 cells on its 25 ends instead of 239), which took the top to 13,870
cells, but sign-off read a crossbar output into a lane at +3.9 ps where the
flow's session had read +8 ps:

.. code-block:: text

   slack min hold 0 0.003920 u_lane6/tx_data[52] u_xbar.g_slice[6].out_data[52]$_DFF_P_/QN

Run 37 gave the routed repair a margin of 12 ps, which met the hold goal at
+6.2 ps with 233 routed hold cells and took the top over its cell target
(14,076).

Run 38 lets an SRAM lead the latest partition register by up to 55 ps,
which the region skew allows (71.9 and 69.2 ps at SS). Hold cells fell to
836 and placed cells to 13,949, but sign-off's hold at FF read +5.9 ps, on
the same kind of end, and setup fell to +59.3 ps. Its layout is shown
below, and it is the layout of commit a830840.

.. image:: retimer13_route.png

The clock report of run 38 gives each SRAM's lead over the earliest register
of its own partition. The SRAMs hung on the region root lead by about
60 ps at SS, while those hung one level lower came out 12 to 23 ps after
their partition once extracted, although the estimate at the clock tree had
put them 30 ps ahead:

.. code-block:: text

   u_sram0   u_lane0      334.2     394.2      60.1
   u_sram2   u_lane2      402.2     388.6     -13.6
   u_sram3   u_lane3      405.7     384.4     -21.3
   u_sram7   u_lane7      405.8     382.8     -23.0

``make sram-paths`` on run 36 gave the least read path setup slack as
+153.7 ps at SS and the least write data hold as +9.7 ps at FF.

3. Figures against the targets
==============================

The table gives each target of release 1.3 against runs 37 and 38 and the
release 1.2 figure. Power was measured on run 36 alone, by sign-off's power
check (``--only power``), which leaves the partitions out of its figure
(44.8 mW). With the lane's own 6.12 mW for each partition, as the whole run
adds it, the block comes to 93.8 mW (``make breakdown-power``). The SRAM
part rests on the SRAM's typical-only view and is an estimate.

==================================== ============ ============ ============ ============
Target                               Release 1.2  Run 37       Run 38       Limit
==================================== ============ ============ ============ ============
Top hold cells                       3,327        972          836          1,000
Top placed cells, spares included    17,518       14,076       13,949       14,000
Top cell area (um2)                  2,177.2      \-           1,945.8      1,950
Whole-block power (mW)               126.6        \-           \-           120
Setup, func, SS (ps)                 +38.4        +108.8       +59.3        +38.4
Hold, func, FF (ps)                  +6.1         +6.2         +5.9         +6.1
core_clk block skew, SS (ps)         57.5         \-           83.9         100
==================================== ============ ============ ============ ============

No single run meets every target: run 37 is 76 cells over, and run 38 is
0.2 ps short of the hold goal. In both the worst hold end is a crossbar
output into a lane's ``tx_data``, which the flow's routed session reads
about 6 ps better than sign-off.

4. Not run, and next
====================

The whole sign-off (``make signoff SIGNOFF_FLAGS=--record``) was not run on
release 1.3, so the bench on the netlists, equivalence, crossings, DRC, LVS,
antennas, IR drop, mutants and the goals were not judged on these layouts,
and neither were the project's scan shift, reset-x, flat timing, SLVT and
IR split checks. The clock report and the spare check ran on run 38 and the
clock report passed. Release 1.3 is therefore not made.

The next run hangs every SRAM on its region root beside the regional gate,
since the lower levels were estimated up to 55 ps early, and closes the
hold gap at the lanes' inputs at its cause, the difference between the
routed session's and sign-off's reading of the lane input hold.
