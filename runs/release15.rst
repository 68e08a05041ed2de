=============================
Release 1.5 respin of the top
=============================

1. Design changes
=================

Release 1.5 changes the top's set readers and register block, and lays the
top out again from its netlist. The lane keeps its RTL and layout. Each RTL
change has a row in the design review, and each comes with a check that
fails on the RTL of release 1.4 and passes on that of release 1.5. The
failing lines below were taken from the bench of this release on the RTL of
release 1.4, or on a scratch copy of the new RTL with the fault put back;
no scratch copy is committed.

========= =================================================== ===========================================
Row       Fault and fix                                       Check (run)
========= =================================================== ===========================================
DR-65     ``START_FILL`` and ``CREDITS`` took effect at once  skew (settings written in traffic), join_late
          in a running set; each reader now keeps both from   (a join keeps the set's values, the next
          its start, and a joining lane takes the set's       start takes the new ones)
          values
DR-69     ``CREDITS`` accepted writes below the credit loop;  ahb (read-back of the clamp), reset_alone
          a write is clamped to the reset value, now 11      (no underflow after a write of 2)
DR-51     ``OFFSET_i`` held three of the offset's four bits;  tx_reset (the up set restarted on offsets
          both fields are now four bits                       read back after reversals), ahb
DR-50     a waiting lane's four-bit slot compare let it join  symmetric (a lane six words late, and a
          up to eight codewords late; a flag now keeps the    lane held out by ``CTRL.ENABLE`` at 0 for
          matched slot                                        about ten codewords)
DR-48     with ``CTRL.ENABLE`` at 0 a waiting lane held back  symmetric (600 ppm with a lane held out,
          every drop; it now does so only while the enable    started near the high mark)
          is 1
