=================================
Landing checks in parallel queues
=================================

1. Cause
========

The landing checks of commit c2bcce2 took 1,313 s in a clean clone, over
the 20-minute aim, because ``make ci`` ran its steps one after another. The
two sign-off runs of the function checks took most of it, and most of their
time is spent in single-threaded work: the mutant draw, and one C++ build
of the whole bench for the bench, coverage and mutants checks each. The
cores given to a run by ``-j`` idle through those stretches, while the
other steps wait.

2. Steps alone
==============

Each step was first run alone, in the order of the old ``make ci``, in a
clean clone of commit 5c6681f with sign-off and the early runs at ``-j 7``.
The machine carried other work (load average 9 to 21), including a whole
sign-off run of the lane on four cores during the top's step, so these
figures are high. The table gives the wall time of each step.

========================== ========= =======
Step                       Wall (s)  Result
========================== ========= =======
``signoff-ci-lane``        756       pass
``signoff-ci-retimer``     1,274     pass
``test-model``             2         pass
``test-fifo``              25        pass
``sim-depths``             94        pass
``synth-lane``             4         pass
``synth-retimer``          5         pass
``place-lane``             30        pass
``eq-lane-placed``         8         pass
``early-lane``             72        pass
``early-retimer``          49        pass
``check-floorplan-lane``   3         pass
Sum                        2,321
========================== ========= =======

The top's run has one chain that no core count shortens much. The table
below gives its parts, read from the times of the run's files in the runs
of this section and section 4.

================================= ============ ============ ============
Part of the top's mutants check   ``-j 3``     ``-j 7``     ``-j 8``
================================= ============ ============ ============
Draw and proofs of the mutants    12.2 min     6.5 min      6.1 min
Build of the mutated bench        5.5 min      6.1 min      6.0 min
Mutant runs                       12.5 min     7.4 min      5.7 min
================================= ============ ============ ============

The lane's mutated bench holds all eight lanes and takes 10.5 to 12.5 min
to build on one core at any ``-j``. Its runs then take two to four minutes.

3. Fix
======

``make ci`` now runs three queues side by side, each one step at a time. A
step that reads what another builds stands after it in its queue. Every tool
in a queue is pinned to the queue's width through ``SIGNOFF_CORES``,
``FLOW_THREADS``, ``EQ_LANE_THREADS``, ``SIM_THREADS`` and ``DEPTH_JOBS``,
and the widths add up to the 15 cores of the CI machine. Synthesis keeps its
four threads for its few seconds. Each step writes its log, exit status and
wall and processor seconds to ``build/ci/``, and the logs are printed in the
order of ``CI_STEPS`` once every queue has ended, followed by a table of the
times and the count of passed and failed steps. A step without a status
counts as failed. The bench of functional ECO 1 on its patched copy joined
the checks as a thirteenth step.

The queues are listed below with their widths.

===== ====== ==============================================================
Queue Cores  Steps
===== ====== ==============================================================
top   8      ``signoff-ci-retimer``
lane  5      ``signoff-ci-lane``
rest  2      ``signoff-ci-retimer_eco1``, ``synth-lane``, ``place-lane``,
             ``eq-lane-placed``, ``check-floorplan-lane``, ``early-lane``,
             ``synth-retimer``, ``early-retimer``, ``test-model``,
             ``test-fifo``, ``sim-depths``
===== ====== ==============================================================

4. Runs
=======

Two runs of ``bash .ci/run`` were made with an empty HOME, the first at
seven cores (widths 3, 2 and 2) on commit 9063e12 with these changes, and the
second at the full 15 (widths 8, 3 and 4) in a clean clone of commit
65a2ad3. The table gives each step's wall and processor seconds.

============================= ============ ============ ============ ============
Step                          7 cores,     7 cores,     15 cores,    15 cores,
                              wall (s)     cpu (s)      wall (s)     cpu (s)
============================= ============ ============ ============ ============
``signoff-ci-lane``           1,331        1,713        1,356        1,809
``signoff-ci-retimer``        1,848        3,627        1,105        3,703
``signoff-ci-retimer_eco1``   387          435          480          543
``test-model``                2            2            2            2
``test-fifo``                 20           34           24           41
``sim-depths``                140          250          98           284
``synth-lane``                4            4            3            4
``synth-retimer``             3            4            4            6
``place-lane``                27           33           26           37
``eq-lane-placed``            7            13           8            16
``early-lane``                104          154          71           175
``early-retimer``             60           80           45           91
``check-floorplan-lane``      2            2            2            2
All queues                    1,849                     1,357
============================= ============ ============ ============ ============

