===============================
Testbench runs at twelve seeds
===============================

1. Regression
=============

``make sim-seeds`` runs each of the twelve bench runs of the design
description at its default seed and at seeds 1 to 12, from one bench binary
on the RTL, four runs at a time (``SEED_JOBS``). Without ``+seed`` the bench
seeds itself from the run's name, so the default seed is the one that
sign-off uses and ``+seed=1`` is a different stream. A run passes on the rule
of ``make sim``: a last line of ``BENCH PASS`` and no ``BENCH FAIL``,
``%Error`` or failed assertion.

The regression was run with ``make sim-seeds SIM_THREADS=4`` at commit
59a1303. The whole target took 13 min 9 s, of which the bench build took
about 11.5 min and the 156 runs 88 s. Before the fixes below, the same runs
on the bench of commit bac83ca took 78 s.

2. Results
==========

The table below gives each run and seed before the fixes (bench of commit
bac83ca) and after them (commit 59a1303), as P for a pass and F for a
failure. The RTL is the same in both.

============= ======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Run           default 1     2     3     4     5     6     7     8     9     10    11    12
============= ======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
workload      P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
symmetric     P P     P P   P P   P P   P P   P P   P P   P P   P P   F P   P P   P P   P P
reversal      P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
skew          F F     F F   F F   F F   F F   F F   F F   F F   F F   F F   F F   F F   F F
ppm           P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
lockloss      P P     P P   P P   P P   P P   F P   P P   P P   P P   P P   P P   P P   F P
slip_repeat   P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
ahb           P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
reset_alone   P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
reset_min     P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
tx_reset      P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
join_late     P P     P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P   P P
============= ======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The failures before the fixes were these lines.

.. code-block:: text

   symmetric    9        FAIL  ... lane 7 (from lane 2): expected data seq 78 (codeword 168), seen idle seq 78
   lockloss     5        FAIL  ... lane 0 (from lane 4): expected data seq 99 (codeword 195), seen idle seq 99
   lockloss     12       FAIL  ... lane 0 (from lane 4): expected data seq 135 (codeword 197), seen idle seq 135
   skew         default  FAIL  ... DROP_REPEAT 01000100 after CREDITS written to 7 while the sets ran, 00000000 before, no change expected

The skew run still fails at every seed, as before, with six lines each on
the settings written in traffic and none on any other check.

3. Lost header on a skip or idle codeword
=========================================

3.1 Cause
---------

The three new passes share one cause, a fault of the checker (design review,
DR-68). The lockloss run at ``+seed=5`` was read with probes of the up
reader and of lane 4's writer in a scratch copy of the bench. Lane 5 runs 24
words behind lane 4 there, so the reader trails lane 4's writer by about 27
words (44 ns). The table below gives what the lane, the set, the transmitter and the
checker did around codeword 194, which is the second skip of the group at
codeword 193.

=========== ================================================================
Time (ns)   Event
=========== ================================================================
4964.6      The bench skips word 0 of lane 4's codeword 194 at its pins.
4973.3      Lane 4's writer drops a payload word at the slot 10 boundary.
4976.1      A second such word sets ``header_lost``. The writer holds at
            pointer 160, the start of slot 10.
4991.1      The reader passes the slot 9 boundary with lane 4's fill at 16
            words and reads codeword 193 whole.
5003.0      Lane 0 sends codeword 193 (skip, sequence 98).
5016.6      The reader reaches pointer 160 with lane 4's fill at zero, and
            lane 4 leaves the set. Its words are filler from that boundary.
5028.6      Lane 0 sends filler for codeword 194, a skip with sequence 98,
            which equals codeword 194 itself.
5043.3      The checker's wait of three codewords after the slip ends with
            lane 0 still in step, and the settle step clears the lane's
            disturbed mark.
5054.2      Lane 0 sends filler for data codeword 195 (idle, sequence 99),
            and the checker fails the run.
=========== ================================================================

At seed 12 of the lockloss run the lost codeword is 195, the first skip of
a group of two, and the filler shows at data codeword 197. At seed 9 of the
symmetric run lane 2 loses codeword 165, and 165 to 167 are idle, so the
filler shows at codeword 168.

3.2 Decision
------------

The design meets its specification. The interface specification, section 6,
gives for words without headers on a locked lane of a running set: "It
leaves at the codeword boundary where the codeword without a header began,
and its partner sends filler from there. The codewords before it are
forwarded whole." Lane 4 left at the boundary of codeword 194 and codeword
193 went out whole. The Laramie-RTM specification, section 6.3, makes the
filler of a skip or idle codeword equal to the codeword: "The filler header
is the header of the set's lowest running lane with a data type turned into
idle and a skip type kept" and "Filler payload words are zero". A partner
can therefore drop out of step only at the first data codeword from the lost
one on, and the checker's fixed wait of three codewords from the slip is
wrong.

