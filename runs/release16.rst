=================================
Release 1.6 respin of both levels
=================================

1. Design changes
=================

Release 1.6 fixes the set start for slow crossings. Each synchronizer may
take up to two more cycles of its capturing clock (specification, section
5.1), and release 1.5 met the latency bound only with every synchronizer at
its nominal delay. The fix adds two ports to the lane, so both levels are
laid out again. Each fault has a row in the design review and a check that
fails on the RTL of release 1.5 and passes on that of release 1.6. The
failing lines below were taken from the bench of this release on the RTL of
release 1.5, or on a scratch copy of the new RTL with the fault put back;
no scratch copy is committed.

========= =================================================== ===========================================
Row       Fault and fix                                       Check (run)
========= =================================================== ===========================================
DR-71     with the transmit write pointer's crossing slow,    slow_crossings (both sets restarted with
          the set's first header missed the restarted         the buses slow, random crossings at every
          boundary and the set kept a codeword of latency;    start), reference model M19 and M20
          each lane now flags its header at the FIFO head
          (``tx_start_ready``), and ``tx_port`` holds the
          restarted boundary for it, two cycles at most
DR-73     with the toggle's crossing slow, a pulled-in        slow_crossings (random crossings, both sets
          boundary took the first header and cut the first    restarted with the controls slow),
          data codeword; pulled-in boundaries, and an old     reference model M21 and M23
          boundary in the toggle's cycle, now start an own
          codeword (``tx_cw_idle``)
DR-72     a lane whose lost header was flagged in the very    lockloss (lane 5 stops its words at the
          cycle of a boundary left while the low mark's       header of a group's first skip codeword)
          test still counted it; it now leaves once the
          stop reaches that test
DR-74     a set could start while its reader was held, and    reference model M22
          its first header then came late; a start now
          waits out the hold
