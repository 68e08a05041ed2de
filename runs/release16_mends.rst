=====================================
Release 1.6 candidate: thirteen mends
=====================================

1. Faults and mends
===================

The RTL of the first release 1.6 candidate (commit 96b4d69, whose RTL is
that of 398c541) broke thirteen rules of the specification and interface
specification under input that they allow. Each fault now has a row in the
design review and a check in the testbench that fails on the RTL of
398c541 and passes on the mended RTL. The failing lines were taken from
the testbench of commit 46f0418 and later, built without C++ optimization
at FIFO depth 16 (8 and 24 for two checks), once with the RTL of 398c541
and once with the mended RTL. The synchronizer wrappers of both builds are
the current ones, whose synthesized logic is unchanged; only their
simulation model names each instance.

====== ====================================================== ==========================
Row    Fault and mend                                         Check (run)
====== ====================================================== ==========================
DR-79  a stopped set measured during a transmit reset, so     tx_reset (resets of 130,
       it started at once on release with up to 75 ns of      160, 200 and 600 ns)
       extra latency; it now measures only while it feeds
DR-80  the measure kept a target from an old reference        lockloss (receive reset
       lane and gave up only on an exact sequence number,     inside a transmit reset),
       so a start came a sequence wrap late on matches of     skew (lane beyond the
       the previous lap; a new reference starts a new         limit)
       measure, and it gives up at or past its end
DR-81  the measure gave up 64 words after the target, short   skew (START_FILL 31, lane
       of START_FILL 31 with a 48-word skew and of the        44 words behind)
       80-word fallback; it now gives up at six headers
DR-82  a lane joined at a fill of 112 and the reader          join_late (power-up at the
       stalled for good; joins need a fill of 108 or less,    skew limit, five phases)
       and a running lane past 111 leaves and is measured
       again
DR-83  a reversal that drained a set's last running lane      reversal (receive reset,
       restarted the set under its last codeword; a start     then CTRL.ASYM written
       now waits for every fed lane's credits                 during the join)
DR-84  at CREDITS 23 or 24 a transmitter added by a           ``make sim-depths``, depth
       reversal ran a codeword ahead; its first word now      24 with ``+steps=credits``
       waits until no fed lane holds more than a codeword
DR-85  at depth 8 a read pause emptied a transmit FIFO at     ``make sim-depths``, depth
       a boundary; ``tx_credit`` now comes straight from      8 with ``+steps=pauses``
       the read pointer's synchronizer, a core cycle          at seed 6
       sooner (lane change)
DR-77  a core reset whose synchronizer was slow was taken     slow_crossings (core reset
       for a phase restart; the toggle now clears nine        with only tx_port's reset
       core cycles after the region reset                     synchronizer slow)
DR-86  a set stopped with ENABLE at 0 had its half clock      symmetric (CTRL 0, transmit
       gated, so its writers stopped inside a slot; the       reset, CTRL 1)
       gate stays open while a writer runs
DR-87  transmitters sending their own idle codewords or       ahb (silent partners),
       filler read RUN; RUN now needs a running source        symmetric (map to a
                                                              transmitter, reversal
                                                              without lock)
DR-88  a core reset switched ``lane_dir`` on the edge on      resets (core reset in the
       which ``lane_state`` left RUN; the pair turns only     asymmetric configuration)
       after both lanes have been off 14 core cycles
       (lane change)
DR-89  a header three words early counted one alignment       lockloss (words 4, 8 and 12
       error; each skipped word now counts                    of a codeword lost)
DR-90  the output went up to 589 codewords without a skip     resets (skip groups 100 to
       codeword around set stops and starts; ``tx_port``      126 codewords apart, core
       places own skips after a forwarded codeword and at     resets and starts), and
       every restart (lane change)                            the spacing count at every
                                                              transmitter in every run
====== ====================================================== ==========================

The failing lines on the RTL of 398c541, one for each check:

.. code-block:: text

   DR-79  tx_reset        port A after a 130 ns transmit reset: latency 47.48 ns, over the 30.0 ns limit
   DR-80  lockloss        up set after rx_rst_n[4] for 70 ns, released 40 ns into a 832 ns tx_rst_n_a: lane 0 forwards nothing 461.7 ns after the release, 358.4 ns allowed
   DR-80  skew            up set with lane 5 120 words behind lane 4 from power-up: lane 0 forwards nothing 789.3 ns after lane 4's stream began, 686.4 ns allowed
   DR-81  skew            down set on START_FILL 31 with lane 3 44 words behind lane 2, after a transmit reset: lane 6 forwards nothing 506.6 ns after the release, 403.2 ns allowed
   DR-82  join_late       down set with lane 2 48 words behind lane 3 from power-up on START_FILL 31, case 2: lane 6 forwards nothing from lane 2 after 4000 ns (lane_dir 11000011, lane_state aaaa)
   DR-83  reversal        port A: lane 0 ends the set's codeword skip seq 173 after 13 words, in the reversal to symmetric written 264 ns after the receive reset of lanes 00110000 (own codeword there idle seq 254)
   DR-84  depth 24        port A: lane 2 sends data seq 207 while lane 0 of its set sends skip seq 206
   DR-85  depth 8 seed 6  lane 6 (from lane 2): expected data seq 6 (codeword 2476), seen idle seq 83
   DR-77  slow_crossings  port B: lane 6 ends the set's codeword skip seq 4 after 11 words, during a core reset 0/6 of a tx_clk_a cycle after its edge, core reset synchronizers 1 cycles slow (own codeword there idle seq 94)
   DR-86  symmetric       LANE_STAT_2 00210100: 1 alignment errors and 0 bad codewords with no word lost, after a transmit reset of 55 ns with CTRL.ENABLE at 0 for 191 ns after it
   DR-87  ahb             ENABLE with every partner silent: lane 0 forwards nothing, in state 2 at lane_state and 2 in LANE_STAT_0, expected TRAIN
   DR-87  symmetric       lane 2 sending filler for lane 6 without lock: lane 2 forwards nothing, in state 2 at lane_state and 2 in LANE_STAT_2, expected TRAIN
   DR-88  resets          lane 2: lane_dir 1 to 0 while lane_state goes from 2 to 0 on that core_clk edge, expected OFF on both sides
   DR-89  lockloss        LANE_STAT_3 00210101: 1 bad codewords and 1 alignment errors after words 4, 8 and 12 of one codeword were lost, 1 and 3 expected with lock
   DR-90  resets          lane 0: 127 codewords without a skip codeword at phy_tx_data, more than 126 (own, filler and forwarded codewords counted alike, idle seq 31 last)

Nine of the twelve runs and the depth-8 and depth-24 steps fail on 398c541.
workload, ppm and slip_repeat pass there, as does the depth-8 read pause
step at the bench's own seed. On the mended RTL every run and every depth
step passes.

2. Checks with a narrow reach
=============================

Some checks catch their fault only at some clock phases or seeds, and are
listed here as weaknesses of the testbench.

* DR-85: the depth-8 read pauses pass on 398c541 at the bench's own seed and
  at seeds 1 to 11 except 6. ``make sim-depths`` therefore runs the pauses
  a second time at seed 6. The item's skip-group and valid-gap forms were
  not reproduced on 398c541. The same step fails at seeds 2 and 8, at depths
  8 and 16 and on both RTLs, in its skip groups with lane 5 waiting and the
  clocks offset (``lane 1 (from lane 5): expected data seq 165 (codeword
  2880), seen idle seq 165``). The cause was not read.
* DR-80 and DR-82: the lockloss and join_late cases fail on 398c541 at one
  to three of their phases, and the join_late case only with lane 2's
  headers 77.2 ns behind lane 3's, 0.4 ns beyond the 76.8 ns of
  specification 6.2, which counts the bit offsets.
* DR-88: the direction monitor is armed in its own step only and judges
  the data on one ``tx_clk`` sample on each side of the change.
* DR-86: the start-time half of the check never failed on 398c541; the
  failing line comes from the alignment counters.

3. Found on the way
===================

* The top's gate-level runs of slow_crossings failed in run 53 because only
  the lanes, which stay RTL in those runs, draw synchronizer delays. A
  scratch copy of the crossing model that numbers only the lanes'
  synchronizers gives the same failing line in RTL, on 398c541 and on the
  mended RTL. The restarted boundary waits for a header at the FIFO head,
  and the next word can come two cycles later (DR-91, open).
* The 574 cells by which run 53's top missed its goal were setup repair
  buffers. The lane of run 52, laid out without timed placement's
  buffering, reached ``phy_tx_data`` 361 ps after its clock at SS, so the
  top's ports stood at +14 ps against the repair's 35 ps margin, and the
  repair added 518 buffers without gain. The lane's constraints now leave
  200 ps of the PHY budget to the top, and its arc reads 183 ps.
* With the mended RTL, no feed of the region trees kept SRAM 7 within the
  SS lead range in the SRAM clock chooser's second pass, and the flow
  stopped with FLW-0957. The chooser now widens a later pass to every feed
  and to every try, so SRAMs 3 and 7 take the nearest level.
* Lanes 2 and 6 now send zero during a core reset that turns them, which the
  testbench's stream checker had counted as a broken codeword.
* The bus reset minimum is now 9 ``hclk`` cycles (specification, section
  2.2). With every synchronizer slow, a bus write in flight during a core
  reset was answered OKAY 23 to 25 ns after the reset, where the resets
  run allows 4 ``hclk`` cycles (``+test=resets +crossings=slow``, three
  errors). The 4-cycle figures of interface 5.1 and 6 assume nominal
  synchronizers.

4. Layout and sign-off
======================

Both levels were laid out again from the mended RTL: the lane's netlist
changes with ``tx_cw_skip``, ``tx_forwarding``, the shorter credit path and
the turn of lanes 2 and 6. A first whole run of commit 686eb74 in a clean
clone (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12
FLOW_THREADS=8``) ended SIGNOFF FAIL at the lane on coverage alone:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 6795 s
           error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

