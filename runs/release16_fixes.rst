==============================================
Release 1.6 candidate: credit phase and starts
==============================================

1. Faults and mends
===================

The RTL of the second release 1.6 candidate (commit fdab05a, whose RTL is
that of d410faa) broke three rules under input that the documents allow.
Each fault has a row in the design review and a check in the testbench
that fails on the RTL of fdab05a and passes on the mended RTL (commits
a173128, b8f7333, 9498d7e and b92778e). The failing lines below come from
the testbench of this record's commit, built with the RTL of d410faa; the
mended RTL passes every run at the bench's own seed.

====== ====================================================== ==========================
Row    Fault and mend                                         Check (run)
====== ====================================================== ==========================
DR-92  the level read 0.6 word low against marks placed for   join_late (lanes 3 and 2
       the old credit register, so a lane that rejoined one   in turn one word behind,
       word behind kept its join repeat's codeword; the       six phases of tx_clk_b)
       level now takes a returned credit two core cycles
       late
DR-85  at depth 8 a crossbar hold and a drop at one           ``make sim-depths``, depth
       boundary paused the reads four core cycles and a       8 with ``+steps=pauses``
       transmit FIFO ran dry; a drop is now taken during      (XBAR_APPLY back to back,
       the hold, and a hold that rises after a drop waits     reversals at drops)
       for the next boundary
DR-91  a set start sent a lane's header and then zeros when   slow_crossings (lanes'
       the next word's pointer step crossed two cycles        synchronizers alone random
       slow; the restarted boundary now waits for the         from power-on)
       header and the word behind it (lane change), and
       a set starts a core cycle sooner to pay for the wait
====== ====================================================== ==========================

On the RTL of fdab05a the checks fail with these lines:

::

   join_late     BENCH FAIL  t=17166.082 ns  run=join_late  port B: no skip dropped at group 629, the first
                 skip group after the join repeat at group 609 for lane 3 one word behind lane 2, so the level
                 stays a codeword above minimum fill
   depth 8       BENCH FAIL  t=79123.163 ns  run=workload  lane 0 (from lane 4): expected skip group (codeword
                 3088, seq 184), seen skip seq 5; a whole group was dropped or order broke
   slow_crossings BENCH FAIL  t=359.041 ns  run=slow_crossings  lane 6 (from lane 2): codeword 13 word 1:
                 expected 108515ee80fc60c6, seen 0000000000000000

The restarted boundary follows the lanes' ready test by a cycle, and the
set's first words are written at most one ``tx_clk`` cycle apart, so with
the header and one word shown every later word shows by the cycle of its
read, whatever extra cycles each pointer step takes. In the port restart
model the header-only rule misaligns or underflows at 486 of the cases
with each of the first four steps drawing 0 to 2 extra cycles, and the new
rule at none. The wait costs a ``tx_clk`` cycle at the phases where the
second word reaches the FIFO after the boundary's phase. With it alone the
workload latency rose from 22.58 to 24.18 ns and, with every crossing two
cycles slow, port A reached 30.40 ns in the slow_crossings run, over the
bound. A set therefore starts in the cycle after its third word is
written, testing the start fill on the write pointer as it stands, a core
cycle sooner. The model's worst case over every crossing delay and phase
fell from 30.66 to 29.72 ns with that change, and the bench's figures are
those of fdab05a again.

A start a cycle sooner and the shorter credit loop each lower the level
by about 0.6 word against the marks, which lie in whole words, so a shift
of the marks could not restore the figures of the buffer specification,
section 6.4. The level now counts each returned credit two core cycles
after the credit counter takes it. At the first skip of a group the
workload run reads the running lanes 1 to 3 words above the low mark (55,
369 and 85 decisions), against 2 to 3 (119 and 390) before the start was
moved and 1 to 2 (121 and 388) with the credit counted one cycle late.

A skip drop reads no word, so it is now taken while the crossbar holds
the reader. A hold that rises in the cycle after a drop taken without one
is kept for the next boundary, since with the start a cycle sooner the
depth-8 check met exactly that case at 79,114 ns and ran lanes 0 and 1 dry.
Every boundary now pauses the reads for three core cycles at most.

The lane's tx FIFO gives the new flag (``rd_ahead``), so the lane changes,
and both levels were laid out again.

2. Layout
=========

The lanes grew by one site, and the floorplan put the unmirrored SRAMs of
lanes 4 to 7 at x = 108.432 um, between two M5 tracks. Detailed routing of
the top then stopped at 1,329 violations, 1,216 of them M4 spacing, short
and end-of-line faults along x = 108.43 um at those SRAMs' pin edge, and
the parasitic extraction refused the layout (``RCX-0577 244 faults of the
layout``). The floorplan now puts an unmirrored SRAM's origin, where its
pins lie, on both the site grid and an M5 track (x = 108.108 um), as in
the earlier layouts at 108.540 um. The top then routed with 0 violations.

3. Sign-off
===========

