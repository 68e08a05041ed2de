===========
Top mutants
===========

1. Draw
=======

Sign-off draws 30 mutants over all modules of the top and 20 more in control
logic, and replaces each that its own proof shows to change no output. The
bar is 26 of 30 and 14 of 20. The draw follows each expression's text, so it
moved only a little with this session's RTL change to ``tx_port``. The table
gives the survivors of the whole run of commit c0d01c1 (run 20) and what
answered each since.

====== =============================================== ==================================
No.    Mutant                                          Answer
====== =============================================== ==================================
0      ``core_regs.sv:100``, every register write       caught again by a bench check
       also applies the staged crossbar map             (section 3)
1      ``ebuf_read.sv:547``, the down reader's member   no legal input shows it
       3 reads the skip flag of the current slot
2      ``cdc_fifo.sv:172``, lane 7's receive FIFO        lane 7 never receives
       write side
10     ``lane_framer.sv:156``, lane 6's framer seed     caught again by a bench check
                                                        (section 3)
11     ``rst_sync.sv:15``, lane 6's receive reset       inside the crossing time that
       released one rx_clk edge early                   section 5.1 leaves free
15     ``sram_128x64.sv:15``, lane 7's SRAM write       lane 7 never receives
       address
17     ``clk_gate.sv:11``, lane 3's gate enable held    power only
       open
24     ``ebuf_read.sv:160``, the up reader's join step  caught by join_late
       of member 0 (lane 4) with manual offsets
35     ``ebuf_read.sv:508``, one bit of a lane's        the lanes' credits stay equal
       credit count in the up reader
36     ``cdc_fifo.sv:100``, lane 4's receive FIFO       stale words dropped while the
       write side keeps its pointer after a reset       lane has no lock
====== =============================================== ==================================

2. Attempts
===========

Three different attempts were made on the survivors.

Tests in two rounds. The first round (before this session) took the top
from 20 to 21 of 30. The second added a skip header on the reference lane
before a transmit reset (mutant 33 of the earlier draw, now caught by
tx_reset), a lost header on lane 2 in a running set (a control mutant of
``header_lost``, caught by symmetric) and a rejoin of lane 4 with manual
offsets (mutant 24, caught by join_late, ``OFFSET_4 00000400 after a rejoin
with OFFSET_MANUAL and every OFFSET_i zero``). For mutants 11, 35 and 36 the
stimulus reaches the mutated logic, but nothing that the specification
defines at the ports changes. Mutant 1 changes a drop only when a skip
codeword is followed by a codeword that is not a skip, which section 4.3
rules out (skips come in groups of two). An experiment with single skips,
outside the committed bench, caught it.

Equivalence proofs. ``make eq-mutants`` proves the top with and without a
mutant equal at its ports after reset (tools/README.rst, section 4). Each of
mutants 1, 2, 15 (16 in the earlier draw) and 24 ended with no answer within
1,200 seconds, with the lanes as RTL and as boxes. The bad case, mutant 0,
ends with a difference in 71 seconds. The proofs also showed that mutants 1
and 24 sit in members that both configurations use, which led to the test
for mutant 24.

3. Checks restored
==================

The seed fixes of the bench (workload, reversal and join_late) lost two
mutants that the bench had caught before, 0 and 10. Neither loss removed a
check. Mutant 0 had shown only as extra latency, because the old workload
started the up set without lane 6, and mutant 10 only through the
miscounted drop that the reversal fix removed. The symmetric run now writes
two registers with bit 0 set while a new crossbar map is staged and requires
every transmitter to keep its source (interface specification, section
5.4), and the reversal run starts lane 6 one word past a header and requires
lock within 8 codewords (section 4.2):

.. code-block:: text

   BENCH FAIL  t=3898.967 ns  run=symmetric  lane 6 (from lane 2): codeword 150 word 1: expected d4ca7d1469198de0, seen c3da269a96f7a28f
   BENCH FAIL  t=1238.500 ns  run=reversal  reversal to asymmetric: lane 6 not locked 238.5 ns after its stream started one word past a header

4. Result
=========

Run 21 (commit c2bcce2) catches 23 of 30 over all modules, against a bar of
26, and 20 of 20 in control logic. The survivors are 1, 2, 11, 15, 17, 35
and 36 of the table above. The three attempts leave the miss standing: two
survivors sit in lane 7, which receives in neither configuration, and the
other five change nothing that the specification defines at the ports for
legal input. ``signoff/pending`` lists the miss.

Twelve runs together take 12.5 s in ``make sim``, against 40 s.

5. Lone skip codewords
======================

Section 4.3 now states the response to a skip codeword that arrives alone
and to a skip group cut by a lost header, so the case behind mutant 1 is
legal input. The ppm run sends single skip codewords until each set's first
decision is due, requires the due drop at the first group of two and the
first repeat at a single skip, and cuts two groups by a lost header on lanes
5 and 4. It catches mutant 1:

.. code-block:: text

   lane 7 (from lane 3): expected skip group (codeword 1912, seq 139), seen data seq 140; a whole group was dropped or order broke

A mutant run of the top on that bench (``--only mutants``, commit 41ac1de)
caught 24 of 30, and so does the whole run of release 1.2 (run 26), with
20 of 20 in control logic. The survivors are 2, 11, 15, 17, 35 and 36.

6. The ECO level
================

Sign-off draws the mutants of ``retimer_eco1`` from the patched copy, so its
draw differs from the top's. The whole run of release 1.2 (run 27) catches
23 of 30 over all modules and 19 of 20 in control logic, as a mutant run
before the last bench checks had. Its survivors are the top's five that the patch leaves alone (2, 11,
15, 17 and 35 in its numbering, the same places as the top's 2, 11, 15, 17
and 36), a credit count bit of the up reader (34), lane 3's header-error
status held in reset (37), and in control logic the join debt counted on a
stalled cycle of a repeat instead of its step (93). Mutant 93 leaves the
debt at one codeword or more either way, and the next drop brings the level
back as before. ``signoff/pending`` carries the top's miss to the ECO level
with its own figure.

7. Release 1.3
==============

The SRAM port clock gates changed the RTL, so sign-off draws anew. A mutant
run of the top alone (``--only mutants -j 8``, in a clean clone of commit
41fe041, 830 s) caught 23 of 30 over all modules and 19 of 20 in control
logic. The table gives each survivor from ``mutants.csv``, with what was
read of it. The bench is locked in this release and was not changed.

====== ============================================= ===============================================
Mutant Change                                        Reading
====== ============================================= ===============================================
2      lane 7 receive FIFO: bit 0 of the next full   lane 7 receives in neither configuration
       code inverted                                 (specification, section 2.3), so its receive
                                                     FIFO is never written
11     lane 6 receive reset synchronizer, first      releases lane 6's receive reset one edge early,
       stage stuck at 1                              as read in release 1.2
15     lane 7's SRAM write address bit 5 inverted    lane 7 receives in neither configuration, so
                                                     its SRAM is never written
16     lane 1's SRAM write clock gate enable         lane 1 receives in neither configuration, so
       inverted                                      its SRAM is never written; the gate then clocks
                                                     the SRAM only in idle cycles
34     up reader: bit 2 of a lane's available count  in the choice of the set's lane that is used;
       stuck at 1                                    not read further
35     lane 4 receive FIFO: clear request term stuck leaves stale receive FIFO words on lane 4 after
       at 0                                          a clear, as mutant 36 of release 1.2; not read
                                                     further
37     lane 3 direction control: header-error        lane 3's header-error status stays 0, as the
       status held in reset                          ECO's mutant 37 of release 1.2
93     up reader: the join debt counted on a stalled the ECO's control survivor of release 1.2, open
       repeat cycle (control logic)                  while the bench is locked
====== ============================================= ===============================================

Three of the seven survivors over all modules sit in lanes that receive in
neither configuration (1 and 7), whose receive FIFO and SRAM the design
never writes, so no test can reach them; the bench is locked in this release,
and ``signoff/pending`` keeps the top's miss with this figure.

8. Release 1.4
==============

The RTL of release 1.3 is unchanged, so the draw of section 7 stands. The
bench gained checks for the survivors, written from the specification and
read against it before the mutant run (design review, DR-65 to DR-67). The
table gives each survivor of section 7 and its answer.

====== ============================================= ===============================================
Mutant Change                                        Answer
====== ============================================= ===============================================
37     lane 3 header-error status held in reset      caught by ahb and lockloss: every receiving
                                                     lane loses 1 + i mod 4 payload words, and
                                                     ``LANE_STAT_i[7:0]`` must count exactly that
                                                     with lock, then clear alone on a write
93     up reader: join debt counted on a stalled     caught by join_late: lane 4 rejoins the up set
       repeat cycle (control logic)                  at its own skew, and the first skip group after
                                                     its join repeat must be dropped, with the
                                                     latency bound after it
2      lane 7 receive FIFO full code                 equivalent, decided by ``make
                                                     prove-idle-lanes``; sign-off's own proof leaves
                                                     it undecided
15     lane 7's SRAM write address bit 5             equivalent, decided by ``make
                                                     prove-idle-lanes``; sign-off's own proof leaves
                                                     it undecided
16     lane 1's SRAM write clock gate enable         equivalent, decided by ``make
                                                     prove-idle-lanes``; sign-off's own proof leaves
                                                     it undecided
11     lane 6 receive reset synchronizer, first      survives; the count of rx_clk edges from the
       stage stuck at 1                              release to the first word taken is not part of
                                                     the interface
