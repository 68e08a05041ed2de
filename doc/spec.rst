===========================
Laramie-RTM specification
===========================

1. Design
=========

Laramie-RTM is the datapath of a USB4 v2 retimer in ASAP7. It has two ports
(A and B) of four lanes each. Each lane is one differential pair that either
receives or transmits, and the retimer forwards 64-bit words from the
receiving lanes of one port to the transmitting lanes of the other through a
1.0625 GHz core. A lane carries one 64-bit word per 625 MHz PHY cycle
(40 Gb/s), so the wide direction of the asymmetric configuration carries
120 Gb/s. The core carries each lane's word in 10 of every 17 core cycles.

Each lane is a hardened partition, placed eight times. It contains the PHY
receive and transmit registers, codeword framing lock and alignment, the clock
crossings into and out of the core domain and the direction control. The top
holds one elastic buffer SRAM per lane, lane-set deskew, the port-to-port
crossbar, the transition sequencer that reverses lanes in traffic, and an
AHB-Lite register slave. The ports and registers are specified in the
Laramie-RTM interface specification, and integration is described in the
Laramie-RTM integration notes.

1.1 Levels and instances
------------------------

The design has two levels, listed below.

=========== ============= ======================================================
Level       Module        Instances
=========== ============= ======================================================
Partition   ``lane``      ``u_lane0`` to ``u_lane3`` (port A, south to north),
                          ``u_lane4`` to ``u_lane7`` (port B, south to north)
Top         ``retimer``   one
=========== ============= ======================================================

Lane ``i`` of the top is lane ``i`` of every bus below it, and its word
occupies bits ``64i+63:64i`` of every 512-bit bus. Port B lanes are the same
block placed mirrored about the vertical axis. The top instantiates ``lane``
with no parameter override, so every lane has the same netlist.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has eleven clocks, listed below with their constraint names. Every
pair of clocks is asynchronous, and every clock is within 300 ppm of its
nominal frequency.

============================ =============================== ============== ============ ==================
Clock                        Top port                        Lane port      Period (ns)  Uncertainty (ps),
                                                                                         setup / hold
============================ =============================== ============== ============ ==================
``core_clk``                 ``core_clk``                    ``core_clk``   0.9412       30 / 8
``rx_clk_0`` to ``rx_clk_7`` ``rx_clk[7:0]``                 ``rx_clk``     1.600        40 / 8
``tx_clk_a``                 ``tx_clk_a`` (lanes 0 to 3)     ``tx_clk``     1.600        40 / 8
``tx_clk_b``                 ``tx_clk_b`` (lanes 4 to 7)     ``tx_clk``     1.600        40 / 8
``hclk``                     ``hclk``                        none           5.000        150 / 10
============================ =============================== ============== ============ ==================

``core_clk`` comes from the core PLL and is the main clock. ``rx_clk[i]`` is
recovered by the PHY of lane ``i``. ``tx_clk_a`` and ``tx_clk_b`` come from
the transmit PLL of each port. ``hclk`` is the fabric clock of the register
slave.

2.2 Resets
----------

Each clock domain has its own active-low reset, listed below. A reset is
asserted asynchronously and released through a two-flop synchronizer
(``rst_sync``) in its own domain. Only the two flops of each ``rst_sync``
have an asynchronous clear, because no ASAP7 scan flop has one. Every other
flop is reset synchronously from the synchronized reset, and ``test_mode``
makes each ``rst_sync`` pass its raw input through.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Synchronized
     - Distribution
   * - ``core_rst_n``
     - once, in ``u_core_rst_sync`` at the top
     - every core flop of the top, and each lane's ``core_rst_n`` pin through
       one register stage. The copy of each half's region also reaches the
       ``tx_port`` of the port that the half feeds, which synchronizes it into
       ``tx_clk`` (section 5.2)
   * - ``rx_rst_n[i]``
     - inside lane ``i``
     - the rx flops of that lane
   * - ``tx_rst_n_a``, ``tx_rst_n_b``
     - once, in the port's ``tx_port``
     - the tx flops of the port's four lanes through a register in
       ``tx_port`` and one at each lane's input, so that they leave reset on
       the same ``tx_clk`` edge
   * - ``hresetn``
     - once, at the top
     - the hclk flops of ``ahb_regs`` and ``reg_cdc``

Every clock crossing (each ``cdc_fifo`` and the register bridge ``reg_cdc``)
takes the resets of both of its domains, and the reset state of each side
reaches the other side through a two-flop synchronizer. While a side holds
it makes no transfer, forces its flag (empty on the read side, full on the
write side) and keeps its pointer synchronizer clear.

In a ``cdc_fifo`` a reset raises its side's request, which stays up until
the other side acknowledges it, so even a short reset completes the
exchange. The other side clears its pointers on the edge on which it raises
the acknowledge, and the requesting side clears its own when it sees the
acknowledge. A side holds while it is in reset, while it requests, while it
sees a request and until it sees the acknowledge of its own request fall.
In ``reg_cdc`` each side holds while it is in reset or sees the other side's
reset, and it clears its toggle only while it also sees the other side
holding. In both, a pointer or toggle changes only while the other side's
copy of it is held clear, so both ends leave the hold cleared and the flags
stay empty and full until both sides are out of reset. Note that a pointer
that is cleared on one side alone changes several Gray bits at once, so no
reset length could repair it.

A reset of one domain alone has the effects below. Every other domain runs
on, and no port accepts a transfer while the logic behind it is in reset.

