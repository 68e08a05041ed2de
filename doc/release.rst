===========================
Laramie-RTM release notes
===========================

Sections 1 to 7 give release 1.2, and section 8 gives release 1.3, the
current release.

1. Release
==========

Release 1.2 is the design of commit 6f18f5a: the RTL of release 1.1 with
functional ECO 1 applied by ``eco/eco1/rtl.patch`` on the routed top, and
the lane of release 1.1 unchanged. Its layouts and figures come from the
closing build, made from a clean checkout of that commit with
``make signoff SIGNOFF_FLAGS=--record`` (runs 25 to 27). Later commits change
the landing script, documents and run records only. ``make views`` and
``make check-views`` were run on that build.

The ECO changes the set readers only. Section 7 gives the commit and the
command that rebuild each release.

* A skip codeword repeated for a lane that joins late is paid back by a drop
  at the next skip group at which no running lane lies below the return
  mark, so the latency bound holds again after a late join (DR-41, DR-46).
* A lane that joins a running set is measured with ``CTRL.OFFSET_MANUAL``
  set too, so a rejoin never forwards a codeword from before its loss and
  never rejoins misaligned (DR-42, DR-45, DR-47).
* The reference lane is measured in both modes, so a set starts with manual
  offsets (DR-44).
* ``OFFSET_i[10:8]`` reads zero unless the set runs and reads lane ``i``
  (DR-43, DR-49).

The specification also states the response to a lone skip codeword and to a
skip group cut by a lost header (section 4.3), which release 1.1 already
gives and the ppm run now tests.

2. Verdicts
===========

The verdict of each level is given below.

================ =============== =====================================================
Level            Verdict         Open
================ =============== =====================================================
``lane``         SIGNOFF PASS    nothing, 27 checks passed
``retimer``      SIGNOFF OPEN    mutants, 24 of 30 against 26; 28 checks passed
``retimer_eco1`` SIGNOFF OPEN    mutants, 23 of 30 against 26; 29 checks passed
================ =============== =====================================================

The block is therefore **not signed off**. The ECO's routed database is the
release database. The project's own checks all pass on the three levels:
the clock report at SS and FF, scan shift of 80 chains, four-state reset on
RTL and netlist, flat timing in both modes at SS and FF, SLVT share, IR split
and the view read-back. ``signoff run --release`` was not run, because items
are open.

3. Timing of the ECO
====================

The table gives the worst slack of the released top and of the ECO in ps,
as sign-off reads them. TNS is 0 everywhere.

========= ============= ============= ============= ============= ============= =============
Level     func SS       func TT       func FF       shift SS      shift TT      shift FF
========= ============= ============= ============= ============= ============= =============
Setup 1.1 +109.4        +241.1        +301.7        +5143.0       +5406.7       +5557.1
Setup 1.2 +38.4         +241.1        +302.6        +5138.8       +5403.6       +5555.1
Hold 1.1  +25.7         +14.8         +7.0          +25.7         +14.8         +7.0
Hold 1.2  +25.6         +14.7         +6.1          +25.6         +14.7         +7.4
========= ============= ============= ============= ============= ============= =============

4. Views built and checked
==========================

``make views`` wrote, for ``lane``, ``retimer`` and the ECO, the GDS, the
LEF, the Liberty views at SS, TT and FF, the netlist with and without supply
pins, the SPEF and the SDC of ``func`` and ``shift`` mode, under
``build/views/``. The ECO's views are in ``build/views/retimer_eco1/``; its
LEF and SDC equal release 1.1's. ``make check-views`` read every view back
and passed. Nothing built is committed. The figures of paths through the
SRAMs rest on its typical-only model and are estimates.

5. Clock figures
================

The clock report gives, for core_clk of the ECO layout from the block pin,
the figures below in ps.

======== ================= ============= ================ ===============================
Corner   Insertion         Block skew    Worst region     Gate enable slack, least
======== ================= ============= ================ ===============================
SS       366.0 to 423.5    57.5          57.5 (down)      setup 450.6, hold 261.2
FF       211.2 to 248.0    36.9          36.9 (down)      setup 665.7, hold 143.1
======== ================= ============= ================ ===============================

