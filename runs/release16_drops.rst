==========================================
Release 1.6 candidate: skip drops
==========================================

1. Faults and mends
===================

The reader of the third release 1.6 candidate (commit 0c05bcc) broke two
rules of the buffer specification, section 6.4, under input that the
documents allow. Each fault has a row in the design review and a run in
the testbench that fails on the RTL of 0c05bcc and passes on the mended
reader (commits bd45e71 and a74e939). The failing lines below come from
the testbench of this record's commit, built with the reader of 0c05bcc.

====== ====================================================== ==========================
Row    Fault and mend                                         Check (run)
====== ====================================================== ==========================
DR-93  a drop needed the second skip's header written, more   join_credits (both sets,
       than 16 words in the SRAM, while the marks are tested  each ``CREDITS`` value
       on the level, so at ``CREDITS`` above the reset value  from the reset value to
       a join's debt was never paid; a due drop now waits at  ``DEPTH``); also at
       the boundary for that header while every fed lane      depths 8 and 24 in ``make
       has more than 8 words in use                           sim-depths``
DR-94  the drop test ran in every cycle at a boundary, so at  hold_drops at depth 8 in
       depth 8 a drop that fell due while the reader waited   ``make sim-depths``
       out a crossbar hold paused the reads four core cycles  (``XBAR_APPLY`` back to
       and a transmit FIFO ran dry; a drop is now judged in   back, 300 ppm drift both
       the first decision cycle at a boundary only            ways); also at depth 24
====== ====================================================== ==========================

On the reader of 0c05bcc the checks fail with these lines:

::

   join_credits  BENCH FAIL  t=13493.206 ns  run=join_credits  port B: no skip dropped at group 491, the first
                 skip group after the join repeat at group 466 for lane 2 of the down set one word behind lane 3
                 at CREDITS 13, so a debt of 1 stays and the level a codeword above minimum fill
   hold_drops    BENCH FAIL  t=19098.386 ns  run=hold_drops  lane 0 (from lane 4): expected skip group
   (depth 8)     (codeword 744, seq 158), seen skip seq 9; a whole group was dropped or order broke

A drop steps the read pointer over the first skip codeword of a group, so
it needs the second skip codeword's header written, a fill of more than 16
words on a running lane. The marks are tested on the level, the fill plus
the credits in use, so at the return mark (``START_FILL`` + 24 words) the
SRAM held about ``START_FILL`` + 24 - ``CREDITS`` words. At the reset
values the header was written a cycle after the decision at some phases,
and at ``CREDITS`` 24 only 5 or 6 words stood in the SRAM, so a join's
debt was never paid and the set kept 47 ns of latency. A drop that falls
due with the header not yet written now makes the reader wait at the
boundary. While it waits, the fill grows and the words in use fall at the
same rate, so the level stays, and the header arrives with the level less
17 words still in use, at least 10 at the return mark. The wait ends
without a drop if a fed lane's words in use fall to 8, the words that
cover a boundary's pause of three core cycles at depth 8, so at depth 8,
where ``CREDITS`` is at most 8, the reader never waits. The join_credits
run also fails on the reader of 0c05bcc at seeds 1 to 6 and 9, each time
first at ``CREDITS`` 13, and passes on the mended reader at its own seed
and seeds 1 to 6 at depths 8 and 24.

The drop test ran in every cycle that the reader spent at a boundary, from
marks registered each cycle from the moving level. A drop whose level
crossed the high mark while the reader waited out a crossbar hold was
taken in the cycle after the hold, and with the boundary's cycle after the
drop the reads paused four core cycles, which the transmit FIFO does not
cover at depth 8. A drop is now judged in the first decision cycle at a
boundary only. One whose condition comes true later is left to the next
group, at most 127 codewords on, by which a 600 ppm offset moves the level
by 1.2 words. The hold_drops run fails on the reader of 0c05bcc at depth 8
at seeds 1 to 6 and its own, and passes on the mended reader at depths 8
and 24 at the same seeds. At depth 24 the reader of 0c05bcc passes it too.

The bench's twelve sign-off runs now include join_credits, and the ahb
steps run at the start of the resets run, because sign-off takes twelve
runs at most. hold_drops takes about 220 us of traffic and runs only in
``make sim-depths``. Two checks were added for surviving top mutants, a
skip as the first own codeword after a set stops inside a data codeword
(resets) and a set whose receivers are all reset with ``CTRL.ENABLE`` at
0 (symmetric) (``runs/mutants.rst``, section 11).

The reference model takes ``CREDITS`` and the drop's wait as rules 1.6,
and keeps the rules of 0c05bcc as 1.6c. ``make test-model`` gives 83
passed and 1 expected failure, and ``make test-model-release16c`` requires
each of its eight new debt tests to fail on 1.6c. The Murphi pointer model
holds both rules, with the planted faults DROP_NO_WAIT (caught) and
DROP_ANY_CYCLE (not caught, because the clean run stops on its transmit
underflow first); buffer specification, section 6.9.

2. Layout
=========

Only the top's netlist changed (12,349 synthesized cells, 12,218 before).
The lane's netlist and layout are those of run 57, and its routed DEF is
the same byte for byte (``c96f2014…``). The top was laid out again with
the flow and floorplan of 0c05bcc, and routed with 0 violations.

3. Sign-off
===========