The run at seven cores gave 12 passed and 1 failed: the ECO's bench failed
in ``tx_reset`` (one drop after the transmit resets), because the bench
patch of the ECO was not yet in the tree. The run at 15 cores gave 13
passed and 0 failed. The load average reached 17 during it, from other work
on the machine.

At 15 cores the lane's queue was the longest. With ``-j 3`` the lane's run
built its plain bench only after the mutated one, so its bench check took
1,204 s. The lane therefore has five cores and the rest two, which took
756 s at two cores in the first run. Alone at ``-j 5``, where the three
builds ran at once, the lane's run took 892 s (1,915 processor seconds).

5. Widths 8, 5 and 2
====================

``.ci/run`` ran at commit 7aa0aaa in a clean clone with an empty HOME and a
bare PATH, on a quiet machine. It first had to install pytest from the
system's packages, because pip refuses the system's externally managed
Python, which the script now handles. It gave 13 passed and 0 failed in
984 s of wall time, package installation included.

============================= ======= ============ ============
Step                          Queue   Wall (s)     CPU (s)
============================= ======= ============ ============
``signoff-ci-lane``           lane    737          1,564
``signoff-ci-retimer``        top     979          3,447
``signoff-ci-retimer_eco1``   rest    482          523
``sim-depths``                rest    138          241
``early-lane``                rest    103          154
``early-retimer``             rest    49           66
Other steps                   rest    55           81
All queues                            979
============================= ======= ============ ============

6. Not run, and open
====================

The CI machine itself was not measured.

Landing checks at commit fd86e43
================================

The landing checks ran at commit fd86e43 in a clean clone, with an empty
HOME and a bare PATH, and passed 12 of 12 in 1,357 s, over the 20-minute
aim. The bench of the folded ECO now runs inside the top's own sign-off
step, which carries the longer bench and its 30 mutants: that step's bench
ended 502 s and its mutants 1,355 s after it started, while the ECO's
separate step is gone. The lane's queue took 1,108 s and the steps of the
third queue 388 s together. Rebalancing the queues was not tried.

.. code-block:: text

   signoff-ci-lane          lane     1108    2243
   signoff-ci-retimer       top      1357    4451
   all queues 1357 s
   12 passed, 0 failed

Landing checks of release 1.3
=============================

The top's single function step (1,357 s at commit fd86e43) set the length
of the landing checks. A mutant run of the top alone (``--only mutants
-j 8``) took 830 s, so the mutants became steps of their own. Each run below
is ``bash .ci/run`` in a clean clone with an empty HOME and a bare PATH, on a
machine with nothing else running.

========== ========================================== ========== ======================
Commit     Queues (cores)                             Wall (s)   Longest step (s)
========== ========================================== ========== ======================
5ff849c    top mutants (8); lane function checks (5);   1,476      top bench and coverage,
           top bench and coverage, rest (2)                        1,039 at 2 cores
0d16074    top mutants (6); lane mutants (4); top       1,237      lane bench and coverage,
           bench and coverage, rest (3); lane bench                1,059 at 2 cores
           and coverage, rest (2)
35afded    top mutants (6); lane mutants, tests (3);    1,218      top bench and coverage,
           top bench and coverage, rest (4); lane                  1,082 at 4 cores
           coverage, rest (2)
a953f49    top mutants (6); lane mutants, tests (3);    1,069      top bench and coverage,
           top bench and coverage (4); lane coverage,              1,068 at 4 cores
           rest (2)
========== ========================================== ========== ======================

The step times at 0d16074 show where the time goes:

.. code-block:: text

   signoff-ci-lane          rest     1059    1185
   signoff-ci-lane-mutants  lane      659    1109
   signoff-ci-retimer       bench    1029    1156
   signoff-ci-retimer-mutants top       955    3100
   all queues 1237 s
   14 passed, 0 failed