The new flops of the ECO hang on the leaves of their regional gate, which
moves the down region's earliest and latest sinks.

6. Not run, and open
====================

The top's and the ECO's mutants miss their bar after tests in three rounds
and equivalence proofs that ended with no answer, and ``runs/mutants.rst``
gives the reason for each survivor. With ``CTRL.ENABLE`` at 0 and a lane out
of its set no drop is made (DR-48), a set cannot always be restarted on the
offsets read back (DR-51), and a lane held out eight codewords past its
matched slot joins late (DR-50). The landing checks passed at commit 7aa0aaa
in a clean clone with an empty HOME in 984 s, within the 20-minute aim
(``runs/landing_checks.rst``).

7. Rebuilding a release
=======================

From release 1.3 on, ``rtl/`` and ``tb/`` hold the function of release 1.2,
and the ECO level (its patches, make stages, scripts and sign-off
configuration) is retired from the tree. Each release is rebuilt from a clean
checkout of its own commit, as the table gives. The lock check of such a run
compares the locked files of today, so at the older commits it reports the
bench files that have changed since.

======== ========= ==============================================================
Release  Commit    Command, in a clean clone
======== ========= ==============================================================
1.1      d18bbef   ``git checkout d18bbef && make signoff SIGNOFF_FLAGS=--record``
1.2      6f18f5a   ``git checkout 6f18f5a && make signoff SIGNOFF_FLAGS=--record``
1.3      41fe041   ``git checkout 41fe041 && make signoff SIGNOFF_FLAGS=--record``
1.4      3cb3caa   ``git checkout 3cb3caa && make signoff SIGNOFF_FLAGS=--record``
======== ========= ==============================================================

At commit 6f18f5a, ``make signoff`` builds release 1.1's lane and top first
and then the ECO on the top's routed database, so one run rebuilds both
releases.

Release 1.3 is section 8, and release 1.4 section 9.

8. Release 1.3
==============

8.1 Release
-----------