DR-75     a toggle left at 1 restarted the port phase after   every run with a transmit reset (first
          a transmit reset; the toggle's synchronizer now     boundary after the release)
          runs through the reset
========= =================================================== ===========================================

The failing lines:

.. code-block:: text

   DR-71  slow_crossings  port A: latency 51.20 ns after both sets restarted with the buses two cycles slow, over the 30.0 ns limit
   DR-73  slow_crossings  lane 6 (from lane 2): codeword 16 word 3: expected a65c975bf3a2eace, seen 0000010de54b1f0d
   DR-72  lockloss        port A: DROP_REPEAT 01000000 after 00000000, 1 repeats for the group at codeword 706 that lane 5 left at with a fill of zero in the cycle its lost header was flagged
   DR-75  tx_reset        lane 0: phy_tx_data 00000100e54b1f0d at tx_clk edge 11 after the transmit reset, expected zero before the first boundary (edge 9 or 19)

The DR-75 line comes from the first RTL of this release, which held the
restarted boundary but still restarted the phase after a transmit reset.
Release 1.5 passes that check, since its boundary was never held. The
reference model's six new start tests fail on the rules of release 1.5 and
pass on those of release 1.6 (``make test-model-release15``).

The first RTL of this release also pulled in only the three boundaries
before the restarted one, as release 1.5 did. With the restarted boundary
held two cycles, an old phase of 11 or 12 then gave a codeword of 17 or 18
words, and the slow_crossings run failed at seeds 4, 6, 8 and 11 with
``lane 6: header expected 16 words after the last, seen
0000000000000000``. The window is now five cycles.

2. Review before the RTL
========================

The proposals were worked through a set start, a join, a reversal, a lock
loss, a receive reset and a transmit reset, with each crossing at its
nominal delay and at two extra cycles, from the RTL's cycle counts and a
probe of the nominal bench. A restarted boundary one cycle later for every
start gave 30.73 ns with the receive and toggle crossings slow, over the
bound, so the boundary waits for the lanes instead. The review also found
the pulled-in boundary's case (DR-73), the start during a hold (DR-74) and
the restart after a transmit reset (DR-75), and left DR-76 (the low mark
with a slow write pointer) and DR-77 (the core reset against the toggle's
clear) open.

3. Bench cases read
===================

The skew run's ``DROP_REPEAT`` disagreed with the transmitters at seeds 2,
7 and 11. The register was right. The up set made join repeats, and at
seeds 2 and 11 a paying drop, while only idle codewords flowed, and the
bench's counters started at the first data codeword. Each port now follows
its set's idle and skip headers from the set's start, and the skew run
compares the register with them after the first start and at the end. The
interface specification, section 5.6, states that the register counts
decisions made while only idle codewords flow. A scratch RTL whose up
repeat counter misses its first repeat fails the new check at seeds 2, 7 and
11 (``DROP_REPEAT 02010000 does not match the drops and repeats seen at the
transmitters``), and the old check passed it at all 13 seeds.

The lane that leaves in the cycle its loss is flagged was a fault (DR-72),
reached by a directed case in the lockloss run.

4. Slow-crossing run
====================

The synchronizer wrappers (``cdc_sync``, ``rst_sync``) hold a model of
their resolution time behind ``CROSSING_DELAY``, which only the testbench
build defines. Sign-off's design check fails a switch on a tool's define
and any system task in the RTL, so the draws are a hash of the seed, the
instance and its transition count. With the switch in place, release 1.5's
lane netlist and routed DEF stayed byte for byte those of run 44 (sha256
``4c432af38dff…`` and ``3c3df707bac8…``), and the top's netlist that of
run 45 (``runs/slow_crossings.rst``). The slow_crossings run takes random
crossings through set starts, a late join, a lock loss, a reversal and a
transmit reset, then every crossing two cycles slow, then the buses alone
and the controls alone slow, with the bench's latency and set comparison
checks after each step. In the netlists of both levels the model is absent
or partial: at the top every crossing keeps its nominal delay, and at the
lane only the top's twelve narrow synchronizers are modelled. The run's
own check of the model now judges each kind of crossing on its own draws,
and fails when the slow draws are moved to none in any mode, for example:

.. code-block:: text

   crossings buses before the change to controls: 2 extra cycles on each of 9502 bus draws and 0 on the others expected, seen 9536, 0, 0
   crossings controls at the end of the run: 0 extra cycles on each of 18048 bus draws and 2 on the others expected, seen 18116, 0, 0

``make sim`` runs the twelve runs in 27.4 to 36.1 s, against 40 s. The run
reads at most 28.80 ns at the bench's own seed. At seed 1, with every
crossing slow, the earliest lane of the up set reads 30.25 ns (DR-78).

5. Layout and sign-off
======================

The lane was laid out again with the two new pins and without timed
placement's buffering (``lane_release16.rst``), and the top with the SRAM
clock levels judged at SS and FF (``sram_lead.rst``). The whole sign-off of
commit 96b4d69 gave the lane SIGNOFF PASS (run 52) and the top SIGNOFF FAIL
(run 53). The release notes, section 11, give both runs' lines and figures.

======================== ============== ============== ==============
Figure                   Run 45 (1.5)   Run 53 (1.6)   Goal
======================== ============== ============== ==============
Top placed cells         13,783         14,330         at most 14,200
Top cell area (um2)      1,953.6        1,994.1        at most 1,990
Top power (mW)           93.73          93.75          at most 105
Top setup, SS (ps)       +77.1          +53.1          at least +38.4
Top hold, FF (ps)        +7.3           +7.5           at least +6.1
Block skew, SS (ps)      77.2           70.6           at most 77.2
SRAM lead, SS (ps)       25.2 to 60.1   38.5 to 50.2   30 to 60
SRAM lead, FF (ps)       16.9 to 39.4   20.8 to 31.4   22 to 40
SI hold chains           291            271
Lane placed cells        14,706         13,917         at most 14,706
Lane power (mW)          6.1221         6.1001         at most 6.1221
Workload latency (ns)    22.58          22.58          at most 30
======================== ============== ============== ==============

Not read, and open: the cause of the top's 574 cells over run 46, which
laid the same flow out on the release 1.5 lane; the slow_crossings run on
both of the top's netlists, which fails at nominal delays where the RTL
passes from the same start; SRAMs 3 and 7 at FF; and spare_0_0_flop off its
scan chain. The first whole run (run 51, commit 0a1ba51) failed at the lane
on the run's own model check, which was mended before runs 52 and 53.