In the lane's function step the plain bench built in 8 minutes and the
coverage bench, started at the same time, in 17; the processor seconds
barely exceed the wall time, so two cores leave one build waiting for the
other. The top's mutants built their mutated bench in 8.3 minutes and ran
the mutants in 6.7 at six cores.

The lane's bench check builds and runs the same bench on the same sources
as the top's, since the lane is tested through the top. From commit 35afded
the landing checks run the bench check once, in the top's step, and keep the
lane's coverage, which counts the lane's own modules; the whole sign-off
runs both bench checks. In that run the lane's coverage step took 566 s,
but at four cores sign-off built the top's coverage bench and then its plain
bench, one after the other (9 and 9 minutes), so the top's function step
took 1,082 s and, with the top's synthesis, early run and depth runs behind
it, 1,218 s.

The queues are now 6, 3, 4 and 2 cores: the top's mutants; the lane's
mutants with the model and FIFO tests; the top's lock, design, bench and
coverage alone; the lane's lock, design and coverage, then the lane's
synthesis, placement, equivalence, floorplan check and early run, and the
top's synthesis, early run and depth runs.

At commit a953f49 ``bash .ci/run`` passed 14 of 14 steps in 1,069 s, within
the 20-minute aim. The top's function step is the longest queue; the others
end 119 to 366 s before it.

.. code-block:: text

   signoff-ci-lane          rest      547     600
   signoff-ci-lane-mutants  lane      677    1055
   signoff-ci-retimer       bench    1068    1211
   signoff-ci-retimer-mutants top       950    3163
   sim-depths               rest      156     285
   early-lane               rest      134     197
   early-retimer            rest       66      88
   all queues 1069 s
   14 passed, 0 failed

The CI machine itself was not measured.

Release 1.4
===========

The idle lane proof and its self-test joined the two-core queue (about
20 s together). While the skew run fails (DR-65), each level's mutant step
stops once its mutated bench is built, and the top's bench and coverage
builds became the long pole. At commit aa6f777, ``bash .ci/run`` in a clean
clone with an empty HOME and a bare PATH passed 16 of 16 steps in 1,271 s,
with the top's bench step at 1,271 s on four cores, while another job still
used four cores for its first five minutes. The top's mutant queue then took
four cores and the bench queue six. At commit d30dc9c, on a quiet machine,
the landing checks passed 16 of 16 in 1,018 s:

.. code-block:: text

   signoff-ci-lane          rest      628     695
   signoff-ci-lane-mutants  lane      592     681
   signoff-ci-retimer       bench     623    1348
   signoff-ci-retimer-mutants top       616     839
   sim-depths               rest      178     324
   early-lane               rest      102     148
   prove-idle-lanes         rest        6      14
   selftest-prove           rest       11      23
   all queues 1018 s
   16 passed, 0 failed

The two-core queue is now the longest. Once the skew run passes, the
mutants run in full again and the widths must be set back.

Release 1.5
===========

With the skew run passing, the queues are back at 6, 3, 4 and 2 cores.
``.ci/run`` in a clean clone of commit 124b904, with an empty HOME and a
bare PATH, passed 16 of 16 steps, but the queues took 1,782 s, over the aim
of 20 minutes. The times of the long steps are below.

============================ ====== ======== ========
Step                         Queue  Wall (s) CPU (s)
============================ ====== ======== ========
signoff-ci-retimer           bench  1,782    1,913
signoff-ci-retimer-mutants   top    1,240    3,226
signoff-ci-lane-mutants      lane   1,035    1,496
signoff-ci-lane              rest   913      968
============================ ====== ======== ========

The top's bench step builds the plain and the coverage benches one after
the other at four cores, and is the long pole. The bench grew by about 30 us
of simulated time and by the new checks, and each Verilator build of it
took 12 to 20 minutes on this machine. The queues were not balanced again
for this release.

Landing checks of release 1.6
=============================

The top's plain bench and its coverage bench now build in queues of their
own, since each build is mostly one long compiler job. The five queues
hold the top's mutants (5 cores), the lane's mutants and the model and FIFO
tests (3), the top's bench (3), the top's coverage (2) and the rest (2).
``.ci/run`` in a clean clone of commit 7ab9662, with an empty HOME and a
bare PATH, passed 17 of 17 steps, but the queues took 1,814 s, over the aim
of 20 minutes. The run shared the machine with the whole sign-off of
release 1.6, whose load stood at 8 to 14 of the 15 cores, so every step ran
slower than it would alone. The machine was not measured quiet.