Both levels were built in a clone of commit 81254b0 with ``make final-lane
views-lane final-retimer FLOW_THREADS=8``, whose stages had been kept from
commit 0c05bcc and were redone where their inputs' content changed, the
top from synthesis on. A clean clone of the same commit with ``build/``
empty and ``FLOW_THREADS=4`` gave the same routed DEFs byte for byte (top
``5c5f5056…``, lane ``c96f2014…``, 471 s). ``signoff run signoff/lane.toml
-j 10 --record`` (run 59) was followed by ``signoff run signoff/retimer.toml
-j 14 --record`` (run 60), so the top's levels and power checks read the
lane's run. The project checks ran on the same build.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN retimer (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail placed_cells: 15211 (at most 14200)
   fail cell_area_um2: 2121.8 (at most 1990)
   fail all: 80 % (at least 85), 24 of 30 caught (9 others proved equivalent)

The table gives the figures of runs 59 and 60 against those of runs 57 and
58 (commit 0c05bcc).

=========================== ============== ============== ==============
Figure                      Runs 57, 58    Runs 59, 60    Goal
=========================== ============== ============== ==============
Top synthesized cells       12,218         12,349
Top placed cells            14,980         15,211         at most 14,200
Top hold buffers            694            595            at most 1,000
Top cell area (um2)         2,111.1        2,121.8        at most 1,990
Top setup, func SS (ps)     +154.9         +81.1          at least +38.4
Top hold, func FF (ps)      +8.6           +8.8           at least +6.1
Top power (mW)              94.20          94.21          at most 105
Top mutants, all / control  24 / 18        24 / 19        26 / 14
Lane placed cells           13,921         13,921         at most 14,706
Lane cell area (um2)        2,453.8        2,453.8        at most 2,498.4
Lane power (mW)             6.1177         6.1177         at most 6.1221
Lane setup SS / hold FF     +38.4 / +8.2   +38.4 / +8.2   at least 0
(ps)
Lane mutants, all / control 27 / 17        27 / 17        26 / 14
Line / branch coverage,     99.43 / 97.58  98.87 / 96.77  at least 90
lane (%)
Line / branch coverage,     99.54 / 98.34  99.54 / 98.36  at least 90
top (%)
Workload latency (ns)       22.58          22.58          at most 30
=========================== ============== ============== ==============

The top's setup slack at SS fell from +154.9 to +81.1 ps, above its goal.
The lane's line and branch coverage fell by 0.6 and 0.8 points with the
new bench, in which the ahb steps run as the first steps of the resets
run; which lines were lost was not read. Every bench run passes on the RTL of both levels,
on the lane's netlists and on both of the top's netlists. The project
checks gave:

* flat timing passes in both modes at SS and FF (core_clk +76.0 ps setup
  at SS, +8.4 ps hold at FF);
* SLVT share 2.34% in the lane and 12.06% in the top, IR split 0.201% and
  1.176% (VDD, 1.377% in all), scan shift (80 chains, longest 599 flops),
  reset-x on RTL and netlist, 595 hold buffers, the placed cells and the
  spare grid pass;
* the clock report passes on the lane and fails on the top: SRAM 3 leads
  its partition by 29.4 ps at SS, and SRAMs 3 and 7 by 15.4 and 18.3 ps at
  FF, below the ranges of 30 to 60 and 22 to 40 ps. The free branch lies
  within the halves' registers at both corners. Block skew is 66.5 ps at
  SS and 40.8 ps at FF.

``make sim-depths`` passes every run, join_credits and hold_drops at
depths 8 and 24 included. ``make sim-seeds`` gave 153 of 156, with the
three failures of the third candidate's record (reversal at seed 1, ppm at
seeds 1 and 7; ``runs/seeds.rst``, section 10). ``signoff run --release``
was not run.

4. Weaknesses and open items
============================

* join_credits does not fail on the reader of 0c05bcc at ``CREDITS`` 11,
  where the fault depends on the clock phase and each set rejoins twice at
  one phase; it fails at 13, 16 and 24. It covers ``START_FILL`` 3 only,
  the symmetric configuration, lanes one word behind and at their own
  skew, and no clock offset, so no high-mark drop waits in it. At depth 8
  most of its joins need no repeat, so only one to five debt drops a seed
  are made there.
* No run measures how long a boundary waits for the second header. The
  wait is judged by the stream checker and the underflow counts alone.
* hold_drops meets the fault at two to six drops a seed, so an untried
  seed could pass the reader of 0c05bcc. It exercises the high-mark drop
  only, not the debt drop, and its underflow check never fired on the old
  reader, whose failures all came from the stream checker.
* The reference model's SRAM fill at the return mark lies 2 to 3 words
  below the design's, so its waits are longer than the design's, and it
  does not model a crossbar hold, so the first-decision rule is not in it.
* ``make model`` still fails: the Murphi pointer model's clean run stops
  on its transmit underflow (15,628,761 states), and DROP_ANY_CYCLE,
  WRITE_ON_LOSS and DEBT_WHILE_WAITING are not caught because it stops
  first. In a cut copy with only the new 7-credit start state the model
  finishes clean with both the wait and a paid debt.
* The mutant checks of section 11 of the mutant record rest on the timing
  of a core reset inside a codeword (mutant 9), and mutants 12 and 36 are
  read as unobservable by argument, without a proof.
* The goals, the SRAM clock leads and the seed failures stay open as in
  the third candidate's record, and DR-74, DR-76 and DR-77 stay open.