Both levels were built in a clone of commit 0c05bcc with ``make
final-lane views-lane final-retimer FLOW_THREADS=8``, whose stages had
been kept from the earlier RTL of this work and were redone where their
inputs' content changed. A clean clone of the same commit with ``build/``
empty and ``FLOW_THREADS=4`` gave the same routed DEFs byte for byte (top
``a1ff8c05…``, lane ``c96f2014…``, 578 s). ``signoff run
signoff/lane.toml -j 14 --record`` (run 57) was followed by ``signoff run
signoff/retimer.toml -j 14 --record`` (run 58), so the top's levels and
power checks read the lane's run. The project checks then ran on the same
build.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN retimer (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail placed_cells: 14980 (at most 14200)
   fail cell_area_um2: 2111.1 (at most 1990)
   fail all: 80 % (at least 85), 24 of 30 caught (8 others proved equivalent, 2 set aside)

The table gives the figures of runs 57 and 58 against those of runs 55 and
56 (commit fdab05a).

=========================== ============== ============== ==============
Figure                      Runs 55, 56    Runs 57, 58    Goal
=========================== ============== ============== ==============
Top synthesized cells       12,075         12,218
Top placed cells            14,762         14,980         at most 14,200
Top hold buffers            577            694            at most 1,000
Top cell area (um2)         2,086.4        2,111.1        at most 1,990
Top setup, func SS (ps)     +138.2         +154.9         at least +38.4
Top hold, func FF (ps)      +9.4           +8.6           at least +6.1
Top power (mW)              94.06          94.20          at most 105
Top mutants, all / control  23 / 18        24 / 18        26 / 14
Lane placed cells           13,926         13,921         at most 14,706
Lane cell area (um2)        2,456.6        2,453.8        at most 2,498.4
Lane power (mW)             6.1086         6.1177         at most 6.1221
Lane setup SS / hold FF     +31.0 / +7.0   +38.4 / +8.2   at least 0
(ps)
Lane mutants, all / control 27 / 17        27 / 17        26 / 14
Line / branch coverage,     99.40 / 98.26  99.43 / 97.58  at least 90
lane (%)
Line / branch coverage,     99.52 / 98.29  99.54 / 98.34  at least 90
top (%)
Workload latency (ns)       22.58          22.58          at most 30
=========================== ============== ============== ==============

Every bench run passes on the RTL of both levels, on the lane's netlists
and on both of the top's netlists, slow_crossings included. An earlier
top run on the same layout, stopped after its gate-level check, failed
slow_crossings from the netlist's random power-up values at seed 3,
because the synchronizer delay model held a powered-up output for good
(fixed in commit 0c05bcc). The project checks gave:

* flat timing passes in both modes at SS and FF (core_clk +140.1 ps setup
  at SS, +8.4 ps hold at FF);
* SLVT share 2.34% in the lane and 15.11% in the top, IR split 0.201% and
  1.174% (VDD, 1.376% in all), scan shift (80 chains, longest 599 flops),
  reset-x on RTL and netlist, 694 hold buffers, the placed cells and the
  spare grid pass;
* the clock report passes on the lane and fails on the top: SRAMs 4, 6
  and 7 lead their partitions by 26.0, 26.0 and 6.7 ps at SS, and SRAMs 3,
  4, 6 and 7 by 19.8, 20.4, 20.4 and 5.8 ps at FF, below the ranges of 30
  to 60 and 22 to 40 ps. The free branch lies within the halves' registers
  at both corners. Block skew is 66.1 ps at SS and 42.5 ps at FF;
* ``make views check-views`` reads every view of both levels back.

``signoff run --release`` was not run.

4. Weaknesses and open items
============================

* The seed regression passes 153 of 156 runs (``make sim-seeds``). The
  causes below were read from the logs and the checker, and are testbench
  expectations that the mended RTL's phases reach. Reversal at seed 1 and
  ppm at seed 7 pass with the RTL of a173128 and of d410faa.

  * reversal at seed 1: ``port B: lanes that forward no data differ, lane
    7 skip seq 166, lane 6 skip seq 34``. Lane 7 forwards the set's skip
    codewords before its first data codeword, and the checker, which syncs
    a lane on a data codeword, takes them for own codewords.
  * ppm at seeds 1 and 7: ``port A: 3 repeats for 26.08 words of drift,
    expected 2 to 2``. A lane that lost a skip header rejoined behind and
    took a join repeat and its debt drop, which the drift count does not
    allow for. Seed 1 failed in the same way on fdab05a.

* The join_late check covers the down set only and sweeps only the phase
  of ``tx_clk_b``. At the bench's seed it finds the fault in its first
  round only, and it misses it at seeds 6, 7 and 9. It loses lock on bad
  words, not by a receive reset.
* The depth-8 check raises the levels at 20,000 ppm, outside the
  requirement's 300 ppm, before the drops that it checks at 300 ppm. Its
  reversal form meets a hold and a drop once at the bench's seed and does
  not fail on fdab05a.
* The lanes-only phase of slow_crossings finds DR-91 at the bench's seed
  and at 12 of seeds 13 to 212, and at none of seeds 1 to 12. In a build
  whose lanes are netlists it runs at nominal delays.
* The unit test of ``cdc_fifo`` does not test the new ``rd_ahead`` flag.
* The Murphi pointer model now holds the first boundary for both lanes'
  header and the word behind it, with a planted fault for the header
  alone, which it catches. Its clean run stops on a transmit underflow
  (15,730,747 states, 188 s) in the start state with lane 1 three words late
  against a fast transmit clock, after a join repeat and its debt drop.
  The same underflow appears in the model of the earlier rules once the
  header's lag is drawn in every start state, so it comes from the model's
  clock offsets or credit margin rather than from the new rule; which of
  the two was not settled. The planted faults WRITE_ON_LOSS and
  DEBT_WHILE_WAITING are not caught, because the model stops first on
  other errors. The model does not count the level's credit two cycles
  late. ``make model`` therefore fails.
* The resets run with every synchronizer slow (``+test=resets
  +crossings=slow``) still fails its own check of 4 ``hclk`` cycles for a
  write in flight at a core reset (23.3 to 25.1 ns); the interface
  specification gives 6 cycles for that case.