34     up reader: bit 2 of a lane's available count  survives; reaches the ports only with three or
       stuck at 1                                    fewer of lane 2's credits in use at a decision
35     lane 4 receive FIFO: clear request term stuck survives; the stale words reach the core before
       at 0                                          the lane can lock and are dropped
====== ============================================= ===============================================

8.1 Caught
----------

Mutant 37 had no check on lane 3. The ahb run (symmetric lanes 2 to 5, no
set running) and the lockloss run (asymmetric lanes 3 to 6, sets running)
now drop 1 + i mod 4 payload words at once on every receiving lane, each a
bad codeword between good ones (specification, section 4.2), and require
exactly that count with lock in ``LANE_STAT_i``, then clear each lane alone
by a write of any data (interface specification, section 5.6):

.. code-block:: text

   BENCH FAIL  t=5073.000 ns  run=ahb  symmetric lanes, no set running: LANE_STAT_3 00110000, 4 bad codewords and lock expected after 4 lost words
   BENCH FAIL  t=12392.460 ns  run=lockloss  asymmetric sets running: LANE_STAT_3 00210400, 4 bad codewords and lock expected after 4 lost words

Mutant 93 was read in section 7 as a debt counted on a stalled repeat
cycle. The reader never stalls at a decision, so the mutant counts no join
debt at all. In the down set's late join the high mark brings the drop
anyway. When lane 4 rejoins the up set at its own skew, the levels land
between the return and high marks, and only the debt brings the drop. The
join_late run now requires that drop at the first skip group after the join
repeat, and the latency bound after it (buffer rules, section 6.4):

.. code-block:: text

   port A: 0 skips dropped after 1 repeats for lane 4 rejoining at its own skew, so the set stays 16 words above minimum fill
   port A: latency 48.10 ns after lane 4 rejoining at its own skew and its payback, over the 30.0 ns limit

8.2 Equivalent, decided by an own proof
---------------------------------------

Mutants 2, 15 and 16 sit in lanes 1 and 7, which transmit in both
configurations. No input reaches them: PHY data and valid on those lanes,
every reset in any order, any ``CTRL`` and ``XBAR_MAP`` value, and
``scan_en`` or ``test_mode`` at 1 were each read against the RTL. ``make
prove-idle-lanes`` proves by k-induction, from a start of zeros as
sign-off's proof starts, that the write side of the receive FIFOs of lanes 1
and 7 never accepts a word while ``scan_en`` and ``test_mode`` are 0, that
their read side stays held under any input, and that the write enables of
SRAMs 1 and 7 and of their write clock gates are 0 in every reachable state
under any input. The logic that the properties do not read is cut to free
inputs, which only adds behaviour. The proof ends in 5 s:

.. code-block:: text

   PROVE IDLE LANES: held PASS free PASS in 6 s: PASS

With those invariants, mutant 2 changes a full code that only an accepted
word updates, mutant 15 an address that only a write uses, and mutant 16
only lets SRAM 1's write clock run while its write enable is 0. That last
step is read from the RTL and the SRAM model, and was not proved by a tool.
``make selftest-prove`` runs the proof on two copies of the RTL in which lane
7 can receive, and requires a counterexample in both tasks of each:

.. code-block:: text

   selftest prove_lane7_receives: fails on its bad input: PROVE IDLE LANES: held FAIL free FAIL in 4 s: FAIL
   selftest prove_rx_any_direction: fails on its bad input: PROVE IDLE LANES: held FAIL free FAIL in 5 s: FAIL

Sign-off replaces a mutant that its own proof shows to be equivalent, but
gives up on these after about a minute on a design of this size, so they
count as survivors. ``signoff/pending`` says so with a reason that starts
with ``tool:`` once the mutants are counted again.

8.3 Survivors read as unobservable
----------------------------------

Mutant 11 lets lane 6's receive side leave reset one rx_clk edge early. The
framer starts only once the receive crossing leaves its hold, which takes a
handshake through core_clk synchronizers of up to two extra cycles each
(specification, sections 2.2 and 5.1). A trial build saw the framer start at
edge 7 after a minimum receive reset and at edges 9 to 10 after the power-on
resets. Nothing is forwarded before four headers give lock, and the lock
limits are upper bounds, so an integrator cannot depend on the count, and
the specification does not state it.

Mutant 34 changes lane 2's credits in use in the up reader only when its
count wraps, with three or fewer credits in use at a decision. Lanes 0 and
1 are fed in step with lane 2, and every run had at least 8 of lane 2's
credits in use at every decision. A smaller ``CREDITS`` at a set start would
reach it, but below 7 credits the transmitters underflow (specification,
section 5.1), and the bench has no model of the codewords that an underflow
leaves.