``core_rst_n``
   Clears the sequencer, the buffers, the crossbar, the core registers and
   the core side of every lane. Every regional gate enable is reset to open.
   Every lane crossing holds, so the receive side of each lane drops its
   words and every transmitter sends its own idle codewords (section 4.4).
   Each ``tx_port`` ignores the restart toggle while it sees the core reset,
   so the port phase runs on and no codeword is cut short. In the
   asymmetric configuration lanes 2 and 6 are turned as in a reversal
   (section 6.7). Both are disabled at the reset, ``lane_dir`` shows the
   symmetric directions from the reset's 16th ``core_clk`` edge, once lane
   2's output is zero, and both lanes are then enabled in their new
   direction, all within the reset's minimum length.
   The register slave answers every core register access with ERROR, and
   ``BRIDGE`` reads 0, until the bridge has recovered. The core side of the
   bridge gives no acknowledge while it is in reset, and the hclk side
   refuses one from the moment it sees the core reset state. An access in
   flight therefore ends in ERROR unless it ends within the time given in
   the Laramie-RTM interface specification, section 6. After release the
   configuration is symmetric and no set runs until ``CTRL.ENABLE`` is
   written to 1.

``rx_rst_n[i]``
   Clears the framer and aligner of lane ``i`` and holds its receive
   crossing. The PHY words presented while the rx side is in reset are
   discarded. The buffer writer of that lane stops, and its set runs on
   without it. After release the lane hunts for lock and rejoins its set as a
   reversing lane does (section 6). A transmitting lane ignores its
   ``rx_rst_n``, apart from holding its unused receive crossing.

``tx_rst_n_a``, ``tx_rst_n_b``
   Clears ``tx_port`` and the transmit side of the port's four lanes, and
   holds their transmit crossings. The reset reaches the output registers
   through ``rst_sync``, the register in ``tx_port`` and the lane's input
   register, so the port's ``phy_tx_data`` is zero from the third ``tx_clk``
   edge after the assertion. The core sees the crossings holding and stops
   feeding the port's transmitting lanes at once, and their credit counters
   are loaded again. The set that feeds the port is then left with no fed
   lane, so it stops. Its lanes stay members and their writers run on, and the
   other set runs on untouched. After release the port's codeword phase starts
   at the first ``tx_clk`` edge after the release, and the transmitters send
   their own idle codewords until the set starts again. The set starts as at
   any set start, with new offsets, its start fill and a restart of the port
   phase, so the latency and fill afterwards are those of a set start. The
   times are given in section 6.5.

``hresetn``
   Clears the hclk side of the register slave and of the bridge. The core
   registers keep their values, and a core access that was in flight is
   abandoned on both sides. While ``hresetn`` is low the slave drives
   ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, as the AHB-Lite protocol
   requires. Its output flops are reset synchronously, so this holds from the
   first ``hclk`` edge at which ``hresetn`` is low. A transfer that starts
   before the slave has left reset, in the two ``hclk`` cycles after
   ``hresetn`` rises, is held with wait states until the slave is out of reset
   and is then performed. It is captured in flops that ``hresetn`` clears at
   the ``hclk`` edge without the synchronizer, the only flops other than a
   synchronizer's that a raw reset reaches. This is safe because the AHB
   protocol releases ``hresetn`` synchronously to ``hclk`` (AMBA AHB Protocol
   Specification, section 7.1.2), so these flops sample it as a timed input.

Each reset's minimum length is given below in cycles of the slowest clock that
it reaches. It covers the longest chain of clocks, pipeline stages and
handshakes that the reset must clear: the synchronized reset reaching every
flop of its own domain (including the regional gates opening), the reset state
crossing into each partner domain (three cycles of the partner clock, one for
phase and two for the synchronizer), the partner's hold state being registered
and crossing back, and the pointers clearing. The minimum is at least one and
a half times that chain, rounded up to one codeword (16 cycles) for the PHY
clocks and to whole cycles of ``hclk``. Every clock of the domains that a
reset reaches must run during the reset. A crossing whose far clock is stopped
(the unused receive crossing of a transmitting lane whose PHY gives no
``rx_clk``) stays held until that clock runs.

=============== =================== ============================================= ================= ===================
Reset           Slowest clock       Longest chain                                 Chain (ns)        Minimum length
=============== =================== ============================================= ================= ===================
``core_rst_n``  ``hclk``            3 core + 4 hclk (bridge) + 4 core             26.6              8 hclk (40 ns)
``rx_rst_n[i]`` ``rx_clk[i]``       1 rx + 4 core + 4 rx                          11.8              16 rx (25.6 ns)
``tx_rst_n_*``  ``tx_clk_*``        3 tx + 4 core + 4 tx                          15.0              16 tx (25.6 ns)
``hresetn``     ``hclk``            1 hclk + 4 core + 4 hclk                      28.8              9 hclk (45 ns)
=============== =================== ============================================= ================= ===================

After the later release a ``cdc_fifo`` side leaves its hold once its request
has been acknowledged and it has seen the acknowledge fall, which takes two
trips through the synchronizers. ``stat_ready`` of a lane (and ``BRIDGE[0]``
for the register bridge) is the sign that a crossing has left its hold.

2.3 Modes
---------

There are two modes. In ``func`` mode ``scan_en`` and ``test_mode`` are held
at 0. It covers both lane configurations, so the configuration registers are
not held constant in timing analysis. In ``shift`` mode ``scan_en`` and
``test_mode`` are held at 1, every clock root runs at 10.0 ns (100 MHz), the
reset synchronizers are bypassed and all ten regional gates are forced open
through their test enable, which the top drives from ``scan_en``.

3. Lane configurations
======================

The link runs in one of the two configurations below. The up direction is
from port B receivers to port A transmitters, and the down direction is from
port A receivers to port B transmitters. Lanes 2 and 6 reverse between the
configurations, and every other lane keeps its direction.

=================================== ==== ==== ==== ==== ==== ==== ==== ====
Lane                                0    1    2    3    4    5    6    7
                                    A0   A1   A2   A3   B0   B1   B2   B3