Release 1.3 is the design of commit 41fe041: the function of release 1.2,
folded into ``rtl/``, with a clock gate on each SRAM port, and the top laid
out again from its floorplan for area and power with a spare cell grid. The
lane's layout is release 1.2's, rebuilt unchanged. The figures come from one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` in a clean clone
of that commit (runs 40 and 41, ``runs/top_area_power.rst``, section 4).
Later commits change the view read-back (5ff849c, for the spare cells' open
outputs), the flat timing's library (4c90a30), the landing checks, documents
and run records; ``make views check-views``, ``make breakdown`` and the
layout picture ran on the same build with the read-back of 5ff849c.

The changes against release 1.2, each with its cause in
``doc/area_power.rst``:

* Each SRAM port has a clock gate enabled by the port's enable (RTL), and
  each SRAM is clocked ahead of the partition that writes it.
* Hold repair uses the kit's delay cells, mends only the ends that miss its
  margin, and times the extracted wires on the routed top.
* The SRAM write mask ties are shared, 16 pins to a tie.
* The lane's timing views carry mode conditions, proved by constant
  propagation, so the top no longer buffers the PHY receive pins for shift
  mode.
* 140 spare cells stand in a 5 x 4 grid of groups (integration notes,
  section 7).

8.2 Verdicts
------------

================ =============== =====================================================
Level            Verdict         Open
================ =============== =====================================================
``lane``         SIGNOFF PASS    nothing, 27 checks passed
``retimer``      SIGNOFF OPEN    mutants, 23 of 30 against 26; 28 checks passed
================ =============== =====================================================

The block is therefore **not signed off**. The project's own checks all
pass on both levels: the clock report at SS and FF, flat timing in both
modes at SS and FF, scan shift of 80 chains, four-state reset on RTL and
netlist, SLVT share, IR split, the hold cell count and the spare check.
``signoff run --release`` was not run, because an item is open.

8.3 Targets of the release
--------------------------

================================== ============ ============ ============
Target                             Release 1.2  Release 1.3  Limit
================================== ============ ============ ============
Top hold buffers and delay cells   3,325        786          1,000
Top placed cells, spares included  17,518       13,898       14,000
Top cell area (um2)                2,177.2      1,942.9      1,950
Whole-block power (mW)             126.6        93.7         120
Top setup, func, SS (ps)           +38.4        +59.2        +38.4
Top hold, func, FF (ps)            +6.1         +9.1         +6.1
================================== ============ ============ ============

The lane's placed cells, area and power equal release 1.2's (14,706,
2,498.4 um2, 6.121 mW). Power rests on the SRAM's typical-only view and is
an estimate.

8.4 Timing
----------

Worst slack in ps, as sign-off reads it; TNS is 0 everywhere.

========= ============= ============= ============= ============= ============= =============
Level     func SS       func TT       func FF       shift SS      shift TT      shift FF
========= ============= ============= ============= ============= ============= =============
Setup 1.3 +59.2         +262.4        +344.5        +5517.1       +5627.2       +5681.9
Hold 1.3  +18.8         +18.3         +9.1          +18.8         +18.3         +9.1
========= ============= ============= ============= ============= ============= =============

The clock report gives core_clk from 324.5 to 409.4 ps at SS (block skew
84.9 ps, worst region 72.0 ps) and from 182.3 to 237.8 ps at FF (55.5 ps).

8.5 Views built and checked
---------------------------

``make views`` wrote, for ``lane`` and ``retimer``, the GDS, the LEF, the
Liberty views at SS, TT and FF, the netlist with and without supply pins,
the SPEF and the SDC of ``func`` and ``shift`` mode, under
``build/views/``. ``make check-views`` read every view back and passed. The
top's pins, pin order, outline and LEF pins are those of release 1.2.

8.6 Not run, and open
---------------------

The top's mutants miss their bar (``runs/mutants.rst``, section 7); three of
the seven survivors sit in lanes that receive in neither configuration. The
spare flops are on no scan chain (DR-57). DR-48, DR-50, DR-51 and the ECO's
control survivor stay open, since the bench is locked in this release.

9. Release 1.4
==============

9.1 Release
-----------

Release 1.4 is the design of commit 3cb3caa: the RTL, constraints, flow and
floorplan of release 1.3, unchanged, with a testbench that checks more of
the specification. The figures come from one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on that commit (runs 42 and 43).
Its layout was built from a clean clone of commit e591b14, whose layout
inputs are those of 3cb3caa; the routed DEFs of the lane and the top are
byte for byte those of release 1.3's build (run 41). A first sign-off of
e591b14 on the same build ended SIGNOFF FAIL at the lane, because coverage
also needs every run to pass and the pending list did not name it; commit
3cb3caa names it, and the run was made again.

The changes against release 1.3:

* The bench counts bad codewords on every receiving lane, refuses a
  codeword forwarded after a receive reset that reached the lane before the
  reset ended, requires the join repeat of a lane that rejoins at its own
  skew to be paid back by the next skip group, and writes ``CREDITS`` and
  ``START_FILL`` while the sets run (specification, section 11).
* ``make prove-idle-lanes`` proves that the receive paths of lanes 1 and 7
  never write, which decides three surviving mutants (``runs/mutants.rst``,
  section 8).
* ``make picture-large-retimer`` draws the routed top with the SRAMs, the
  regional gates, the SRAM port gates and the spare groups marked.
* The interface specification states that no word that reached a lane before
  its receive reset ended is forwarded afterwards (section 4.1), and the
  buffer rules that the marks and credits use the values in force at the
  set's start.

9.2 Verdicts
------------

================ =============== =====================================================
Level            Verdict         Open
================ =============== =====================================================
``lane``         SIGNOFF OPEN    bench, gatesim, coverage and mutants, on the skew
                                 run; 23 checks passed
``retimer``      SIGNOFF OPEN    bench, gatesim, coverage and mutants, on the skew
                                 run, and levels, on the lane; 24 checks passed
================ =============== =====================================================

The last lines of the two runs, and the skew run's miss:

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN retimer (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail run/test=skew: BENCH FAIL  t=5946.915 ns  run=skew  DROP_REPEAT 01000100 after CREDITS written to 7 while the sets ran, 00000000 before, no change expected
   error run: with no mutant on, run test=skew of retimer_tb does not pass on the RTL as Yosys reads it

``make signoff`` then ran every project check, and all passed (clock
report, flat timing in both modes at SS and FF, SLVT share, IR split, scan
shift, reset-x, placed cells and spare cells); it exited 0 after 3,351 s.

The block is **not signed off**. The skew run's check of the buffer
settings fails on the design (DR-65), and the lane's bench shares that run.
While a run fails, sign-off measures no coverage and counts no mutant, and
the gate-level runs of the skew run fail as the RTL's does. Each item is in
``signoff/pending``. ``signoff run --release`` was not run on the release
commit, because items are open. On the release 1.3 bench (commit 2b784c9)
the lane passed ``signoff run signoff/lane.toml --release``, 28 checks.

On the bench without the settings check (commit 00f54bd with commit
75b606e taken back), sign-off's mutant runs caught 24 of 30 and 20 of 20 at
the top, against a bar of 26, and 27 of 30 and 18 of 20 at the lane.
Sign-off's coverage check on the same bench reached 99.81% of lines and
98.77% of branches at the top and 100% and 98.89% at the lane, as in
release 1.3.

9.3 Layout unchanged
--------------------

The table compares the top's figures of the whole run with run 41.

========================== ============== ============== ==========
Figure                     Run 41         Run 43         Same
========================== ============== ============== ==========
Placed cells               13,898         13,898         yes
Cell area (um2)            1,942.9        1,942.9        yes
Power (mW)                 93.73          93.73          yes
Setup, func SS / TT / FF   +59.2 / +255.0 +59.2 / +255.0 yes
(ps)                       / +317.9       / +317.9
Setup, shift SS / TT / FF  +5160.5 /      +5160.5 /      yes
(ps)                       +5418.7 /      +5418.7 /
                           +5555.5        +5555.5
Hold, SS / TT / FF, both   +18.8 / +18.3  +18.8 / +18.3  yes
modes (ps)                 / +9.1         / +9.1
========================== ============== ============== ==========

Sign-off reports no negative slack, so TNS is 0 in every mode and corner of
both runs. Of the 149 figures of the top's run, 144 are equal to run 41's;
the other five are the coverage and mutant percentages, which this run does
not measure, and the bench's simulation time, which the new cases raised
from 16.7 s in run 41 to 23.8 s (the limit is 40 s for all runs). Every item of the slack,
electrical, placement, corners, power, goals, DRC, LVS, IR, clocks, routing
and size checks reads the same in both runs at both levels, apart from the
folder names in the DRC deck's item.

9.4 Not run, and open
---------------------

* DR-65, the buffer settings written while a set runs, waits for an ECO;
  software writes them only while no set runs (integration notes, section
  9.2).
* The top's mutants miss their bar on the bench without the settings
  check, 24 of 30 against 26. Three survivors are equivalent by the
  project's own proof, and three are read as unobservable
  (``runs/mutants.rst``, section 8).
* DR-64: the top's core_clk branch balance aims at an overwritten target,
  so the free branch is clocked about 15 ps ahead of the halves; the layout
  is release 1.3's and was not changed (the top's area and power run
  record, section 5).
* DR-66: the payback check of the join_late run can count an early payback
  drop as a drop made while the lane waited.
* DR-68: the lockloss run fails with ``+seed=5`` on this bench and on release 1.3's
  (``lane 0 (from lane 4): expected data seq 99 (codeword 195), seen idle
  seq 99``); the cause was not read. Sign-off runs the bench with its own
  seed and passes it.
* DR-48, DR-50, DR-51 and DR-57 stay open.
* ``make model`` passed on the model files of this release (reversal
  57,576 states, pointers 17,770,134 states in 164 s, eight planted faults
  caught; 437 s at four threads). At two threads the pointer model runs
  past its 300 s limit.


10. Release 1.5
===============

10.1 Release
------------

Release 1.5 is the design of commit 124b904. Its figures come from one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` in a clean clone of
that commit, with ``build/`` empty (runs 44 and 45). It took 4,980 s and
exited 0. A first whole run of commit b8cdc43, whose design and layout
inputs are the same, ended SIGNOFF FAIL at the lane on its power goal,
6.1221 mW against 6.121 mW, and was stopped during the top's run; commit
124b904 lists that goal and the top's levels check as pending.