The testbench's one run process had become a single generated C++ file of
21.6 MB. Commit fdab05a gives each run a process of its own, and its largest
file is 2.9 MB. The top's run of commit 686eb74 was stopped. In a clean clone
of commit fdab05a, ``make final-lane views-lane final-retimer FLOW_THREADS=8``
gave the routed DEFs of the first run byte for byte (sha256 ``366bf7d8...``
for the top, ``e357b439...`` for the lane), and then ``signoff run
signoff/lane.toml -j 7 --record`` (run 55) and ``signoff run
signoff/retimer.toml -j 7 --record`` (run 56) ran side by side, followed by
``make -k checks``, in 3,245 s in all.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL retimer (not signed off): 25 passed; failed: levels; open: mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, faults, record
           fail lane: no run of its own has judged this GDS; see 'signoff help levels'
           fail synth/test=slow_crossings: fails from seed1, seed2, seed3, ones: BENCH FAIL  t=359.041 ns  run=slow_crossings  lane 6 (from lane 2): codeword 13 word 1: expected 108515ee80fc60c6, seen 0000000000000000
           fail all: 76.667 % (at least 85), 23 of 30 caught (8 others proved equivalent, 1 set aside)
           fail placed_cells: 14762 (at most 14200)
           fail cell_area_um2: 2086.4 (at most 1990)

The levels check read no lane run because the top's run started while the
lane's ran. Run alone afterwards on the same build (``signoff run
signoff/retimer.toml --only levels``) it passed, 1 of 1. For the same
reason the top's power (45.19 mW in run 56) counted the lanes only by their
Liberty views. Run alone afterwards (``signoff run signoff/retimer.toml --only
power,goals``), the power check gave 94.057 mW, against 93.75 mW in run 53
and the goal of 105 mW.

=========================== ============== ============== ==============
Figure                      Run 53         Runs 55 and 56 Goal
=========================== ============== ============== ==============
Top synthesized cells       11,306         12,075
Top placed cells            14,330         14,762         at most 14,200
Top hold buffers            451            577            at most 1,000
Top cell area (um2)         1,994.1        2,086.4        at most 1,990
Top setup, func SS (ps)     +53.1          +138.2         at least +38.4
Top hold, func FF (ps)      +7.5           +9.4           at least +6.1
Top coverage, lines and     99.49% /       99.52% /       at least 90%
branches                    98.40%         98.29%
Top mutants, all / control  24 of 30 /     23 of 30 /     26 of 30 /
                            20 of 20       18 of 20       14 of 20
Top power (mW)              93.75          94.06          at most 105
Lane placed cells           13,917         13,926         at most 14,706
Lane cell area (um2)        2,454.6        2,456.6        at most 2,498.4
Lane power (mW)             6.1001         6.1086         at most 6.1221
Lane setup, func SS (ps)    +126.8         +31.0          at least 0
Lane hold, func FF (ps)     +6.7           +7.0           at least 0
Lane coverage               98.75% /       99.40% /       at least 90%
                            97.27%         98.26%
Lane mutants, all / control 27 of 30 /     27 of 30 /     26 of 30 /
                            18 of 20       17 of 20       14 of 20
Workload latency (ns)       22.58          22.58          at most 30
=========================== ============== ============== ==============

The lane's setup slack is that of ``phy_tx_data`` against the budget that
now leaves 200 ps to the top. The top's mutant survivors 2, 16 and 17 stay
undecided by sign-off's proof and are equivalent by ``make
prove-idle-lanes``; 36 and 37 were read as unobservable before; 9
(``tx_port``'s ``boundary_q`` inverted), 12 (lane 6's receive reset
synchronizer stuck at 1) and the control survivors 91 and 95 are new and
were not read.

``make -k checks`` then ran the project checks: flat timing in both modes
at SS and FF, the SLVT share (lane 2.47%, top 12.53%), the IR split (VDD
1.316% in all), scan shift (80 chains), reset-x on RTL and netlist, the
placed cell count and the spare check (140 cells, every spare flop on a
chain) passed. The clock report failed: SRAMs 3 and 7 lead by 23.3 and
25.0 ps at SS and 14.0 and 15.5 ps at FF, and at FF the free branch's mean
(190.9 ps) lies before the halves' registers (193.3 to 206.6 ps).

5. Open
=======

* The top's placed cells and area miss their goals, because the mends add
  769 cells to its netlist and 126 hold buffers.
* DR-91: the top's gate-level slow_crossings run.
* The top's mutants: 23 of 30, with four survivors not read.
* The SRAM 3 and 7 clock leads and the free branch at FF.
* Four seeds of the regression fail (``seeds.rst``, section 8).
* The checks of section 2 that reach their fault only at some phases or
  seeds.
* The top was not judged in a run of its own after the lane's, so its
  levels check and its power come from the runs named above.