=================================== ==== ==== ==== ==== ==== ==== ==== ====
Symmetric (two up, two down)        TX   TX   RX   RX   RX   RX   TX   TX
Asymmetric (three up, one down)     TX   TX   TX   RX   RX   RX   RX   TX
=================================== ==== ==== ==== ==== ==== ==== ==== ====

A lane set is the receiving lanes of one direction. The down set is lanes 2
and 3 (symmetric) or lane 3 (asymmetric), and the up set is lanes 4 and 5
(symmetric) or lanes 4, 5 and 6 (asymmetric). The crossbar connects each
transmitting lane ``j`` to receiving lane ``sel[j]`` of the other port, where
``sel[j]`` is a two-bit index within that port. The reset map is the
identity (``sel[j] = j mod 4``), which pairs A0 with B0 and so on. Any
permutation within a lane set can be programmed. A map that selects a lane
that does not receive in the configuration in force gives idle codewords on
that transmitter.

4. Codeword framing
===================

4.1 Codewords
-------------

A lane stream is a sequence of 16-word codewords. Bit 0 of a word is the
first bit on the line, so bit ``b`` of word ``n`` is stream bit ``64n+b``.
The first word of each codeword is a header with the format below. Idle and
skip codewords carry 15 zero payload words, and data codewords carry 15
payload words.

======= ================== ==================================================
Bits    Field              Value
======= ================== ==================================================
31:0    marker             ``0xE54B1F0D``
39:32   sequence number    advances by one (modulo 256) on every data and idle
                           codeword, and a skip codeword repeats the last one
41:40   type               0 data, 1 idle, 2 skip (3 is not sent)
63:42   reserved           zero
======= ================== ==================================================

The framer and aligner recognize a header by its marker alone. The other
fields are checked where they are used.

4.2 Lock and alignment
----------------------

The PHY places the codeword boundary at any bit offset, and a word with
``phy_rx_valid`` low is not part of the stream. ``phy_rx_valid`` is low for
one cycle at a time, and each such cycle counts against the receive clock's
300 ppm (section 4.3) in every 2,048 words, as a clock offset would. The framer holds the last two
words as a 128-bit window (the newer word in the upper half) and compares
bits ``o+31:o`` with the marker for every offset ``o`` from 0 to 63 on every
``rx_clk`` cycle. A match at offset ``o`` means that a header starts at bit
``o`` of the older word.

While it has no lock, the framer follows one candidate. With no candidate,
the lowest matching offset of a window becomes the candidate with a count of
one. Exactly 16 words later a match at the candidate's offset increments the
count, and no match there drops the candidate. Matches at other places are
ignored. Lock is declared when the count reaches four, so four headers at one
offset with 16-word spacing are needed.

While locked, every word that carries the marker at the locked offset is a
header. A codeword is judged at its header or at its sixteenth word after the
last header, whichever comes first. It is good if a header arrives exactly 16
words after the last one, and bad otherwise, and any header restarts the word
count. Lock is lost after four bad codewords in a row, and the framer then
hunts again. A slipped word (one word lost or added by the PHY) therefore
costs one bad codeword and keeps lock. At the buffer, a header that arrives
early moves the write pointer forward to the next codeword boundary, and a
word that is not a header is never written at a boundary but dropped. Each
word skipped or dropped counts as an alignment error. Two words dropped in
a row mark the lane's header as lost, and the lane then leaves its set and
rejoins (sections 6.1 and 6.6).

The aligner takes the window at the locked offset, so each output word holds
bits ``o+63:o`` of the window and every header starts at bit 0. It flags
header words (``rx_hdr``) and the first word written after lock was gained
(``rx_first``). The first word written is the header that completed the
lock. No word is written while the lane has no lock.

4.3 Skip codewords and clock tolerance
--------------------------------------

Skip codewords come in groups of two, on every lane of a set in the same
place, and at most 126 other codewords lie between two groups, at the inputs
and at the outputs. The elastic buffer may drop one codeword of a group or
repeat one, and never drops both, so the output keeps this rule, also across
a change between a set's stream and a transmitter's own codewords (section
4.4). A transmit reset of a port is the one exception. Its output is zero
during the reset, and the run after the release is counted from the
release, with the first own group at boundary 62. At 300 ppm on each side
(600 ppm in all) the fill drifts by 1.2 words in 128 codewords (2,048 words),
which one dropped or repeated skip codeword corrects many times over.

A bit error on the link can break a group. A skip codeword that arrives
alone on every lane of a set is never dropped, because a drop needs the
second skip codeword of its group (section 6.4), so a drop that falls due
at it is made at the next group of two. It may be repeated, and it then
leaves the retimer as a group of two. When one lane loses the header of a
skip codeword, that lane leaves its set at the lost codeword and rejoins
(section 6.6), and its transmitting partner sends filler, which keeps the
skip type. The other lanes forward the group whole, with a repeat if one is
due, and no drop is made until the lane has rejoined. The ppm run of the
testbench sends lone skip codewords and cuts two groups by a lost header.

4.4 Idle codewords
------------------

A transmitter that has no codeword from the core sends its own idle
codewords on its port's codeword phase. ``tx_port`` keeps a 6-bit codeword
counter and marks the own skip places with ``tx_cw_skip``, and each
transmitter keeps an 8-bit sequence counter. Both counters are cleared by
the port's transmit reset and run at every codeword boundary of the port,
whatever the lanes send. An own codeword is a skip, repeating the sequence
number, at counts 62 and 63, at the first boundary after a codeword that
any transmitter of the port forwarded, and at the boundary that a set start
pulls in ahead of the set's first header (section 6.5). Every other own
codeword is an idle with the counter's sequence number, which advances
after each idle. All transmitters of a port therefore send the same
sequence numbers and skip places on their own codewords.