The changes against release 1.4:

* Each set reader keeps ``START_FILL`` and ``CREDITS`` from its set start,
  and a joining lane takes the set's values (DR-65).
* A ``CREDITS`` write is clamped to the reset value at least, and the reset
  value is 11 (DR-69).
* ``OFFSET_i`` holds four bits in both fields (DR-51).
* A waiting lane keeps a flag for its matched slot and joins at the first
  boundary with its fill in range (DR-50).
* A waiting lane holds back drops only while ``CTRL.ENABLE`` is 1 (DR-48).
* A lane whose writer has stopped is left out of the low mark's test
  (DR-70).
* The top's flow gives the SRAM clock script its own target (DR-64), hangs
  the SRAMs after the branch balance, makes the spare flops scan flops on
  the core_clk chains (DR-57), and repairs setup to a 35 ps margin.
* The bench checks each fix, fixes two faults of its own checks (DR-66,
  DR-68), and ``make sim-seeds`` runs every run at 13 seeds.

Each fix, its cause and the line that its check fails with on the RTL of
release 1.4 are in the run record of the respin (``runs/release15.rst``).

10.2 Verdicts
-------------

================ =============== =====================================================
Level            Verdict         Open
================ =============== =====================================================
``lane``         SIGNOFF OPEN    goals: power 6.1221 mW against 6.121 mW
``retimer``      SIGNOFF OPEN    mutants: 25 of 30 against 26; levels, on the lane
================ =============== =====================================================