Mutant 35 leaves lane 4's receive FIFO write pointer standing after a
receive reset of lane 4 alone, the one clear in which the write side's own
request ends the exchange. Up to 47 stale words then reach the core as soon
as the read side leaves its hold, before the write side does and before the
framer runs. Lock needs four headers, at least 48 words or 77 ns, and the
buffer writer takes words only from a locked lane, so the stale words are
always dropped. The reset_alone and reset_min runs now start each receive
reset just after a header and fail any codeword forwarded afterwards that
reached the lane before the reset ended (interface specification, section
4.1); the mutant passes them, as the design does.

8.4 Count
---------

A mutant run of the top (``--only mutants -j 8``, its own folder) on the
bench without the skew run's settings check (commit 00f54bd with commit
75b606e taken back; the later bench changes lie inside that check) caught
24 of 30 over all modules and 20 of 20 in control logic, in 881 s. Every
mutant that the release 1.3 bench caught is caught again, and 37 and 93 are
new. The survivors are 2, 11, 15, 16, 34 and 35. The
bar of 26 is missed by two. The lane's mutant run on the same bench caught
27 of 30 and 18 of 20, as in release 1.3 (run 40), and sign-off's coverage
check reached 99.81% of lines and 98.77% of branches at the top and 100%
and 98.89% at the lane. Three of the six survivors are equivalent by the
proof of section 8.2; sign-off would draw others in their place.

On the committed bench the skew run fails without a mutant (DR-65), so
sign-off counts no mutant at either level: its baseline requires every run
to pass. A mutant run on the bench with the settings check ended so:

.. code-block:: text

   error run: with no mutant on, run test=skew of retimer_tb does not pass on the RTL as Yosys reads it

9. Release 1.5
==============

The set readers and the register block changed in release 1.5, so sign-off
drew again. A mutant run of the top (``--only mutants -j 6``, its own
folder) on the RTL of the fixes and the bench with their checks caught 23
of 30 over all modules and 20 of 20 in control logic, in 1,330 s, with 7
mutants proved equivalent and redrawn by sign-off. The draw keeps the
survivors of section 8 under new numbers, and adds one in the down reader's
start test. The table gives each survivor and its answer.

====== ============================================= ===============================================
Mutant Change                                        Answer
====== ============================================= ===============================================
29     down reader: bit 6 of lane 3's start fill     caught by skew: with lane 2 40 words behind
       stuck at 0 in the start test                  lane 3 and ``START_FILL`` 31, the restarted
                                                     down set must sit 28 words deeper than at 3
2      lane 7 receive FIFO full code                 equivalent, decided by ``make
                                                     prove-idle-lanes`` (section 8.2);
                                                     in the whole run 45 sign-off's own
                                                     proof decided it too
15     lane 7's SRAM write address bit 5             equivalent, decided by ``make
                                                     prove-idle-lanes``
16     lane 1's SRAM write clock gate enable         equivalent, as 15
11     lane 6 receive reset synchronizer, first      survives; read as in section 8.3
       stage stuck at 1
35     up reader: bit 2 of a lane's available count  survives; the ``CREDITS`` floor now keeps it
       stuck at 1                                    from the ports (below)
36     lane 4 receive FIFO: clear request term stuck survives; read as mutant 35 of section 8.3
       at 0
====== ============================================= ===============================================

9.1 Caught
----------

Mutant 29 reads a lane's start fill of 64 to 111 words as 64 less, and only
for lane 3 of the down reader. In the asymmetric configuration lane 3 is the
down set's only lane and holds ``START_FILL`` + 1 words at the start, so no
earlier run reached it. The skew run now reverses to the symmetric
configuration with lane 2 coming back 40 words behind lane 3, restarts the
down set at ``START_FILL`` 3 and at 31, and requires the second start to sit
(31 - 3) x 1.6 = 44.8 ns deeper, within 2.4 ns, with no drop or repeat up to
the next skip group (buffer rules, section 6.5). On a scratch copy of the RTL
with the mutant the set starts 24 words late and then drops a skip:

.. code-block:: text

   BENCH FAIL  t=11971.915 ns  run=skew  port B: mean latency 114.03 ns after a restart on START_FILL 31 with lane 2 40 words behind lane 3, 55.27 ns at 3, expected 44.8 ns deeper
   BENCH FAIL  t=11971.915 ns  run=skew  port B: 1 drops and 0 repeats after the restart on START_FILL 31, none expected

9.2 Survivors
-------------

Mutants 2, 15 and 16 are the mutants of section 8.2 under the same numbers.
``make prove-idle-lanes`` and ``make selftest-prove`` pass on the release 1.5
RTL, so they stay equivalent. In the mutant run above sign-off's own proof
left all three undecided; in the whole run 45 it proved mutant 2 equivalent
and drew another in its place, which the bench caught, and left 15 and 16
undecided. Mutant 11 is the mutant of section 8.3, and mutant 36 is its
mutant 35.