A lane that leaves the set's stream sends a skip first, and the set's first
header follows a skip, so a change between the set's stream and the own one
never lengthens the run between two skip groups beyond that of the set's
input (section 4.3).

While another lane of the same set carries data, a transmitter that is
joining sends filler codewords instead, which the core writes into its
transmit FIFO. A filler has the header of the set's codeword at the same
place, with its type changed to idle if it was data and kept if it was a
skip, and 15 zero payload words. The rules are in section 6.

A transmitter that runs out of words inside a codeword (an underflow, counted
in ``LANE_STAT_i``) sends zero for the rest of that codeword and starts again
at the next boundary.

5. Units
========

5.1 Lane partition
------------------

The lane partition contains the units below. Cell counts are estimates before
the clock tree and repair, at a FIFO depth of 16.

======================= =============== ========== ======================================================= ========
Unit                    Module          Domain     Function                                                Cells
======================= =============== ========== ======================================================= ========
Receive capture         lane_rx_capture rx         65 input registers at the outer edge                    70
Framer                  lane_framer     rx         64-offset marker search, lock, error counts             3,200
Aligner                 lane_aligner    rx         128-to-64 shifter, header flag, FIFO entry              700
Receive FIFO            cdc_fifo        rx, core   ``DEPTH`` x 66 bits (data, header, first)               3,000
Transmit FIFO           cdc_fifo        core, tx   ``DEPTH`` x 65 bits (data, header)                      3,000
Transmit output         lane_tx_out     tx         64 output registers, own idle codewords, underflow      300
Direction switch        lane_dir_ctl    core       direction, enables, flush, credits, status              300
======================= =============== ========== ======================================================= ========

Both FIFOs count their pointers over 2 x ``DEPTH`` states in a cyclic Gray
code that changes one bit at every step, the wrap included, so any even depth
is safe. Each pointer crosses through a two-flop synchronizer, and each flag
compares the synchronizer output, without decoding it, with a code held on
its own side (the local pointer, or for full the code ``DEPTH`` steps on).
The flags are conservative. Empty may stay asserted and full may stay
asserted for a few cycles after the other side has moved, and neither is ever
late (the RAG-SVA case study of an asynchronous FIFO black-box specification,
section 2.2.1, REQ-2 and REQ-7). A crossing may take 0, 1 or 2 extra cycles
of the capturing clock because of metastability, which the unit test draws
at random (Coverage of Meta-Stability Using Formal Verification in
Asynchronous Gray Code FIFO, abstract). The testbench draws them for every
synchronizer of the design (section 11).

An entry that the slower side writes or reads is returned to its flag at most
3 + e cycles of the faster clock and 1 + e cycles of the slower clock later,
where e is the extra synchronizer delay of up to 2 cycles, and the sum is
counted in whole cycles of the slower clock. The slower side therefore moves
in every cycle when ``DEPTH`` >= 4 + ceil(5 x Tfast / Tslow). At the lane's
clocks (0.9412 ns and 1.6 ns) this asks for 7 entries, and 8 entries hold the
rate for period ratios down to 1.25. ``DEPTH`` is even and from 8 to 24.
Its planned value was 16, and it is built at 24, the depth that comes
nearest the requirement's lane cell count. ``CREDITS`` is clamped to
``DEPTH`` (section 6.3). The transmit word rate needs 7 credits at the
nominal synchronizer delays, so it holds at every accepted depth, and the
workload run gives the same figures at depths 8, 16 and 24 (section 6.5).
Below a depth of 10 the credits do not cover the words that extra
synchronizer cycles can add to the credit loop. With the transmit pointer
crossings slow the rate therefore holds at depths 16 and 24 and not at 8,
where the transmitters underflow (``make sim-depths-slow``, table below).

========================= ============== ============== ==============
Crossings in the workload Depth 8        Depth 16       Depth 24
========================= ============== ============== ==============
Nominal                   40 / 120 Gb/s  40 / 120 Gb/s  40 / 120 Gb/s
Every one two cycles slow underflow      40 / 120 Gb/s  40 / 120 Gb/s
Buses two cycles slow     underflow      40 / 120 Gb/s  40 / 120 Gb/s
Controls two cycles slow  40 / 120 Gb/s  40 / 120 Gb/s  40 / 120 Gb/s
========================= ============== ============== ==============

The figures are one lane and the wide direction, from the workload run at
commit 0252d10. The latency was at most 22.58 ns at nominal delays, 28.98
ns with every crossing or the buses slow and 26.64 ns with the controls
slow.

While ``ctl_enable`` is 0 the lane is disabled, both FIFOs are held in reset
and the framer is idle. ``ctl_dir_tx`` changes only while the lane is
disabled. ``phy_tx_data`` of a receiving lane is zero.

5.2 Top
-------

The top contains the units below. Cell counts are estimates.

=================================== ================= ========== ==================================================== ========
Unit                                Module            Domain     Function                                             Cells
=================================== ================= ========== ==================================================== ========
Buffer write                        ebuf_write x 8    core       codeword-aligned write pointer, overflow             1,200
SRAM wrapper                        sram_128x64 x 8   core       ``fakeregfile_128x64``, a clock gate on each port    macro
Buffer read and deskew              ebuf_read x 2     core       set read pointer, lane offsets, skips, credits       3,000
Crossbar                            xbar              core       8 x 64-bit 4:1 select, output registers              2,500
Transition sequencer                seq               core       reversal and rejoin, gate enables, lane outputs      600
Transmit port                       tx_port x 2       tx         port transmit reset, codeword phase, restart         100
Register slave                      ahb_regs          hclk       AHB-Lite slave, hclk registers                       1,500
Register bridge                     reg_cdc           hclk, core request and acknowledge, ERROR while core resets     500
Core registers                      core_regs         core       register file of the core side                       (in ahb_regs)
Pipeline registers                  in the units      core       lane boundary, SRAM data                             2,000
=================================== ================= ========== ==================================================== ========