The last lines of the two runs, and the items that are open:

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN retimer (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail power_mw: 6.1221 (at most 6.121)
   fail all: 83.333 % (at least 85), 25 of 30 caught (8 others proved equivalent, 1 set aside)

``make signoff`` then ran every project check, and all passed (clock
report, flat timing in both modes at SS and FF, SLVT share, IR split, scan
shift, reset-x, placed cells and spare cells).

``signoff run --release`` was not run, because items are open at both
levels. ``make views check-views`` passed on the build of the release
commit.

10.3 Figures
------------

The table compares the top's figures with run 43 and the goals of the
release (the area and power plan, section 5).

========================== ============== ============== ==============
Figure                     Run 43         Run 45         Goal
========================== ============== ============== ==============
Placed cells               13,898         13,783         at most 14,200
Hold cells                 786            485            at most 1,000
Cell area (um2)            1,942.9        1,953.6        at most 1,990
Power (mW)                 93.73          93.73          at most 105
Setup, func SS / TT / FF   +59.2 / +255.0 +77.1 / +238.2 at least +38.4
(ps)                       / +317.9       / +295.4       at SS
Hold, func SS / TT / FF    +18.8 / +18.3  +27.3 / +16.9  at least +6.1
(ps)                       / +9.1         / +7.3         at FF
Block skew, SS / FF (ps)   84.9 / 55.5    77.2 / 52.9    below 84.9 at SS
SI hold chains             301            291
Line / branch coverage     not measured   99.64% /
                                          98.56%
========================== ============== ============== ==============

Sign-off reports no negative slack in any mode or corner of either run.
The lane's figures equal run 42's but for its power at the workload
(6.1221 mW against 6.121 mW) and its coverage, which run 42 did not measure
(99.22% of lines and 97.78% of branches now).

10.4 Not run, and open
----------------------

* The top's mutants miss their bar by one. Mutants 15 and 16 are equivalent
  by ``make prove-idle-lanes`` and undecided by sign-off, and 11, 35 and 36
  are read as unobservable (``runs/mutants.rst``, section 9).
* The lane's power goal, above; its cause within the workload was not read.
* DR-71 is open.
* ``signoff run --release`` was not run.

11. Release 1.6
===============

11.1 Release
------------

The release 1.6 candidate is the design of commit 81254b0, the fourth
candidate. It is not released, because the top is SIGNOFF OPEN on its
goals and mutants (section 11.2), and release 1.5 stays the released
design. Its figures come from a clone of that commit: ``make final-lane
views-lane final-retimer FLOW_THREADS=8`` built both levels, ``signoff run
signoff/lane.toml -j 10 --record`` (run 59) and then ``signoff run
signoff/retimer.toml -j 14 --record`` (run 60) judged them, and the
project checks followed. A clean clone of the same commit with ``build/``
empty gave the same routed DEFs byte for byte. Later commits change
records and documents only. The third candidate, commit 0c05bcc (runs 57
and 58), had two faults that this one mends (section 11.5), the second,
commit fdab05a (runs 55 and 56), three (section 11.6), and the first,
commit 96b4d69 (runs 51 to 53), thirteen (section 11.7).

The changes against release 1.5:

* Each lane flags a header at its transmit FIFO's head (``tx_start_ready``),
  and ``tx_port`` holds the first boundary after a restart until every lane
  of the port is ready, for two cycles at most (DR-71).
* A boundary pulled in at a restart, now at every phase, and an old
  boundary in the cycle in which the toggle is seen start an own codeword
  on every lane (``tx_cw_idle``, DR-73). The pulled-in one is a skip.
* ``tx_port`` gives the own skip places (``tx_cw_skip``), with a skip also
  after a codeword that a lane of the port forwarded, so the skip spacing
  holds across set stops and starts (DR-90).
* A set start waits out a reader hold (DR-74), and the restart toggle's
  synchronizer runs through a transmit reset (DR-75). The toggle clears nine
  core cycles after a core reset, so a core reset is never taken for a
  restart (DR-77).
* A lane whose writer has stopped leaves only once the stop has reached the
  low mark's test (DR-72).
* A stopped set measures only while it feeds a transmitter and every fed
  lane holds all its credits, and it starts only then (DR-79, DR-83). A new
  reference lane starts a new measure, and the measure gives up at six
  headers past its target or at a header past its range (DR-80, DR-81).
* A lane starts or joins at a fill of 108 at most, and a running lane past
  111 leaves and is measured again (DR-82).
* A transmitter that a reversal adds takes its first word only while no fed
  lane holds more than a codeword (DR-84), and the lane's ``tx_credit``
  comes from the read pointer's synchronizer, a core cycle sooner (DR-85).
* A half's clock gate stays open while one of its writers runs (DR-86), a
  transmitter reads RUN only while its set feeds it from a running source
  (DR-87), lanes 2 and 6 turn only after both have been off for 14 core
  cycles (DR-88), and every word that the buffer writer skips counts as an
  alignment error (DR-89).
* The synchronizer wrappers carry a model of their resolution time that only
  the testbench build compiles, and the slow_crossings run uses it. The
  resets run takes the steps of reset_alone and reset_min, so the bench
  keeps twelve runs.
* The lane is laid out again with the new pins, without timed placement's
  buffering and with 200 ps of the PHY transmit budget left to the top. The
  top's SRAM clock levels are chosen with the leads judged at SS and FF.
* The restarted boundary waits for each lane's first header and the word
  behind it (``rd_ahead`` of the transmit FIFO), so every word of the
  first codeword is shown by its read whatever extra cycles each pointer
  step takes (DR-91).
* A set starts in the cycle after its third word is written, a core cycle
  sooner (DR-78, DR-91), and the fill level counts a returned credit two
  core cycles after the credit counter, so it keeps its phase against the
  marks (DR-92).
* A skip drop is taken while the crossbar holds the reader, and a hold
  that rises in the cycle after a drop waits for the next boundary, so a
  boundary pauses the reads for three core cycles at most (DR-85).
* The floorplan puts each unmirrored SRAM's origin on both the site grid
  and an M5 track, where its pins route clean.
* A skip drop is judged in the first decision cycle at a boundary only
  (DR-94). A drop that falls due before the second skip codeword's header
  is written waits at the boundary for it, while every fed lane has more
  than 8 words in use, so a join's debt is paid at every ``CREDITS`` value
  (DR-93).
* The bench gains the join_credits run in the sign-off list and the
  hold_drops run in ``make sim-depths``, and the ahb steps run at the start
  of the resets run, so the sign-off list keeps twelve runs.

Each fix of the first candidate is in ``runs/release16.rst``, each mend of
the second, with the line that its check fails with on the first
candidate's RTL, in ``runs/release16_mends.rst``, each mend of the third,
with the line on the second candidate's RTL, in
``runs/release16_fixes.rst``, and each mend of the fourth, with the line on
the third candidate's RTL, in ``runs/release16_drops.rst``.

11.2 Verdicts
-------------

================ =============== =====================================================
Level            Verdict         Open
================ =============== =====================================================
``lane``         SIGNOFF PASS    none (run 59)
``retimer``      SIGNOFF OPEN    goals: placed cells and area; mutants: 24 of 30
                                 (run 60)
================ =============== =====================================================

Both misses of run 60 are on the pending list (``signoff/pending``), with
their figures and causes. The project checks passed flat timing, the SLVT
share, the IR split, scan shift, reset-x, the hold cell count, the placed
cell count and the spare check, and failed the clock report on the lead
of SRAM 3 at SS and of SRAMs 3 and 7 at FF. ``make views check-views``
read every view back. ``signoff run --release`` was not run.

11.3 Figures
------------

The table compares both levels' figures with the third candidate and with
the goals of the release (the area and power plan, section 6).
``runs/release16_drops.rst``, section 3, gives the runs' lines.

=========================== ============== ============== ==============
Figure                      Runs 57, 58    Runs 59, 60    Goal
=========================== ============== ============== ==============
Top synthesized cells       12,218         12,349
Top placed cells            14,980         15,211         at most 14,200
Top hold buffers            694            595            at most 1,000
Top cell area (um2)         2,111.1        2,121.8        at most 1,990
Top setup, func SS (ps)     +154.9         +81.1          at least +38.4
Top hold, func FF (ps)      +8.6           +8.8           at least +6.1
Block skew, SS / FF (ps)    66.1 / 42.5    66.5 / 40.8    at most 77.2
                                                          at SS
SRAM lead, SS (ps)          6.7 to 46.4    29.4 to 42.1   30 to 60
SRAM lead, FF (ps)          5.8 to 31.3    15.4 to 28.6   22 to 40
Top power (mW)              94.20          94.21          at most 105
Lane placed cells           13,921         13,921         at most 14,706
Lane cell area (um2)        2,453.8        2,453.8        at most 2,498.4
Lane power (mW)             6.1177         6.1177         at most 6.1221
Lane setup, func SS (ps)    +38.4          +38.4          at least 0
Workload latency (ns)       22.58          22.58          at most 30
=========================== ============== ============== ==============

11.4 Not run, and open
----------------------

* The top's placed cells and area miss their goals.
* The top's mutants catch 24 of 30 against 26. Survivors 16 and 17 are
  equivalent by ``make prove-idle-lanes``, which sign-off's proof leaves
  undecided, 2 by the same proof, and 12, 36 and 37 are read as
  unobservable (``runs/mutants.rst``, section 11).
* SRAM 3 leads its partition by less than the specification's range at
  SS, and SRAMs 3 and 7 at FF.
* Three runs of the seed regression fail on testbench expectations
  (``runs/seeds.rst``, section 10).
* ``make model`` fails on the Murphi pointer model's clean run
  (``runs/release16_drops.rst``, section 4).
* DR-74 and DR-76 stay open, and DR-77 for its reset chains.
* ``signoff run --release`` was not run.

11.5 Third candidate
--------------------

The third candidate, commit 0c05bcc, was judged in a clone by ``signoff run
signoff/lane.toml -j 14 --record`` (run 57) and then ``signoff run
signoff/retimer.toml -j 14 --record`` (run 58). The lane was SIGNOFF PASS,
and the top SIGNOFF OPEN on its placed cells (14,980), its area (2,111.1
um2) and its mutants (24 of 30). Its figures are in the table of section
11.3 of this release. Its testbench later showed two more faults, DR-93's
debt drop at ``CREDITS`` above the reset value and DR-94's drop after a
hold at depth 8, which the fourth candidate mends.

11.6 Second candidate
---------------------

The second candidate, commit fdab05a, was judged in a clean clone by
``signoff run signoff/lane.toml -j 7 --record`` (run 55) and ``signoff run
signoff/retimer.toml -j 7 --record`` (run 56) side by side. The lane was
SIGNOFF PASS. The top was SIGNOFF FAIL on its levels check, which found no
lane run because the top was started beside the lane's, and open on its
placed cells (14,762) and area (2,086.4 um2), its gate-level slow_crossings
run (DR-91) and its mutants (23 of 30). Its figures are in
``runs/release16_fixes.rst``, section 3. Its testbench later showed two
more faults, DR-85's hold and drop at one boundary and DR-92's level,
which the third candidate mends with DR-91.

11.7 First candidate
--------------------

The first candidate, commit 96b4d69, was judged by one ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` in a clean clone (runs 52 and
53), after a first whole run of commit 0a1ba51 (run 51) had failed at the
lane on the slow_crossings run's own check of the crossing model.

================ =============== =====================================================
Level            Verdict         Open
================ =============== =====================================================
``lane``         SIGNOFF PASS    none
``retimer``      SIGNOFF FAIL    goals: placed cells and area; gatesim: slow_crossings
                                 on both netlists; mutants (pending): 24 of 30
================ =============== =====================================================

The last lines of the two runs, and the items that failed:

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL retimer (not signed off): 26 passed; failed: gatesim, goals; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   fail placed_cells: 14330 (at most 14200)
   fail cell_area_um2: 1994.1 (at most 1990)
   fail final/test=slow_crossings: fails from seed1, seed2, seed3, ones: BENCH FAIL  t=359.041 ns  run=slow_crossings  lane 6 (from lane 2): codeword 13 word 1: expected 108515ee80fc60c6, seen 0000000000000000
   fail all: 80 % (at least 85), 24 of 30 caught (9 others proved equivalent)

``make signoff`` then ran the project checks. Flat timing in both modes at
SS and FF, the SLVT share, the IR split, scan shift, reset-x and the placed
cells passed. The clock report failed at FF (SRAMs 3 and 7 lead by 20.9 and
20.8 ps against at least 22 ps), and the spare check failed
(``spare_0_0_flop/SI is on no scan chain``). ``make views check-views``
passed on the build of commit 0a1ba51, whose routed DEFs equal those of runs
52 and 53 byte for byte. ``signoff run --release`` was not run.


The table compares the top's figures with run 45 and the goals of the
release (the area and power plan, section 6).

========================== ============== ============== ==============
Figure                     Run 45         Run 53         Goal
========================== ============== ============== ==============
Placed cells               13,783         14,330         at most 14,200
Hold cells                 485            451            at most 1,000
Cell area (um2)            1,953.6        1,994.1        at most 1,990
Power (mW)                 93.73          93.75          at most 105
Setup, func SS / TT / FF   +77.1 / +238.2 +53.1 / +192.7 at least +38.4
(ps)                       / +295.4       / +272.4       at SS
Hold, func SS / TT / FF    +27.3 / +16.9  +23.6 / +18.2  at least +6.1
(ps)                       / +7.3         / +7.5         at FF
Block skew, SS / FF (ps)   77.2 / 52.9    70.6 / 43.5    at most 77.2
                                                         at SS
SRAM lead, SS (ps)         25.2 to 60.1   38.5 to 50.2   30 to 60
SRAM lead, FF (ps)         16.9 to 39.4   20.8 to 31.4   22 to 40
SI hold chains             291            271
Line / branch coverage     99.64% /       99.49% /
                           98.56%         98.40%
========================== ============== ============== ==============

The lane (run 52) has 13,917 placed cells, 2,454.6 um2 and 6.1001 mW
against its goals of 14,706, 2,498.4 um2 and 6.1221 mW, +126.8 ps of setup
at SS and +6.7 ps of hold at FF, and 98.75% of lines and 97.27% of branches
covered. Its mutants caught 27 of 30 and 18 of 20.