3.3 Fix
-------

The lost-header step now notes the lost codeword. The partners stay
undisturbed until they have forwarded the codeword before it, so every
earlier codeword must match. They are then disturbed, and the step waits
until each has dropped out of step or has passed the first data codeword
from the lost one on. Each run prints the two codewords, for example
``lane 4: header of codeword 194 lost, its partners 00000001 show filler by
codeword 195`` at seed 5.

A scratch copy of the RTL with mutants chosen by plusargs, built with the
fixed bench in the build folder and never committed, gave the counts of
failed runs below at the default seed and seeds 1 to 12. With no mutant
chosen, every lockloss, symmetric and join_late run passed. The bench of that build differs from commit
59a1303 in two comments.

========================================== ========== ===========
Mutant                                     lockloss   symmetric
========================================== ========== ===========
The lane leaves one codeword early on a    12 of 13   11 of 13
lost header, so the codeword before the
lost one is dropped
The writer goes on after ``header_lost``,  13 of 13   13 of 13
so the next codeword takes the lost one's
slot
========================================== ========== ===========

The first failing lines of the lockloss run at the default seed are given
below for the two mutants.

.. code-block:: text

   lane 0 (from lane 4): expected data seq 45 (codeword 185), seen idle seq 45
   port A: lane 1 sends data seq 46 while lane 0 of its set sends data seq 47

The early leave passes where the codeword before the lost one is a skip or
idle codeword, whose filler equals it (lockloss seed 5, symmetric default
and seed 5). The previous bench passes the early leave: in the four-state simulator, with the
same scratch RTL, the lockloss run passed at the default seed and seeds 1 to
4 on the bench of commit bac83ca and failed at each of them on the fixed
bench.

4. Join repeat payback
======================

The join_late payback check took the drops from the moment that it started
to look, after lane 4's rejoin had settled and four register accesses had
passed (design review, DR-66). A payback drop made before then was counted
as made while the lane waited, and its group was lost. The check now notes,
at every decision, the drops counted before each port's latest repeat and
the group of the first drop after it. It judges the drops before the latest
join repeat as made while the lane waited, and takes the payback from that
repeat on, with the noted group.

No seed shows the case in Verilator. At seeds default, 1 to 12 and 13 to 100
the payback drop came after the check started to look, and both benches
passed every join_late run. The case was made in the four-state simulator by a scratch wait of
3,000 ns before the check. At the default seed and seeds 1 to 5, lane 4's
rejoin caused a repeat only at seed 4. There the bench of commit bac83ca
failed with the two lines below, and the fixed bench passed with ``port A:
1 repeats for lane 4 rejoining at its own skew, the last at skip group 485,
first drop at group 554, 1 drops before the check looked``.

.. code-block:: text

   port A: 1 skips dropped while lane 4 waited to join, rejoining at its own skew
   port A: first drop after the repeat for lane 4 rejoining at its own skew at skip group -1, expected at the next group, 554