============================ ====== ======== ========
Step                         Queue  Wall (s) CPU (s)
============================ ====== ======== ========
signoff-ci-retimer-mutants   top    1,814    3,760
signoff-ci-lane-mutants      lane   1,474    1,934
signoff-ci-lane              rest   1,358    1,420
signoff-ci-retimer-coverage  cover  1,358    1,418
signoff-ci-retimer           bench  1,276    1,328
sim-depths                   rest   230      379
============================ ====== ======== ========

The top's bench step fell from 1,782 s (bench and coverage one after the
other, release 1.5) to 1,276 s, and the top's mutants are now the long
pole.

Landing checks of the second release 1.6 candidate
==================================================

The testbench grew by the checks of the second candidate, and its single
run process then produced one generated C++ file of 21.6 MB. Sign-off's
coverage build of the lane had not compiled it after 60 minutes, and the
lane's coverage check and the ``signoff-ci-lane`` step failed on that
time-out (commit 34f1845, 16 of 17 steps, 4,437 s). Each run now has a
process of its own, the largest generated file is 2.9 MB, and a coverage
build takes about three minutes at four jobs. ``.ci/run`` in a clean clone
of commit fdab05a, with an empty HOME and a bare PATH, then passed 17 of 17
steps in 1,452 s, beside the whole sign-off of both levels (load 18 to 21
on 15 cores).

============================ ======== ========
Step                         Wall (s) CPU (s)
============================ ======== ========
signoff-ci-retimer-mutants   1,452    4,756
signoff-ci-lane-mutants      791      1,667
sim-depths                   482      637
signoff-ci-retimer-coverage  334      589
signoff-ci-lane              332      590
signoff-ci-retimer           255      508
============================ ======== ========

The top's mutants are the long pole, over the 20-minute aim.

Landing checks of the third release 1.6 candidate
=================================================

``.ci/run`` in a clean clone of commit 0c05bcc, with an empty HOME and a
bare PATH, passed 17 of 17 steps in 1,166 s, with no other run on the
machine. The bench gained the checks of the third candidate, and the
depth-8 run its read pauses at drops.

============================ ======== ========
Step                         Wall (s) CPU (s)
============================ ======== ========
signoff-ci-retimer-mutants   1,165    4,321
signoff-ci-lane-mutants      654      1,528
signoff-ci-retimer-coverage  367      616
signoff-ci-lane              351      599
sim-depths                   282      550
signoff-ci-retimer           225      539
============================ ======== ========

The top's mutants are the long pole, within the 20-minute aim.

Landing checks of the fourth release 1.6 candidate
==================================================

``.ci/run`` in a clean clone of commit 81254b0, with an empty HOME and a
bare PATH, passed 17 of 17 steps in 1,442 s, over the 20-minute aim, with
no other run on the machine. The bench gained join_credits and the checks
of two surviving mutants, and ``make sim-depths`` gained join_credits and
hold_drops at depths 8 and 24, whose hold_drops runs took about 160 s
each. ``sim-depths`` then made the last queue the long pole (1,441 s), so
it now follows the top's plain bench. In a clean clone of commit 6f5a204,
with an empty HOME and a bare PATH, the checks passed 17 of 17 in 1,441 s.

The table gives the wall and processor seconds of the longest steps in
both runs.

============================ ========== ========== ========== ==========
Step                         81254b0    81254b0    6f5a204    6f5a204
                             wall (s)   CPU (s)    wall (s)   CPU (s)
============================ ========== ========== ========== ==========
signoff-ci-retimer-mutants   1,329      4,873      1,439      5,156
signoff-ci-lane-mutants      798        1,846      923        2,119
signoff-ci-lane              515        793        605        933
signoff-ci-retimer-coverage  523        793        598        912
signoff-ci-retimer           403        727        455        839
sim-depths                   653        1,141      419        1,158
============================ ========== ========== ========== ==========

The top's mutants are now the long pole, over the 20-minute aim. With
``sim-depths`` beside them, the machine was busier during that step, and
it took 110 s longer, so the move gained nothing in all. Each pass of the
bench in the mutant check grew with the new runs and steps.