These estimates give about 11,000 cells a lane and 12,000 at the top, against
the requirement's 24,000 and 16,000. Clock gates (``clk_gate``), synchronizers
(``cdc_sync``, ``rst_sync``) and the SRAM stand behind wrappers.

The sequencer, the core half of the bridge, the core registers, the
crossbar's shadow map and the ``lane_dir`` and ``lane_state`` registers are on
the ungated trunk. The down region behind ``u_cg_down`` (west half) holds
``ebuf_write`` 0 to 3, SRAMs 0 to 3, ``u_ebuf_read_down`` and the crossbar
outputs to lanes 4 to 7. The up region behind ``u_cg_up`` (east half) is its
mirror image. Each gate enable is a sequencer flop reset to 1 (open).

The crossbar loads its 16 select bits from the shadow map on one edge. The
sequencer issues the apply pulse one cycle early, and the pulse is registered
again beside each transmitting lane's slice, so every select register changes
on the same edge.

``tx_port`` synchronizes its port's transmit reset and gives a codeword
strobe (``cw_start``) to its four lanes once every 16 ``tx_clk`` cycles. The
strobe is high in the cycle in which a codeword's first word must be
presented to the output register, so the word appears on ``phy_tx_data`` one
cycle later. No phase count is sent into core. Instead the set reader toggles
``restart`` at a set start, and ``tx_port`` synchronizes the toggle and
restarts its phase as section 6.5 gives. The core reset of the region that
feeds the port is synchronized beside the toggle, and the toggle is ignored
while that reset is seen. The reader clears the toggle only once it has seen
the reset for eight cycles, nine core cycles (8.5 ns) after the region reset
falls. The reset's crossing can take up to three ``tx_clk`` cycles (4.8 ns)
longer than the toggle's, one for the phase and two extra capturing cycles,
so ``tx_port`` always sees the reset before the cleared toggle and never
takes a core reset for a restart. The lane reset
``lane_tx_rst_n`` is registered in ``tx_port`` and again at each lane's
input, so the four lanes leave reset on one edge.

6. Elastic buffer and transitions
=================================

.. include:: buffer.rst

7. Latency
==========

Latency is counted from the ``rx_clk`` edge that captures the PHY word
holding the word's last bit to the ``tx_clk`` edge that launches the word on
``phy_tx_data``, with ``START_FILL`` at its minimum and every lane offset
zero. The budget is given below with the asynchronous phases at
their worst.

=================================================== ============ ========
Stage                                               Cycles       ns
=================================================== ============ ========
Receive capture, aligner writing the FIFO entry     2 rx         3.2
Receive FIFO synchronization into core, read reg.   3 core       2.8
SRAM write from the lane's read register            1 core       0.9
Start fill                                          3 words      4.8
SRAM read, crossbar, output register                2 core       1.9
Lane transmit input register                        1 core       0.9
Transmit FIFO write                                 1 core       0.9
Transmit FIFO fill, output register included        5 words      8.0
Port phase alignment residual                       1 tx         1.6
Total                                                            25.0
=================================================== ============ ========

The requirement's bound is 30 ns, so 5.0 ns is kept in hand. The lane's
transmit input register was added for timing at the lane boundary and is
counted here. The testbench fails any forwarded word whose latency exceeds
30 ns under these conditions, and the workload run's measured mean and
maximum are given in section 6.5. The testbench counts from the time at
which it drives the PHY word, half an ``rx_clk`` cycle (0.8 ns) before the
capturing edge, so its figures lie 0.8 ns above the count defined here. No
stage may be added on this path without a new budget. The codeword phase wait
and the first read's timing that keep the last two rows are set in
section 6.5.

The budget holds every crossing at its nominal delay. Each may take up to
two more cycles of its capturing clock (section 5.1). On the path that sets
the latency, the receive FIFO's write pointer adds up to two core cycles
(1.9 ns) and the restart toggle up to two ``tx_clk`` cycles (3.2 ns). The
restarted boundary waits for each lane's first header and the word behind
it (section 6.5), so a slow transmit FIFO write pointer moves the boundary
instead. The reference model's worst case over every crossing delay and
clock phase is 29.75 ns, with the receive crossing two cycles slow. A start
that the sequencer holds for one or two core cycles adds that time, and
with the receive and toggle crossings slow it reaches 30.69 or 31.63 ns in
the model (design review, DR-74).

8. Floorplan
============

The floorplan generator computes every size below from the synthesized
netlists, and the Laramie-RTM floorplan document gives its exact rounding,
pin order and grids. The figures here are estimates from the unit cell
counts of section 5 and set the first floorplan.

8.1 Lane partition
------------------

The partition core is 1:1.5 (height to width) at 58% starting utilization,
counted with every flop as its scan flop (SDFHx1, 0.3645 um2, against
0.2916 um2 for DFFHQNx1). Its height is a whole number of 0.27 um rows, and a
margin of 1.08 um on each side gives the outline.

.. math::

   H = \sqrt{A / (0.58 \times 1.5)}, \qquad W = 1.5\,H

============================================== ============= =============== ===============
Case                                           A (um2)       Core (um)       Outline (um)
============================================== ============= =============== ===============
Unit estimate, 11,000 cells at 0.23 um2        2,500         53.7 x 80.2     55.9 x 82.4
Requirement's estimate, 24,000 cells           5,450         79.1 x 118.8    81.3 x 121.0
============================================== ============= =============== ===============

Counting scan flops matters here. About 2,560 flops a lane gain 0.073 um2
each when swapped, about 187 um2 or 13%, which would take a partition sized
without them from 58% to about 66%.