The join debt mutant (the reader's ``join_debt`` never counts up) fails
join_late at every seed of the regression. Where lane 4's rejoin makes a
repeat, at the default seed and seeds 1, 2, 4 and 6 to 10, the payback
check fails too, at the default seed with ``port A: 0 skips dropped after 1
repeats for lane 4 rejoining at its own skew, so the set stays 16 words
above minimum fill``. At seeds 3, 5, 11 and 12 the rejoin makes no repeat,
and the run fails on lane 2's late join alone. The self-tests ``payback`` and
``paybacklatency`` still fail the run.

5. Not checked
==============

The receive resets of the reset_alone, reset_min and lockloss runs still
wait three codewords for the partners to drop out of step, and a leave
behind a skew or over idle and skip codewords can show later there too. No
seed failed on it. A bench trace could not be taken, because Verilator 5.046
stops with an internal error when the bench is built with ``--trace``, so
the causes above rest on probes. A rejoin that skips the wait for its
matched slot (a further scratch mutant) changed no line of the lockloss run
at any of the thirteen seeds, so that run does not reach the wait it
describes.

6. Release 1.5
==============

The regression was run again with ``make sim-seeds SIM_THREADS=3
SEED_JOBS=3`` at commit 483a76c, whose RTL and bench are those of release
1.5 (commit b8cdc43). Every run passed at the default seed and at seeds 1 to
12, 156 runs in 140.9 s after the bench build. The skew run now passes, as
the set readers hold the buffer settings from the set start (DR-65).

============= ======= === === === === === === === === === === === ===
Run           default 1   2   3   4   5   6   7   8   9   10  11  12
============= ======= === === === === === === === === === === === ===
workload      P       P   P   P   P   P   P   P   P   P   P   P   P
symmetric     P       P   P   P   P   P   P   P   P   P   P   P   P
reversal      P       P   P   P   P   P   P   P   P   P   P   P   P
skew          P       P   P   P   P   P   P   P   P   P   P   P   P
ppm           P       P   P   P   P   P   P   P   P   P   P   P   P
lockloss      P       P   P   P   P   P   P   P   P   P   P   P   P
slip_repeat   P       P   P   P   P   P   P   P   P   P   P   P   P
ahb           P       P   P   P   P   P   P   P   P   P   P   P   P
reset_alone   P       P   P   P   P   P   P   P   P   P   P   P   P
reset_min     P       P   P   P   P   P   P   P   P   P   P   P   P
tx_reset      P       P   P   P   P   P   P   P   P   P   P   P   P
join_late     P       P   P   P   P   P   P   P   P   P   P   P   P
============= ======= === === === === === === === === === === === ===

The partners' wait after a lost or reset receiver, which section 5 gives as
three codewords, is nine codewords in this bench.

7. Release 1.6
==============

The regression was run with ``make sim-seeds SEED_JOBS=4 SIM_THREADS=4`` at
commit 0252d10, whose RTL and bench are those of release 1.6. The resets
run takes the steps of reset_alone and reset_min, and slow_crossings is
new, so the bench keeps twelve runs. Of 156 runs, 155 passed, in 107.1 s
after the bench build. The slow_crossings run fails at seed 1, where with
every crossing two cycles slow the earliest lane of the up set reads
30.25 ns against the 30 ns bound (design review, DR-78). It stays in as a
listed miss.

============== ======= === === === === === === === === === === === ===
Run            default 1   2   3   4   5   6   7   8   9   10  11  12
============== ======= === === === === === === === === === === === ===
workload       P       P   P   P   P   P   P   P   P   P   P   P   P
symmetric      P       P   P   P   P   P   P   P   P   P   P   P   P
reversal       P       P   P   P   P   P   P   P   P   P   P   P   P
skew           P       P   P   P   P   P   P   P   P   P   P   P   P
ppm            P       P   P   P   P   P   P   P   P   P   P   P   P
lockloss       P       P   P   P   P   P   P   P   P   P   P   P   P
slip_repeat    P       P   P   P   P   P   P   P   P   P   P   P   P
ahb            P       P   P   P   P   P   P   P   P   P   P   P   P
resets         P       P   P   P   P   P   P   P   P   P   P   P   P
tx_reset       P       P   P   P   P   P   P   P   P   P   P   P   P
join_late      P       P   P   P   P   P   P   P   P   P   P   P   P
slow_crossings P       F   P   P   P   P   P   P   P   P   P   P   P
============== ======= === === === === === === === === === === === ===

At commit 6262c17, which pulled in only three boundaries before a held
restarted boundary, slow_crossings also failed at seeds 4, 6, 8 and 11 with
a codeword of 17 or 18 words (``runs/release16.rst``, section 1).


8. Release 1.6, second candidate
================================

The regression was run with ``make sim-seeds SIM_THREADS=2 SEED_JOBS=2`` at
commit 34f1845, whose RTL and bench are those of the second release 1.6
candidate (commit 686eb74). Of 156 runs, 152 passed, in 312.77 s after the
bench build, beside the whole sign-off. Four fail, and they stay in as
listed misses, with causes not read:

.. code-block:: text

   ppm seed 1: t=72304.525 ns run=ppm port A: 3 repeats for 26.08 words of drift, expected 2 to 2
   join_late seed 4: t=6719.005 ns run=join_late port B: no skip dropped at the first skip group after the join repeat for lane 2 (3380 ns), so the level stays a codeword above minimum fill
   join_late seed 12: t=6721.770 ns run=join_late port B: no skip dropped at the first skip group after the join repeat for lane 2 (3380 ns), so the level stays a codeword above minimum fill
   slow_crossings seed 9: t=26691.399 ns run=slow_crossings lane_state 5555 at core_clk edge 3 after the core reset release, expected every lane OFF until edge 4

The ppm failure counts one skip repeat more than the drift needs, the
join_late failures find no drop at the first skip group after a join
repeat, and the slow_crossings failure reads the lanes in TRAIN one
``core_clk`` edge before the bench allows after a core reset with slow
crossings. slow_crossings now passes at seed 1, where the first candidate
read 30.25 ns (DR-78).

============== ======= === === === === === === === === === === === ===
Run            default 1   2   3   4   5   6   7   8   9   10  11  12
============== ======= === === === === === === === === === === === ===
workload       P       P   P   P   P   P   P   P   P   P   P   P   P
symmetric      P       P   P   P   P   P   P   P   P   P   P   P   P
reversal       P       P   P   P   P   P   P   P   P   P   P   P   P
skew           P       P   P   P   P   P   P   P   P   P   P   P   P
ppm            P       F   P   P   P   P   P   P   P   P   P   P   P
lockloss       P       P   P   P   P   P   P   P   P   P   P   P   P
slip_repeat    P       P   P   P   P   P   P   P   P   P   P   P   P
ahb            P       P   P   P   P   P   P   P   P   P   P   P   P
resets         P       P   P   P   P   P   P   P   P   P   P   P   P
tx_reset       P       P   P   P   P   P   P   P   P   P   P   P   P
join_late      P       P   P   P   F   P   P   P   P   P   P   P   F
slow_crossings P       P   P   P   P   P   P   P   P   F   P   P   P
============== ======= === === === === === === === === === === === ===

9. Release 1.6, third candidate
===============================

The regression was run with ``make sim-seeds SEED_JOBS=8`` on the RTL and
bench of commit b92778e, the third release 1.6 candidate. Of 156 runs, 153
passed, in 86.93 s after the bench build. Three fail, and they stay in as listed misses. Their causes were
read from the logs and the checker, and each is a testbench expectation
that the candidate's phases reach (``runs/release16_fixes.rst``, section
4). Reversal at seed 1 and ppm at seed 7 pass with the RTL of commits
a173128 and d410faa.