DR-70     a lane whose writer had stopped counted in the low  lockloss (a header lost on the first skip
          mark's test and brought a repeat; it is now left    codeword of a group)
          out
========= =================================================== ===========================================

The failing lines, one or two a fault:

.. code-block:: text

   DR-65  skew       DROP_REPEAT 01000100 after CREDITS written to 7 while the sets ran, 00000000 before, no change expected
   DR-65  join_late  port B: no skip dropped at the first skip group after the join repeat for lane 2 (3380 ns), so the level stays a codeword above minimum fill
   DR-69  ahb        register 1c (CREDITS 5 clamps to the floor): expected 0000000a under mask ffffffff, read 00000005
   DR-51  tx_reset   up set restart on read-back offsets, round 0: lane 2 fed again 469.2 ns after the release, 307.2 ns allowed
   DR-51  ahb        register 48 (OFFSET_2 programmed, none in force): expected 0000000d under mask ffffffff, read 00000005
   DR-50  symmetric  lane 3 six words late: its partner lane 7 first forwards codeword 52, expected 48, the first data codeword after the skip group at 46 repeated for it
   DR-50  symmetric  lane 2: joined on codeword 212 after CTRL.ENABLE rose at set codeword 205, expected at the next boundary (data codeword 208 at the latest)
   DR-48  symmetric  port B: no skip dropped in 19128 ns with lane 3 held out by CTRL.ENABLE at 0, lane 2 15 words ahead and 7.17 words of drift
   DR-70  lockloss   port A: DROP_REPEAT 01000000 after 00000000, 1 repeats for the group at codeword 539 that lane 4 left at with a fill of zero
   DR-70  lockloss   port A: latency 51.50 ns from lane 5 after lane 4 left at skip codeword 539, over the 30.0 ns limit

The DR-69 line was taken while the floor was still 10. A testbench variant
whose transmit FIFO pointer synchronizers take two more cycles each then
held the rate with 11 credits and not with 10, so the reset value and the
floor became 11 (buffer rules, section 6.3). The same variant showed DR-71:
after a set start with the write pointer's crossing two cycles slow, the
first header misses the restarted boundary and the set keeps a codeword of
extra latency. DR-71 is open.

DR-48 is checked near the high mark. A direct run of the 240 us that 600
ppm takes to fill the buffer does not fit the bench's time, so lane 2
relocks 15 words ahead of lane 3 and the set restarts two to four words
below the high mark, where the drift reaches it in a few microseconds.

DR-70 is checked at ``START_FILL`` 5. At 3 the level tested at the leave
still counts the lane's last two words, so the reader of release 1.4 made no
repeat at the default seed or seeds 1 to 12, and the check would pass on it.

2. Testbench faults
===================

Two faults of the bench were fixed. In the lockloss run at ``+seed=5``
(DR-68) the lane lost the header of a skip codeword, and its filler equals
that codeword, so the leave shows only at the next data codeword, which the
checker's wait of three codewords did not reach. The design meets the
interface specification, section 6, and the checker now holds the partners
to every codeword before the lost one and waits for the next data codeword.
A scratch copy of the RTL in which the lane leaves one codeword early fails
it:

.. code-block:: text

   lane 0 (from lane 4): expected data seq 45 (codeword 185), seen idle seq 45

The payback check of the join_late run (DR-66) now takes the drops from the
latest join repeat on. It still fails on the join debt mutant of release 1.3
(a ``join_debt`` that never counts):

.. code-block:: text

   port A: 0 skips dropped after 1 repeats for lane 4 rejoining at its own skew, so the set stays 16 words above minimum fill

``make sim-seeds`` runs every run at the bench's own seed and at seeds 1 to
12 (``runs/seeds.rst``).

3. Layout of the top
====================

The top was laid out again from the release 1.5 netlist with the flow of
the top's area and power run record, section 6: the SRAM clock script keeps
its own target, so the branch balance aims at the partitions' registers
again (DR-64); the SRAMs are hung after the balance and each is judged
again with the others in place; the partition insertion record is grown by
the slew at the partition pin; the regional gates are ``ICGx4``; and the 20
spare flops are ``SDFHx1`` scan flops on the ungated core_clk branch,
stitched into the chain of their nearest core_clk scan flop (DR-57). The
setup repair keeps 35 ps in hand. At 45 ps it buffered one SRAM gate
enable of this netlist with 540 cells, and the layout reached 14,271 placed
cells against the goal of 14,200 (sign-off's goals check, its own folder):

.. code-block:: text

   fail placed_cells: 14271 (at most 14200)

The goals were written before the first layout of the release (the area and
power plan, section 5) and were not changed. At 30 ps the layout met every
goal but hold at FF (+6.0 ps against +6.1 ps), and at 35 ps it met all of
them. The lane's routed DEF rebuilt byte for byte that of run 42 (sha256
``3c3df707bac81f86...``).

The table compares the whole runs of this release with those of release
1.4, and the top's goals.

========================== ============== ============== ==============
Figure                     Run 43         Run 45         Goal
========================== ============== ============== ==============
Synthesized cells          11,016         11,276
Placed cells               13,898         13,783         at most 14,200
Hold cells                 786            485            at most 1,000
Cell area (um2)            1,942.9        1,953.6        at most 1,990
Power (mW)                 93.73          93.73          at most 105
Setup, func SS (ps)        +59.2          +77.1          at least +38.4
Hold, func FF (ps)         +9.1           +7.3           at least +6.1
SLVT share                 9.55%          10.43%         at most 25%
IR drop, top VDD           1.18%          1.18%          2.0%
Lane power (mW)            6.121          6.1221         at most 6.121
========================== ============== ============== ==============

The top's SI hold chains, counted by ``make hold-chains-retimer`` in shift
mode at FF, fell from 301 (319 buffers) to 291 (294 buffers), and the ends
that fail without their chain from 70 to 55. The free branch now sits
within the halves at FF, so fewer hops from it into a half need a chain.

The clock report of the release build (``make clock-report``, run by
``make signoff``) gives the figures below. The free branch's mean lies
within the two halves' registers at both corners.

.. code-block:: text

   block      16835     16     314.4     391.6     376.4     77.2      100      595  pass
   free within halves: mean 365.7 in 362.9 to 379.7, mean -2.8 and -9.5 over down and up, ends -2.4 and -8.0 over theirs  within
   block      16835     16     176.8     229.7     219.0     52.9      100      595  pass
   free within halves: mean 213.5 in 203.8 to 215.9, mean +3.2 and +0.1 over down and up, ends +1.4 and +4.3 over theirs  pass

Each SRAM's lead over its partition's earliest register is given below,
against the planned 45 ps at SS. The levels on offer lie 10 to 20 ps
apart, and extraction moves each SRAM by up to 12 ps, so the lead is met
as a range (specification, section 9.1). SRAM 2 has the least lead.

========= ===== ===== ===== ===== ===== ===== ===== =====
Lead (ps) 0     1     2     3     4     5     6     7
========= ===== ===== ===== ===== ===== ===== ===== =====
SS        60.1  54.6  25.2  46.3  57.0  46.2  50.7  39.0
FF        39.4  35.9  16.9  26.6  38.2  32.6  34.1  22.3
========= ===== ===== ===== ===== ===== ===== ===== =====

4. Sign-off
===========

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` in a clean
clone of commit 124b904 built both levels and judged them in 4,980 s (runs
44 and 45). The verdicts, the last lines and the mutant survivors are in
the release notes (``doc/release.rst``, section 10) and the mutant record
(``runs/mutants.rst``, section 9):

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN retimer (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of commit b8cdc43, with the same design and layout
inputs, ended SIGNOFF FAIL at the lane on its power goal and was stopped in
the top's run. ``make views check-views`` passed on that build, whose routed
DEFs equal those of runs 44 and 45 byte for byte.

5. Not run, and open
====================

* The lane's power at the workload rose from 6.121 to 6.1221 mW with its
  layout unchanged; the cause within the workload was not read.
* The top's mutants miss their bar by one (25 of 30 against 26).
* DR-71 is open, and the slow synchronizer variant is a trial build, not a
  committed run.
* ``signoff run --release`` was not run, as items are open.
* The review's finding that a lane can leave in the cycle its loss is
  flagged, before the low mark's test sees it, was read from the RTL and
  not simulated; the reader trails the writer by at least ``START_FILL``
  words, so no run reached it.