Mutant 35 is mutant 34 of section 8.3. It changes lane 2's credits in use in
the up reader only with three or fewer credits in use at a decision, which a
smaller ``CREDITS`` at a set start would reach. A write of ``CREDITS`` is now
clamped to the reset value of 11 at least (DR-69), and lanes 0 and 1 are fed
in step with lane 2, so every decision sees at least 8 of lane 2's credits in
use, and the mutant changes no level that a decision reads.

9.3 Count
---------

The whole sign-off of the release commit (run 45, commit 124b904) caught
25 of 30 over all modules, against the bar of 26, and 20 of 20 in control
logic, with 8 mutants proved equivalent by sign-off and one set aside. Its
survivors are 11, 15, 16, 35 and 36:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (8 others proved equivalent, 1 set aside)

Sign-off's proof leaves mutants 15 and 16 undecided and counts them, so the
row of ``signoff/pending`` starts with ``tool:``. Without them the bench
catches 25 of 28. The lane's draw is unchanged, and run 44 caught 27 of 30
and 18 of 20. Coverage reached 99.64% of lines and 98.56% of branches at
the top and 99.22% and 97.78% at the lane.

10. Release 1.6
===============

The start of the set reader, ``tx_port`` and the lane's transmitter changed
in release 1.6, so sign-off drew again. Two mutant runs of the top, each
``--only mutants -j 4`` in a folder of its own on commit 6262c17, differed
only in ``patience``: 4, the value of ``signoff/retimer.toml``, and 8. Each
took about 2,300 s beside other work. Both caught 24 of 30 over all modules
and all 20 in control logic, and both proved the same 21 mutants equivalent
(3, 14, 21 to 25, 27, 32, 90 to 92, 94, 95, 98, 99, 103, 109, 113, 116 and
117) and left the same six undecided or surviving. A longer proof time
decided nothing more, so ``patience`` stays at 4, which the landing checks
carry.

.. code-block:: text

   patience 4  fail all: 80 % (at least 85), 24 of 30 caught (9 others proved equivalent)
   patience 8  fail all: 80 % (at least 85), 24 of 30 caught (9 others proved equivalent)

The draw keeps the survivors of section 9 under new numbers. The table gives
each survivor and its answer.

====== ============================================= ===============================================
Mutant Change                                        Answer
====== ============================================= ===============================================
2      lane 7 receive FIFO full code                 equivalent, decided by ``make
                                                     prove-idle-lanes`` (section 8.2): lane 7's
                                                     receive FIFO never accepts a word, and the
                                                     code changes only on an accepted word
16     lane 7's SRAM write address bit 5             equivalent, decided by ``make
                                                     prove-idle-lanes``
17     lane 1's SRAM write clock gate enable         equivalent, as 16
11     lane 6 receive reset synchronizer, first      survives; read as in section 8.3
       stage stuck at 1
36     up reader: bit 2 of a lane's available count  survives; read as mutant 35 of section 9.2
       stuck at 1
37     lane 4 receive FIFO: clear request term stuck survives; read as mutant 35 of section 8.3
       at 0
====== ============================================= ===============================================

``make prove-idle-lanes selftest-prove`` passed on the release 1.6 RTL
(commit 0252d10): the proof held in 7 s, and both broken copies of the RTL
gave counterexamples. The slow crossings do not reach mutant 36. The credit
loop is longer with slow crossings, so more of lane 2's credits are in use
at each decision, not fewer.

10.1 Lane survivors
-------------------

The lane's draw is unchanged in release 1.6. The whole sign-off of the
release commit 96b4d69 caught 27 of 30 at the lane over all modules and 18
of 20 in control logic, against bars of 26 and 14, and proved mutants 94, 95
and 100 equivalent. The lane's mutants run in the top's testbench with the
mutated ``lane`` module in all eight lane instances, so the bench sees a
lane's ports only through the top. Sign-off's proof, which compares the
lane's own ports, ended undecided on mutants 2, 14 and 24 and found a
difference on mutants 93 (frame 33) and 96 (frame 27). The table gives each
survivor and its answer. Every answer was read from the RTL as Yosys reads
it and from the specification, and none was proved or simulated.

====== ============================================= ===============================================
Mutant Change                                        Answer
====== ============================================= ===============================================
2      framer: ``judged`` set in every cycle of a    weakness of the bench: a word lost in the first
       candidate, the lock step included             codeword after lock is no bad codeword, and the
       (``lane_framer.sv:139``)                      bench slips words only long after lock
14     receive FIFO: bit 3 of the read code in       no legal input shows it at a depth of 24: full
       rx_clk stuck at 1 (``cdc_sync.sv:16``)        changes only with 9 or more entries in use as
                                                     the write side sees them, and it sees at most 7