Port A lanes use the partition as drawn and port B lanes use it mirrored
about the vertical axis, so the outer edge is west for port A and east for
port B. The outer edge holds the PHY pins of both directions in bit order,
with ``rx_clk`` and ``rx_rst_n`` at the middle of the receive bits and
``tx_clk``, ``tx_rst_n``, ``tx_cw_start``, ``tx_cw_idle``, ``tx_cw_skip``,
``tx_start_ready`` and ``tx_forwarding`` at the middle of the transmit bits, so that the port
registers need no long clock branch. The inner edge holds ``core_clk`` at
its middle and every other pin (core-side words, control, status and
scan). The north and south edges have no pins. The
partition routes on M1 to M5, and its supply pins are its M5 straps.

8.2 Die and spine
-----------------

The outline is a rectangle. Port A partitions stack on the west edge and port
B partitions on the east edge, lane 0 and lane 4 southmost. A 4 um strip
between each partition and the die edge holds the PHY pins in lane order.
The partitions of a stack are separated by 8 um channels (the requirement
allows 12 um at most), and 4 um strips on the south and north edges hold the
top's pins. The centre spine holds the top.

Each half of the spine holds a column of four SRAMs with, from the partition
toward the centre, a 4 um gap, the SRAM (8.36 um wide) and 3 um of room for
the hold buffers in front of its pins, and 6 um is kept at the centre for the
``core_clk`` trunk and its gates. The spine is the wider of that column
figure and the width that holds the top's cells at 58% beside the SRAM
keep-outs. The die sizes at the unit estimate are below, and
the sizes from the current netlists are given in the Laramie-RTM floorplan
document, section 6.

=================== ======================================================= =============
Dimension           Derivation                                              um (estimate)
=================== ======================================================= =============
Spine width         2 x (4 + 8.36 + 3) + 6, larger than the area figure     36.7
Height              2 x 4 + 4 x 55.9 + 3 x 8, rounded up to 2.16 um          257.0
Width               2 x (4 + 82.4) + 36.7, rounded up to 0.432 um            209.5
=================== ======================================================= =============

The west half of the spine is the down region. It holds port A's four SRAMs,
their buffer writers and read logic, and the crossbar outputs toward port B.
The east half is the up region and its mirror image. Crossbar outputs are
registered at the height of their transmitting lane and cross the spine to
that lane's inner edge.

The top's pins are placed as below.

=============== ==============================================================
Edge            Pins
=============== ==============================================================
West, east      each lane's PHY pins, ``rx_clk[i]`` and ``rx_rst_n[i]`` at the
                height of the partition's own pins. ``tx_clk_a`` and
                ``tx_rst_n_a`` (west), ``tx_clk_b`` and ``tx_rst_n_b`` (east)
                at the middle of the port's stack
South           ``core_clk`` at the centre, and ``core_rst_n``, ``lane_dir``,
                ``lane_state``, ``scan_en``, ``test_mode``, ``scan_in`` and
                ``scan_out`` along the spine
North           ``hclk``, ``hresetn`` and the AHB-Lite signals along the spine
=============== ==============================================================

The ``lane_dir`` and ``lane_state`` registers are placed beside their pins,
``tx_port`` beside its port's ``tx_clk`` pin, and ``ahb_regs`` near the
north edge. The top routes to M7 and crosses the partitions only on M6 and
M7.

8.3 SRAM placement
------------------

Each SRAM (8.36 x 33.6 um, every signal pin on one 33.6 um edge) is centred
on its partition's height with its pin edge facing the spine centre. Port A's
SRAMs are therefore placed mirrored (MY) and port B's unmirrored (R0). Each
SRAM is clocked ahead of the registers that drive it (section 9.1), so that
its 50 ps of input hold needs few hold cells, and those fit in the 3 um room
in front of the pins. The SRAM's timing model is typical-only (0.7 V, 25 C,
218 ps clock to output), so every timing figure through an SRAM is an
estimate.

9. Clocking and power
=====================

9.1 core_clk trunk and regional gates
-------------------------------------

``core_clk`` enters at the south centre and runs north along the spine centre
as a buffered trunk, routed with a double-width, double-spacing rule. Ten
regional gates (``clk_gate``, ICGx4 in the layout) sit at the trunk's taps.
``u_cg_lane0`` to ``u_cg_lane7`` feed the lanes' ``core_clk`` pins and sit
at the height of their lanes, and ``u_cg_down`` and ``u_cg_up`` feed the
two halves of the buffers and crossbar and sit at mid-height. The
sequencer, the bridge, the select distribution and the ``lane_dir`` and
``lane_state`` registers are on the ungated trunk. A lane's gate is closed only while the lane is disabled
with both FIFOs held in reset, and is opened before they are released.

Below its region's gate, each SRAM port has a clock gate of its own in the
SRAM wrapper, enabled by the port's read or write enable, because the SRAM
view charges its clock pin energy on every edge. The SRAM ignores an edge
whose enable is low, so the gate changes no function. The two gates of an
SRAM (ICGx4) sit beside its clock pins and hang through a clock buffer of
their own, or two in series, placed beside the driver of a net of the
region's tree, so that no tree net carries the wire to an SRAM. The SRAM's
lead is its clock's advance on the earliest register of its own partition,
which launches its write data. After extraction every lead must lie between
30 and 60 ps at SS and between 22 and 40 ps at FF, and at least 20 ps at FF
covers the SRAM's 50 ps of input hold. The levels of a region's tree lie 10
to 25 ps apart, so at the tree each level is tried with several sizes of
the SRAM's own buffer and of the second buffer, and the leads of each try
are read at both corners. Extraction moved the leads by up to 8 ps at SS
and 5 ps at FF against the tree's estimate, so the try kept is the one
whose leads lie deepest inside the two ranges, each narrowed by that
amount. No SRAM is clocked more than 60 ps ahead of its region's latest
register, so each region stays within its 80 ps of skew with the SRAMs
counted as sinks. The clock report judges every lead at SS and FF. The port
gate enables are the SRAM enables of the set writer and reader, timed
against the earlier SRAM clock, and the clock report judges each of them
with the regional gates.

