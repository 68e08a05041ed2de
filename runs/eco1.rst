==================================
Functional ECO 1 on the routed top
==================================

1. Change
=========

Functional ECO 1 fixes DR-41 to DR-45 and DR-49 in both set readers
(``ebuf_read``) of the released top, as ``doc/eco1.rst`` plans it. The RTL
patch ``eco/eco1/rtl.patch`` adds the join debt and its return mark, arms
the offset measure with manual offsets too, measures every join, and gates
the offset read-back with the set's running state. It removes the three
``base_prog`` registers of each reader, which only the manual join step
read. The testbench patch ``eco/eco1/tb.patch`` adds the checks of DR-41 to
DR-45 to existing runs and moves two drop checks to the new rule.

``make cones-eco1`` compares the released netlist with the synthesized
patched copy, end by end, first over random vectors and then by a
combinational proof. The table gives what it found for the patch as
committed.

=============================================== =========
Item                                            Count
=============================================== =========
Registers with a new next-state function        160
Registers added (join debt and return flags)    14
Registers removed (``base_prog``)               6
SRAM read enables with a new function           8
Ends decided only by the proof                  89
Cells of the new cones                          595 logic, 14 registers
Released gates taken over by the new cones      1,341 nets
Released gates refused, routed function differs 5 nets
Cells of the old cones left without a load      525
=============================================== =========

2. Layout stages
================

The stages run on a copy of the released top's final database and write a
database each (``make final-eco1``). Released cells stay locked while the
new ones are placed, and only nets whose pins changed or moved are routed
again. The figures of the committed layout are below.

=============================================== ================ ========
Stage                                           Figure           Value
=============================================== ================ ========
Import (``eco1_import.tcl``)                    cells added      609
\                                               cells removed    532
\                                               nets touched     1,430
Place (``eco1_place.tcl``)                      cells placed     609
Route (``eco1_route.tcl``)                      router markers   0
Repair (``eco1_repair.tcl``), three rounds      cells added      18
\                                               cells resized    35
\                                               nets routed      213
Fill and final report                           router markers   0
=============================================== ================ ========

The repair was needed. After the import the slow corner missed setup by
216.3 ps (TNS -8,685 ps) on the new cones of the read step, which fan out to
the eight SRAM read enables. The first round of setup and hold repair left
-8.7 ps, and the second +26.4 ps, against the stage's margin of 25 ps.

3. Faults met on the way
========================

The first patch kept the programmed offset for a manual join and waited for
the lane's first header written after its loss. The ECO's review showed that
this left the lane misaligned after a lost header (DR-45), could go stale
(DR-47), and held the one-word-late debt drop at some phases (DR-46). The
committed patch measures every join and drops the debt at the return mark.
Its cones removed three registers of each reader that sit on a scan chain,
so the import now joins the next flop's scan input to the removed flop's
own.

The first whole logic check of the re-cut layout failed equivalence.

.. code-block:: text

   FAIL  equiv  5 of 6 items passed
         fail registers: 22 of 2230 registers' next states differ from the
         synthesised netlist: u_ebuf_read_down.drop, u_ebuf_read_down.join_debt[0], ...

The cone step had taken over released gates by their function in the
released synthesized netlist. Layout repair of the released top had moved an
inverter across two gates of the down reader, so gate ``_15188_`` drives the
complement in the routed netlist of what it drives in the synthesized one.
The cone step now proves every gate that it takes over on the routed netlist
itself, and refused 5 of them. Equivalence, the RTL check and frozen then
passed.

The next check left 29 nets without parasitics, all on the new flops.

.. code-block:: text

   FAIL  parasitics  0 of 3 items passed
         fail SS: 29 of 20069 loaded nets have no or partial parasitics
         (unrouted or open?): clknet_leaf_26__03310_, ...

The import had created the new registers with plain bus brackets in their
names, while the database holds the released ones escaped, so the timer read
``return_lane_q[0]`` as a bit of a bus and found no parasitics for its pins.
The import now escapes them, and the 29 nets are annotated.

4. Results
==========

Runs 25 to 27 are the closing build of commit 6f18f5a, from a clean checkout
with ``make signoff SIGNOFF_FLAGS=--record``. The ECO level is SIGNOFF OPEN
with 29 checks passed and only mutants open. The figures of the change are
below, against the goals that the cone step wrote before the layout.

=================== ======== ========
Figure              Run 27   Goal
=================== ======== ========
``cells_added``     627      913
``cells_removed``   532      787
``cells_resized``   35       none
``cells_moved``     3        152
``nets_rerouted``   2,452    2,887
=================== ======== ========

The frozen check keeps ports, pins, pin order, outline, placement and the
clock tree against the released DEF. Its exceptions are the 532 removed
cells, the 14 new flops on the clock tree and the three released cells that
the repair resized and the legalizer moved, as ``make frozen-eco1`` writes
them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 537 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (8 others proved equivalent)
   SIGNOFF OPEN retimer_eco1 (not signed off): 29 passed; open: mutants

Worst slack in ps before (run 26, release 1.1) and after (run 27), as
sign-off reads it. TNS is 0 in both.

=============== ========== ========== ========== ========== ========== ==========
Slack           func SS    func TT    func FF    shift SS   shift TT   shift FF
=============== ========== ========== ========== ========== ========== ==========
Setup, run 26   +109.4     +241.1     +301.7     +5143.0    +5406.7    +5557.1
Setup, run 27   +38.4      +241.1     +302.6     +5138.8    +5403.6    +5555.1
Hold, run 26    +25.7      +14.8      +7.0       +25.7      +14.8      +7.0
Hold, run 27    +25.6      +14.7      +6.1       +25.6      +14.7      +7.4
=============== ========== ========== ========== ========== ========== ==========

The slow-corner setup fell by 71 ps, because the debt drop sits on the read
step's path. Flat timing across the hierarchy gives core_clk +26.2 ps setup
and +25.8 ps hold at SS, and +8.2 ps hold at FF. DRC and router violations
are 0, LVS passes, the static drop is 1.67% as before, and power is 126.6 mW
against 126.5 mW. The clock report of the ECO layout passes at SS and FF,
with a core_clk block skew of 57.5 ps at SS (49.2 ps in run 26), because the
new flops on the down region's leaves widen its range from 366.0 to
423.5 ps. Scan shift passes on 80 chains, two of them three flops shorter.

The ECO's bench gives the figures of the fixes at the default seed.

================================================ ===========================
Figure                                           Run 27
================================================ ===========================
Latency after a late join, once settled          23.06 ns (48.66 ns on 1.1)
Settling time after the join repeat              3,250 ns
Workload latency                                 22.58 ns
Port B back after a manual-offset restart        168.5 ns (never on 1.1)
================================================ ===========================


5. Not run or open
==================

The ECO's mutants catch 23 of 30 against 26, and the miss is listed in
``signoff/pending`` (``runs/mutants.rst``). The up set's restart on the
offsets read back is not tested, because the read-back holds three bits of
a four-bit offset (DR-51). The offset after a lost-header rejoin is checked
only as changed, since the specification does not fix the reader's lag. No
scan chain holds the 14 new flops, so stuck-at coverage of the join debt and
return flags rests on functional tests only. The routed database of release
1.1 was not judged again beyond run 26.