24     framer: a new candidate keeps the old header  weakness of the bench: after a lock loss on an
       count instead of one (``lane_framer.sv:156``) early header the lane locks on its second
                                                     header; the bench loses lock only on garbage
                                                     and blank headers
93     framer: every valid word written to the       weakness of the check: the lane forwards words
       receive FIFO, with lock or not                while unlocked, which the top's buffer writer
       (``lane_framer.sv:197``, control logic)       drops, and no check reads the lane's ports
96     transmit FIFO: freed count cleared to 12      weakness of the check: 44 credits too many
       instead of 8 (``cdc_fifo.sv:198``, control    after every clear, which the set reader caps
       logic)                                        while the lane is not fed
====== ============================================= ===============================================

Mutant 2 sets ``judged`` in every cycle in which the framer follows a
candidate, so also in the cycle that declares lock, where the design clears
it. ``judged`` is read only while locked, so the two differ only in the first
codeword after lock. A header at the locked offset that arrives before the
sixteenth word of that codeword is a bad codeword in the design and is not
judged in the mutant. A header on time is good in the design and not judged
in the mutant, which changes nothing, because the count of bad codewords in
a row is already zero at lock. A word lost by the PHY in the first 15 words
after the header that completed the lock is legal input (specification,
section 4.2). The mutant then counts one bad codeword fewer in
``LANE_STAT_i[7:0]`` and needs one more to lose lock. An added word or a
word with valid low gives the same result in both. The bench slips words on
lane 5 only long after lock, so this is a weakness of the bench.

Mutant 14 sits in the receive FIFO, whose pointers at a depth of 24 count
from 8 to 55 in a 6-bit code. The write side compares the synchronized read
code with the code 24 steps ahead of its own pointer for its full flag, and
this compare is the only use of the bit that the mutant keeps (``wr_empty``
and ``wr_freed`` of the receive FIFO drive nothing). With bit 3 held at 1
the flag is never raised where that full code has bit 3 low, and is also
raised where the read code differs from it in bit 3 alone. Over every pair
of pointer counts, the first case needs 24 entries in use as the write side
sees them, and the second 9, 11 and so on up to 23. The core side reads the
receive FIFO in every cycle in which it is not empty, and section 5.1 returns
an entry to the write side's flag within 3 + e core cycles and 1 + e rx_clk
cycles, which at the lane's clocks keeps at most 7 entries in use. The
write side runs ahead of a held read side in two cases only. After a reset
exchange it may leave its hold first, but the framer restarts with its
enable and writes nothing before four headers (at least 48 words), by which
time the read side has left its hold. When the read side holds first (a
core reset or ``ctl_enable`` at 0), the words written before the write side
holds are cleared with both pointers and never read. The mutant therefore
changes no output under legal input at the built depth. At other depths
bit 3 has another place in the code, and they were not read.

Mutant 24 loads the header count with one in every hunting cycle without a
seed, and keeps the count when a seed is found, where the design loads one
at the seed. After a reset the first hunting cycle has no seed, so the
count is one as in the design. After a lock loss the count is three, left
from the lock, and after a dropped candidate it is what that candidate had
seen. The next cycle tests the window of the codeword that ended the lock or
the candidate for a seed, so the count carries over whenever that window
holds a marker at any offset. Four codewords in a row with a word lost each
lose lock on a header that arrives early at the locked offset. The mutant
then starts the new candidate at three and locks on its second header
instead of its fourth, so the lane forwards from 32 words (51.2 ns) earlier
than section 4.2 allows. Headers that move to another bit offset in the same
words do the same, but section 4.2 does not say whether the PHY may move its
offset inside a stream. The bench loses lock only on garbage and on blank
headers, whose last window holds no marker, and bounds the relock time from
above only, so this is a weakness of the bench.

Mutant 93 writes every valid word into the receive FIFO while the framer
hunts or follows a candidate, so the lane's ``rx_valid``, ``rx_hdr`` and
``rx_data`` carry words without lock, against section 4.2. ``rx_first`` is
unchanged. This shows at the lane's ports under any input, as sign-off's
proof found. In the top, the buffer writer starts only at a header with its
write enable, which the sequencer gives only to a locked lane, and stops
while ``lane_locked`` is low, so the extra words are dropped there. Two
paths were seen and not followed: the writer raises its ``overflow`` event
for a header that meets a held reader slot without testing lock, and after
a lock loss the words that follow can reach the writer before the
synchronized lock falls, as strays. The bench checks neither.