The insertion delay and skew are budgeted below at SS. Insertion is counted
from the ``core_clk`` pin to every flop and SRAM clock pin, the lanes'
internal trees included.

================================================== ===============
Item                                               Budget (ps)
================================================== ===============
Trunk, pin to the farthest tap                     250
Regional gate                                      40
Below the gate (lane pin and lane tree, or region) 200
Insertion, total                                   490 (limit 595)
Tap-to-tap mismatch on the trunk                   30
Gate-to-gate variation                             10
Within a region (limit 80)                         60
Skew across the block (limit 100)                  100
================================================== ===============

Within its 200 ps, a lane's own tree from its ``core_clk`` pin is given
170 ps, with 60 ps of skew inside the partition.

9.2 Gate enable timing
----------------------

Each gate enable is launched by a sequencer flop at the trunk's end and
captured by a gate about 240 ps earlier in the tree. Its setup budget is
below (the flop and gate figures are estimates from the kit's typical
tables).

============================================== ==========
Item                                           ps
============================================== ==========
Period                                         941
Capture earlier than launch                    -240
Setup uncertainty                              -30
Clock to output of the launching flop          -45
Gate setup                                     -40
OCV, 5% of the 700 ps of unshared tree         -35
Left for wire and logic                        551
============================================== ==========

The enable logic is therefore one gate level, registered in the sequencer,
and the sequencer sits at the spine centre within 130 um of every gate (the
farthest gate is about 95 um away). Hold is met with 240 ps to spare because
the launch is late. Every enable meets setup and hold at SS and FF with
propagated clocks.

9.3 rx_clk and tx_clk
---------------------

``rx_clk`` and ``tx_clk`` trees are built inside each lane from its
outer-edge pin. Insertion must stay within 350 ps and skew within 80 ps,
counted from the partition pin, and the plan targets 150 ps. The port
registers are balanced with the rest of their domain, because a short
branch for them would break the 80 ps skew limit. Input hold from the pin is
met with delay cells. ``tx_clk_a`` and ``tx_clk_b`` enter at the middle of
their port's stack, clock ``tx_port``, and reach the four partition pins
balanced within 10 ps, with a budget of 60 ps from the die pin. The PHY
data budgets count from the clock pin, and ``lane_dir`` and ``lane_state``
count from the mean ``core_clk`` arrival (Laramie-RTM interface
specification, section 2).

9.4 Power grid and IR drop
--------------------------

Each lane has M1 and M2 rails on every row and vertical M5 straps, which
are its supply pins. The top adds horizontal M6 and vertical M7 straps over
the whole die, dropped onto the lanes' M5 straps, and M5 straps over each
SRAM, dropped onto the SRAM's M4 supply pins. The static drop limit of 3% per
rail is shared between the levels, since their drops add, as below.

================== ========== ======================= ==========================
Level              Share      Drop at 0.63 V (mV)     Covers
================== ========== ======================= ==========================
Lane               1.0%       6.3                     M1 to M5 inside the lane
Top                2.0%       12.6                    M5 to M7, SRAM straps,
                                                      spine cells
Total              3.0%       18.9
================== ========== ======================= ==========================

Each SRAM is counted at 3 mW, 24 mW for the eight. Because the SRAMs sit
together in the spine, the top's straps are densest over the spine. The drop
is computed with the activity of the testbench's workload run.

10. Scan
========

Every flop except those of ``cdc_sync`` and ``rst_sync`` becomes a scan flop
after the floorplan, and the chains are stitched by placement. The top's 20
spare flops are scan flops too. Each is clocked by the ungated ``core_clk``
branch, holds its data input low and sits on the ``core_clk`` chain of its
nearest ungated scan flop, so that a metal-only change that uses one keeps
every flop on a chain. A chain stays
within one clock domain and holds at most 600 flops, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage. Each lane has 8
chains with their ports on its inner edge, and the top has 16. Chains are
shared among the domains in proportion to their flop counts, with at least
one chain for each domain that has flops. The top ports are
``scan_in[79:0]`` and ``scan_out[79:0]``, where chain ``k`` of lane ``i`` is
bit ``8i+k`` and the top's chains are bits 64 to 79. In RTL ``scan_out`` is
tied low and ``scan_in`` is not read.

Shift runs at 100 MHz on every root with ``scan_en`` and ``test_mode`` at 1.
The regional gates are open, the reset synchronizers pass their inputs
through, and each reset input must be held high while shifting.

11. Verification
================

The Python reference model (``model/retimer_model.py``) predicts each
transmitting lane's codeword stream from the receive streams and the
configuration, keeping order and alignment and allowing the skip drops and
repeats of section 4.3. It also follows one port's restart cycle by cycle
with the extra cycles of each crossing (section 6.10). The self-checking
testbench compares the design with the model's rules and runs the cases
below. A unit test of ``cdc_fifo`` runs at depths 8, 12 and 24 with random
clock ratios.

=============== ================================================================
Run             Case
=============== ================================================================
workload        sustained asymmetric traffic, prints ``FIGURE wide_gbps``,
                ``FIGURE lane_gbps`` and ``FIGURE latency_ns`` and fails below
                40 Gb/s a lane or 120 Gb/s wide
symmetric       traffic in the symmetric configuration, a lane that joins
                its running set late, and a crossbar map applied in traffic;
                a lane six words late that joins at its first repeat, a lane
                held out by ``CTRL.ENABLE`` at 0 past its matched slot that
                joins at the next boundary once the enable rises, skips
                dropped at 600 ppm while a lane is held out, and each set
                stopped by a reset of all its receivers while ``CTRL.ENABLE``
                is 0, which must forward again once the enable rises