.. code-block:: text

   reversal seed 1: t=14693.535 ns run=reversal port B: lanes that forward no data differ, lane 7 skip seq 166, lane 6 skip seq 34
   ppm seed 1: t=72304.525 ns run=ppm port A: 3 repeats for 26.08 words of drift, expected 2 to 2
   ppm seed 7: t=72299.850 ns run=ppm port A: 3 repeats for 26.08 words of drift, expected 2 to 2

The join_late runs at seeds 4 and 12 now pass (DR-92), and so does
slow_crossings at seed 9.

============== ======= === === === === === === === === === === === ===
Run            default 1   2   3   4   5   6   7   8   9   10  11  12
============== ======= === === === === === === === === === === === ===
workload       P       P   P   P   P   P   P   P   P   P   P   P   P
symmetric      P       P   P   P   P   P   P   P   P   P   P   P   P
reversal       P       F   P   P   P   P   P   P   P   P   P   P   P
skew           P       P   P   P   P   P   P   P   P   P   P   P   P
ppm            P       F   P   P   P   P   P   F   P   P   P   P   P
lockloss       P       P   P   P   P   P   P   P   P   P   P   P   P
slip_repeat    P       P   P   P   P   P   P   P   P   P   P   P   P
ahb            P       P   P   P   P   P   P   P   P   P   P   P   P
resets         P       P   P   P   P   P   P   P   P   P   P   P   P
tx_reset       P       P   P   P   P   P   P   P   P   P   P   P   P
join_late      P       P   P   P   P   P   P   P   P   P   P   P   P
slow_crossings P       P   P   P   P   P   P   P   P   P   P   P   P
============== ======= === === === === === === === === === === === ===

10. Release 1.6, fourth candidate
=================================

The regression was run with ``make sim-seeds SEED_JOBS=6`` on the RTL and
bench of commit 81254b0, the fourth release 1.6 candidate, in which
join_credits takes the place of ahb, whose steps now open the resets run.
Of 156 runs, 153 passed, in 143.80 s after the bench build. The three
failures of section 9 fail with the same lines at the same seeds, and
they stay in as listed misses. join_credits passes at every seed.

============== ======= === === === === === === === === === === === ===
Run            default 1   2   3   4   5   6   7   8   9   10  11  12
============== ======= === === === === === === === === === === === ===
workload       P       P   P   P   P   P   P   P   P   P   P   P   P
symmetric      P       P   P   P   P   P   P   P   P   P   P   P   P
reversal       P       F   P   P   P   P   P   P   P   P   P   P   P
skew           P       P   P   P   P   P   P   P   P   P   P   P   P
ppm            P       F   P   P   P   P   P   F   P   P   P   P   P
lockloss       P       P   P   P   P   P   P   P   P   P   P   P   P
slip_repeat    P       P   P   P   P   P   P   P   P   P   P   P   P
resets         P       P   P   P   P   P   P   P   P   P   P   P   P
tx_reset       P       P   P   P   P   P   P   P   P   P   P   P   P
join_late      P       P   P   P   P   P   P   P   P   P   P   P   P
slow_crossings P       P   P   P   P   P   P   P   P   P   P   P   P
join_credits   P       P   P   P   P   P   P   P   P   P   P   P   P
============== ======= === === === === === === === === === === === ===
