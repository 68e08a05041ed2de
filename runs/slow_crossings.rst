==============================
Testbench with slow crossings
==============================

1. Synchronizer model
=====================

The specification lets every crossing take 0, 1 or 2 extra cycles of its
capturing clock (section 5.1). The synchronizer wrappers ``cdc_sync`` and
``rst_sync`` contain a model of that time, which only a build with
``CROSSING_DELAY`` defined compiles. The testbench build defines it, so every
crossing of the design is delayed in place: both FIFO pointers and reset
handshakes of every lane, the reset releases, the lane status and direction,
the register bridge and the restart toggle of each transmit port. The modes
are given in the specification, section 11.

The lane and top netlists of the commits below are byte for byte those of
release 1.5, and so is the lane's routed DEF, as the table shows.

==================================== ====================================================================
File                                 sha256
==================================== ====================================================================
``build/synth/lane/lane.v``          4c432af38dff956b502d18a400b6f11a42489c8ce0053e95878d04c2ebf2476f
``build/flow/lane/final.def``        3c3df707bac81f86b1169af913b6ba8dbd3e0682e40ecfbbeda693b04fe27083
``build/synth/retimer/retimer.v``    430c0fdfeb6e9db087a6d07e8a309a444eb66a1ee8e22b26784fbee2a4ec4d5a
==================================== ====================================================================

2. The slow_crossings run
=========================

The run takes random crossings through a set start on both ports, a late
join, a lock loss, a reversal and a transmit reset, then every crossing two
cycles slow through a restart of both sets and a rejoin. Both sets are
last restarted with the buses alone slow and then with the controls alone
slow. After each step both ports are watched for 30 codewords with the
bench's latency and set comparison checks, and each join's repeats must be
paid back.

With ``+crossings=nominal`` the run passes (bench of commit 685c9a1), so
its own checks hold on the release 1.5 RTL at nominal delay. At its own seed
it fails with the lines below, in 2.54 s of ``make sim``.

.. code-block:: text

   BENCH FAIL  t=437.441 ns  run=slow_crossings  lane 6 (from lane 2): codeword 16 word 3: expected a65c975bf3a2eace, seen 0000010de54b1f0d
   BENCH FAIL  t=437.441 ns  run=slow_crossings  lane 7 (from lane 3): word 3 of an idle or skip codeword is 0000010de54b1f0d
   BENCH FAIL  t=458.241 ns  run=slow_crossings  lane 6: header expected 16 words after the last, seen 0000000000000000
   BENCH FAIL  t=458.241 ns  run=slow_crossings  lane 7: header expected 16 words after the last, seen 0000000000000000
   BENCH FAIL  t=20254.697 ns  run=slow_crossings  port A: latency 51.20 ns after both sets restarted with the buses two cycles slow, over the 30.0 ns limit
   BENCH FAIL  t=20254.697 ns  run=slow_crossings  port B: latency 51.01 ns after both sets restarted with the buses two cycles slow, over the 30.0 ns limit
   BENCH FAIL  t=21747.535 ns  run=slow_crossings  LANE_STAT_7 00240000: underflow on an undisturbed transmitter

The latency lines are DR-71. With the buses slow the first header's write
pointer reaches the transmit FIFO two cycles late while the restart toggle
does not, so the header misses the restarted boundary and the set keeps a
codeword. With every crossing slow the toggle is late too, and the run
reads 28.80 ns on port A after its restart of both sets. The lines at 437 ns are a
new case, DR-73. The toggle of port B was seen two cycles late (430.2 ns)
while lane 6's first write pointer step came with no extra cycle (431.8
ns), so the old boundary that the restart pulls in took the header, and
the restarted boundary cut the codeword after two words.

3. Seeds and depths
===================

``make sim-seeds`` at commit 685c9a1 passed the eleven other runs at their
own seed and at seeds 1 to 12 (143 runs) and failed slow_crossings at all
13, in 109.2 s. Its first failure is DR-71 at seeds 1, 2, 3, 5, 8, 10, 11
and 12 (48.88 to 52.21 ns), DR-73's cut codeword at its own seed and seeds
4, 6 and 9, and at seed 7 two lanes of port B sending different idle
numbers at the first start (358.6 ns), whose cause was not read.

The workload run at each accepted depth gives the figures below
(``make sim-depths`` and ``make sim-depths-slow``, commit 685c9a1). At depth
8 the clamped 8 credits fall below the credit loop of 9.2 to 10.2 words with
slow crossings (section 5.1). Every lane then underflows inside each
codeword from the first start, so the bench counts no word forwarded.

======== ========================= ========================= ========================
Depth    Nominal                   Every crossing slow       Buses slow
======== ========================= ========================= ========================
8        120.00, 40.00, 22.58 ns   fails, underflow          fails, underflow
16       120.00, 40.00, 22.58 ns   120.00, 40.00, 28.98 ns   120.00, 40.00, 51.38 ns
24       120.00, 40.00, 22.58 ns   120.00, 40.00, 28.98 ns   120.00, 40.00, 51.38 ns
======== ========================= ========================= ========================

Each cell gives wide Gb/s, lane Gb/s and the latency maximum.

4. Not run
==========

* Sign-off's gate-level runs were not repeated. There the top is a netlist
  with no wrapper, so the run keeps nominal delays and prints a note, and in
  the lane's gate-level run only the top's crossings are delayed.
* The four-state simulator was not run, because its make target in
  ``tools/sim.mk`` expands its build folder before ``mk/sim.mk`` sets it.
* No run takes a core reset with random crossings, so DR-18's reliance on
  two separate synchronizers seeing the reset before the toggle is not
  exercised.
* Bits that share one synchronizer, as the four status bits of a lane do,
  are delayed together and never apart.