reversal        reversal in both directions in traffic, zero output skew in a
                set and no gap on the lanes that keep their direction
skew            lanes locking on different codewords of an idle start, then
                ``CREDITS`` and ``START_FILL`` written while both sets run,
                with no skip drop or repeat allowed, and the down set
                restarted at ``START_FILL`` 31 with lane 2 40 words behind
                lane 3, which must start 28 words deeper than at 3
ppm             receive clocks +300 ppm in the down direction and -300 ppm
                in the up direction, each against the opposite offset at its
                transmit port, skip spacing at the outputs
lockloss        lock loss on words without headers and rejoin, a slipped
                word, counters cleared by a write, bad codewords counted
                on every receiving lane of the asymmetric configuration
                while the sets run, and a header lost on the first skip
                codeword of a group, for which no repeat is allowed
slip_repeat     four slipped words on lane 5 three codewords apart with no
                rejoin between them, from each word of the codeword in turn,
                then every codeword of the set compared across its lanes
ahb             every register, ERROR cases, accesses during each reset,
                each kind of access in the first and in the second ``hclk``
                cycle after a bus reset, bad codewords counted on every
                receiving lane of the symmetric configuration, each lane's
                count cleared alone by a write, the ``CREDITS`` clamp and
                the four-bit ``OFFSET_i`` fields; sign-off runs these steps
                at the start of the resets run
resets          the steps of ahb; then, from a new power-on reset, each reset
                alone in mid-traffic, each receive reset starting
                inside a codeword, a skip as the first own codeword of each
                transmitter whose set stops inside a data codeword at lane
                3's receive reset or at the core reset, no word that reached
                a lane before its
                receive reset ended forwarded afterwards, a ``CREDITS`` write
                of 2 with no underflow after it, and an underflow flagged and
                cleared after a pause in a lane's valid words; then, from a
                new power-on reset, each reset at its minimum length in
                traffic, all resets together from a random point of traffic,
                and the core and bus resets in each cycle of a register
                transfer; lane 4's receive reset starting at words 1 to 3 of
                a codeword
tx_reset        each port's transmit reset alone at its minimum length in
                traffic at random phases and at every word of the codeword
                phase, the set stopped and started again within its time,
                no underflow counted, latency and rate of the words forwarded
                afterwards, prints ``FIGURE tx_a_latency_ns`` and the like;
                the up set restarted on offsets read back after reversals,
                in five rounds or more
join_late       a lane that joins after the running lanes, a lane that
                rejoins at a programmed offset after lock loss on words
                without headers, a reversal whose new receiver gets no
                lock, and lane 4 rejoining the up set at its own skew, whose
                join repeat the next skip group pays back, with the latency
                bound after it; a join after ``START_FILL`` is written keeps
                the set's value, and the next start takes the new one; lanes
                3 and 2 in turn rejoining one word behind the other at six
                phases of ``tx_clk_b``, each join repeat paid back at the
                first skip group after it, then no drop or repeat and the
                latency bound for 60 codewords
slow_crossings  the lanes' crossings alone random from power-on through a
                set start on both ports; then, from a second power-on, the
                crossings random through a set start on both ports, a late
                join, a lock loss, a reversal and a transmit reset, then
                slow through a restart of both sets and a rejoin, then both
                sets restarted with the buses slow and with the controls
                slow; after each step 30 codewords of both ports within the
                latency bound and compared across each set, each join repeat
                paid back and no other skip decision
join_credits    both sets started after a core reset on each ``CREDITS`` value
                written before ``ENABLE``, from the reset value to ``DEPTH``
                (11, 13, 16 and 24 at depth 24, with both transmit clocks a
                quarter period later at each value, and 8 four times at depth
                8); on each set a lane rejoins one word behind the other and
                then at its own skew, the lanes taking turns, and each join
                repeat must be dropped at the first skip group after it, with
                ``DROP_REPEAT`` counting what the port carried and no transmit
                underflow, then no drop or repeat and the latency bound for 30
                codewords; ``make sim-depths`` also runs it at depths 8 and 24
hold_drops      the symmetric configuration with ``XBAR_APPLY`` written back
                to back, each set in cycles of a restart, its receive clocks
                300 ppm slow and its transmit clock 300 ppm fast up to a
                repeat, then the reverse up to a drop, at skip spacings of
                3, 2 to 4 and 5 to 20; no own codeword in the set's stream
                and no underflow, at least five drops on each port
=============== ================================================================

The hold_drops run takes about 220 us of traffic, so it runs in ``make
sim-depths`` at depths 8 and 24 and not in the sign-off list.

The synchronizer wrappers contain a model of their resolution time, which
only a build with ``CROSSING_DELAY`` defined compiles, so no netlist holds
it. The testbench build defines it. Each new value of a synchronizer, and
each reset release, reaches the output as many extra capturing cycles late
as the mode below gives. A later value never passes an earlier one, so a
Gray pointer moves as one bus. Every run keeps the nominal mode except
slow_crossings, and ``+crossings=MODE`` holds a run at one mode from
power-on. The reset release monitors of the testbench accept two extra
edges for each synchronizer in the path whenever the mode is not nominal.

=========== ===================================================================
Mode        Extra capturing cycles of each transition
=========== ===================================================================
nominal     none
random      0, 1 or 2, drawn from the run's seed for each transition
slow        2 on every crossing and reset release
buses       2 on crossings of three bits or more (FIFO pointers, lane status)
controls    2 on crossings of one or two bits and on reset releases
lanes       0, 1 or 2 on the lanes' synchronizers as in random, none elsewhere,
            as in a gate-level run of the top; set by the run, not by
            ``+crossings``
=========== ===================================================================