Mutant 96 clears the transmit FIFO's freed count to 12 instead of 8. After
every clear of the write side (power-on, ``ctl_enable``, a core reset and a
transmit reset) the count stands four steps ahead of the synchronized read
code and steps once a core cycle until it meets it, so ``tx_credit`` pulses
in the first 44 cycles after the write side leaves its hold with no entry
read. The interface specification (section 3) gives one pulse for each entry
read, so this shows at the lane's ports under legal input, as sign-off's
proof found. The set reader reloads a lane's credits to ``CREDITS`` in every
cycle in which the lane is not fed and never counts above that, so the
pulses change nothing in the top unless the set feeds the lane within 44
core cycles (41.4 ns) of its write side leaving hold. Each pulse that then
meets a fed word cancels that word's credit, and the transmit FIFO may hold
more than ``CREDITS`` words. Whether a restart after a transmit reset can
feed that early was not worked out.

Mutants 93 and 96 show that the lane's mutants are judged only through the
top, which masks faults at the lane's own ports. A check of those ports
against the interface specification (section 3) would catch both, and a
word slip in the first codeword after lock and a lock loss on four slipped
words would catch mutants 2 and 24. The bench is unchanged in this release,
and no run was made for these readings.

11. Drop wait
=============

The set reader now judges a skip drop in the first decision cycle at a
boundary only, and waits there for the header of the group's second skip
while every fed lane has more than 8 words in use. The change lies in
``ebuf_read.sv`` alone, so sign-off drew again. A sign-off of that RTL on the
bench before the join_credits run caught 22 of 30 over all modules and 18 of
20 in control logic. Mutants 16 and 17 are the SRAM 7 write address and the
SRAM 1 write clock gate of section 10, equivalent by ``make
prove-idle-lanes``. The table gives each other survivor and its answer.

====== ============================================= ===============================================
Mutant Change                                        Answer
====== ============================================= ===============================================
26     up reader: the second skip's header taken as  caught by join_credits, already on the bench
       written for every lane within the fill limit
       (``ebuf_read.sv:823``)
9      port B ``tx_port``: ``boundary_q`` inverted   caught by resets: the first own codeword after
       (``tx_port.sv:148``)                          a set stops inside a data codeword is a skip
95     sequencer: the up half's gate term            caught by symmetric: a set stopped by resets of
       ``fed_up != 0`` inverted (``seq.sv:346``,     all its receivers while ``CTRL.ENABLE`` is 0
       control logic)                                must forward again once the enable rises
2      lane 7 receive FIFO: bit 0 of the next full   equivalent: both sides of lane 7's receive
       code inverted (``cdc_fifo.sv:174``)           crossing hold in every reachable state
91     port B ``tx_port``: ``cw_start`` set to 1 in  equivalent: it differs only while every lane of
       reset (``tx_port.sv:97``, control logic)      the port is in transmit reset
37     lane 4 receive FIFO: clear request term stuck stale words reach the buffer writer while the
       at 0 (``cdc_fifo.sv:102``)                    lane's lock and write enable are low
12     lane 6 receive reset synchronizer, first      releases the receive reset one ``rx_clk`` edge
       stage stuck at 1 (``rst_sync.sv:15``)         early, which the interface leaves free
36     up reader: bit 2 of a lane's available count  no level change while two lanes are fed in
       stuck at 1 in its credits in use              step
       (``ebuf_read.sv:780``)
====== ============================================= ===============================================

11.1 Caught
-----------

Mutant 26 makes the reader take the second skip's header as written while
a lane's fill is 16 words or less, so a due drop that finds the header
missing is judged and not made, and no wait is taken. At ``CREDITS`` 13 and
16 the join repeats of the join_credits run are then never paid back:

.. code-block:: text

   BENCH FAIL  t=18513.646 ns  run=join_credits  port A: no skip dropped at group 683, the first skip group after the join repeat at group 662 for lane 4 of the up set one word behind lane 5 at CREDITS 13, so a debt of 1 stays and the level a codeword above minimum fill

Mutant 9 makes ``forwarded`` follow ``tx_forwarding`` in every cycle but
the one after a boundary, so the skip place of the next own codeword is
taken from the cycle before the boundary instead of the codeword's first
word. The two differ when the port's transmitters run dry before the last
two words of a forwarded codeword, and the mutant then sends an idle where
section 4.4 of the specification requires a skip. A core reset stops both
sets at once, and so does a receive reset of lane 3, the down set's only
lane in the asymmetric configuration. The resets run now arms a check on
the transmitters that these stop (lanes 0, 1 and 7 at the core reset, lane 7
at lane 3's reset): a data codeword that turns to zero must be followed by
a skip header. Filler also ends a codeword with zeros, so the check is
armed only where no lane of the set is left to send it. At lane 3's reset
lane 7 runs dry at word 14, too late for the mutant, and at the core reset
at word 3:

.. code-block:: text

   BENCH FAIL  t=16357.743 ns  run=resets  lane 7: idle seq 6 at the boundary after its set stopped inside codeword 637, a skip expected

Mutant 95 closes the up half's clock while ``CTRL.ENABLE`` is 0, no lane
runs, no writer is enabled and the transmitters are fed. A stopped set's
transmitters stay fed, and the credits of its last words come back after
the stop, so the closed half misses them. The reader's count then stays
below ``CREDITS`` (2 of 11 in a trace of the run), and a stopped set arms
only once every fed lane has its credits back, so it never starts again.
The symmetric run now resets every receiver of each set at once with
``CTRL.ENABLE`` at 0, writes the enable to 1 after 400 ns and requires the
set to forward again:

.. code-block:: text

   BENCH FAIL  t=27043.380 ns  run=symmetric  port A after every receiver of its set was reset with CTRL.ENABLE at 0: lane 0 forwards nothing from lane 5 after 4000 ns (lane_dir 11000011, lane_state a5a5)

Each new check passes on the unmutated RTL in ``make sim`` and at seeds 1 to
12 of the resets and symmetric runs. ``+corrupt=leaveskip
+corrupt_lane=7`` turns the first header after lane 3's reset into an idle,
and the resets run then fails.

11.2 Read as unobservable
-------------------------

Mutant 2 inverts the full code of lane 7's receive FIFO on every cycle that
does not clear it. ``wr_full`` is unconnected in the lane, and inside the
FIFO it is forced while the write side holds, so the code reaches nothing
while both sides hold. ``make prove-idle-lanes`` proves ``rd_hold`` and
``wr_hold`` of that FIFO in every reachable state, with ``scan_en`` and
``test_mode`` at 0, and held on the RTL of commit 81254b0 in 7 s. The
proof reads only the handshake flops, which the mutant leaves alone, so it
holds for the mutant too.

Mutant 91 sets ``cw_start`` to 1 on an edge at which both ``rst_n`` and
``lane_tx_rst_n`` were low. ``lane_tx_rst_n`` then falls to 0 and each
lane's input register and ``lanes_rst_n`` hold 0 through the next cycle, so
every lane meets the extra starts with its transmitter and its transmit
FIFO's read side in reset, and the codeword counter is cleared. A k-induction
proof on two copies of ``tx_port``, with and without the mutant, showed
``lane_tx_rst_n``, ``cw_idle`` and ``cw_skip`` equal in every reachable
state from a start of zeros, and ``cw_start`` equal whenever the lanes'
input register is 1. It ended in under a second. The same proof without
that condition fails at step 1. The harness lies outside the repository.

Mutant 37 leaves lane 4's receive FIFO write pointer standing when the
write side's own request ends a clear, as mutant 35 of section 8.3. The
stale words reach the lane's core outputs once the read side leaves its
hold. ``write_enable`` of a buffer writer needs the lane's lock, which
``stat_locked`` reports only after the framer has locked again, and the
framer needs four headers (at least 48 words) after the write side leaves
its hold. The read side takes one word a core cycle, so the at most 47
stale words are gone first. With the enable low and the lane not running,
the writer accepts no word and raises no alignment error, overflow or
header event.

Mutant 12 releases lane 6's receive reset one ``rx_clk`` edge early, so it
acts as the design under a receive reset one cycle shorter. The interface
gives no count of edges from the release to the first word taken, and
every reset longer than the minimum stays legal one cycle shorter.

Mutant 36 reads one lane's credits in use 4 low whenever bit 2 of its
available count is 0. The level takes the largest count over the fed
lanes. A set feeds every active transmitter of its port, so lanes 0 and 1
are always fed together and in step, and the count that the mutant lowers
is covered by its partner's. The ``CREDITS`` floor keeps at least 8 credits
in use at every decision, so the count cannot wrap there (section 9.2).
With crossings that resolve a lane late, the level can fall by up to two
words, as with a crossing that resolves that lane early.

For each of mutants 2, 12, 36 (on each of lanes 0, 1 and 2), 37 and 91 a
copy of the RTL with the mutant applied to its one instance ran all twelve
runs with a hash of every output pin sampled on each clock. Every hash
equalled the unmutated RTL's. Mutant 9 changed the hash of slow_crossings
and join_credits too, with no check failing there.

11.3 Count and time
-------------------

Whole run 60 (commit 81254b0) drew the same mutants and caught 24 of 30
over all modules, against the bar of 26, and 19 of 20 in control logic,
with survivors 2, 12, 16, 17, 36 and 37 and, in control logic, 91. Mutants
2, 16 and 17 are equivalent by the proof of section 8.2 and count as
survivors in sign-off's draw. Without them the bench catches 24 of 27.

The new steps add 2 us of simulated time to the symmetric run (25 to 27 us)
and none to resets, against about 500 us over the twelve runs. ``make sim``
passed every run, in 40.1 s before and 50.3 s after on a shared machine.
The same binaries run one after the other took 55.2 s and 50.7 s of CPU
time, so the change lies within the machine's noise, at about 0.2 s at the
bench's speed.
