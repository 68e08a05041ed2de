======================================
Laramie-RTM interface specification
======================================

1. Ports of the top
===================

The top module ``retimer`` has the ports below. Lane ``i`` of a 512-bit bus
is bits ``64i+63:64i``, and lane ``i`` of an 8-bit bus is bit ``i``. Budgets
are for ``func`` mode and are explained in section 2.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 18 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function and budget
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.9412 ns, south centre
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_clk``
     - in
     - 8
     -
     - recovered receive clock of each lane, 1.600 ns
   * - ``rx_rst_n``
     - in
     - 8
     - async
     - receive reset of each lane, active low
   * - ``tx_clk_a``, ``tx_clk_b``
     - in
     - 1
     -
     - transmit clock of port A (lanes 0 to 3) and port B (lanes 4 to 7),
       1.600 ns
   * - ``tx_rst_n_a``, ``tx_rst_n_b``
     - in
     - 1
     - async
     - transmit reset of each port, active low
   * - ``hclk``
     - in
     - 1
     -
     - register clock, 5.000 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - register reset, active low
   * - ``phy_rx_data``
     - in
     - 512
     - ``rx_clk[i]``
     - received words. Input delay 1.040 ns max and 0.120 ns min from the
       ``rx_clk[i]`` pin
   * - ``phy_rx_valid``
     - in
     - 8
     - ``rx_clk[i]``
     - word valid, same budget as ``phy_rx_data``
   * - ``phy_tx_data``
     - out
     - 512
     - ``tx_clk_a``, ``tx_clk_b``
     - transmitted words, zero while the lane receives. Output delay 1.040 ns
       max from the port's ``tx_clk`` pin, and 0.100 ns of hold at the PHY
   * - ``lane_dir``
     - out
     - 8
     - ``core_clk``
     - 1 while the lane transmits. Output delay 0.420 ns from the mean
       ``core_clk`` arrival
   * - ``lane_state``
     - out
     - 16
     - ``core_clk``
     - bits ``2i+1:2i`` give lane ``i``'s state (section 4.3). Same budget as
       ``lane_dir``
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_haddr[7:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs. Input delay 2.250 ns
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs. Output delay 2.250 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in ``func`` mode, 1 in ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80
     - chain's clock
     - chain ``k`` of lane ``i`` is bit ``8i+k``, the top's chains are bits
       64 to 79. Input and output delay 4.0 ns against the 10.0 ns shift
       period

The AHB-Lite port has no HBURST or HPROT, which a register slave does not
use. The reset inputs other than ``hresetn`` are asynchronous. Each goes to
the asynchronous clear of its synchronizer's two flops, so it has no budget.

``hresetn`` is asserted asynchronously and released synchronously to a
rising edge of ``hclk``, as the AMBA AHB Protocol Specification requires of
HRESETn (section 7.1.2, Reset). Its release is therefore timed as an
ordinary AHB input, with the budget of the other AHB inputs. Besides its
synchronizer, it clears the register slave's capture of an early transfer
at the ``hclk`` edge (section 4.2). Its minimum length is 9 ``hclk``
cycles (Laramie-RTM specification, section 2.2).

2. Timing budgets
=================

The PHY data budgets count from the clock pin, because ``rx_clk`` arrives
with the data from the PHY and ``tx_clk`` goes to the PHY directly. What is
left inside the block is given below at SS.

====================== ============================================================== ==========
Port                   Derivation                                                     Left (ns)
====================== ============================================================== ==========
``phy_rx_*`` setup     1.600 - 1.040 - 0.040, plus the capture flop's insertion       0.520
``phy_rx_*`` hold      0.120 - 0.008, less the capture flop's insertion               0.112
``phy_tx_data`` setup  1.600 - 1.040 - 0.040, for insertion, clock to output, wire    0.520
``phy_tx_data`` hold   0.100 + 0.008, to be exceeded by insertion and clock to output 0.108
``lane_*``             0.941 - 0.420 - 0.030, from the mean ``core_clk`` arrival      0.491
``ahb_*``              5.000 - 2.250 - 0.150, inside for each direction               2.600
====================== ============================================================== ==========

Note that 65% of the PHY period is spent outside the block, so the ``rx_clk``
and ``tx_clk`` insertion delay competes directly with the first and last
register stages. The input hold is met with a few delay cells between the pin
and the capture flop.

The ``lane_dir`` and ``lane_state`` budget counts from the mean ``core_clk``
arrival, because the PHY's control registers are on the chip's balanced
``core_clk`` tree. Counted from the clock pin, the 0.420 ns output delay would
leave 0.491 ns for about 0.450 ns of insertion plus clock to output and wire.

3. Ports of the lane partition
==============================

The partition module ``lane`` has the ports below. Core-side inputs and
outputs are registered beside their pins inside the lane, except
``tx_credit``, which comes from the transmit FIFO's read pointer
synchronizer through one compare so that the credit loop is a core cycle
shorter (specification, section 6.3). Each has a budget of 0.50 ns outside
the lane (input or output delay, counted from the ``core_clk`` arrival at
the lane's registers). ``tx_rst_n``, ``tx_cw_start``, ``tx_cw_idle`` and
``tx_cw_skip`` have an input delay of 0.80 ns in the ``tx_clk`` domain, and
``tx_start_ready`` and ``tx_forwarding`` have an output delay of 0.55 ns,
derived below. The
PHY ports have the budgets of section 2, counted from the lane's own clock
pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - from the regional gate ``u_cg_lane<i>``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - registered copy of the top's synchronized core reset (synchronous)
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - receive clock and its asynchronous reset, outer edge
   * - ``tx_clk``
     - in
     - 1
     -
     - port transmit clock, outer edge
   * - ``tx_rst_n``
     - in
     - 1
     - tx
     - synchronous transmit reset from ``tx_port``, registered once at the
       input
   * - ``tx_cw_start``
     - in
     - 1
     - tx
     - high in the cycle in which a codeword's first word must be presented
       to the output register. The word appears on ``phy_tx_data`` one cycle
       later
   * - ``tx_cw_idle``
     - in
     - 1
     - tx
     - high with ``tx_cw_start`` at a boundary that a restart pulls in. The
       lane sends its own codeword from there and leaves a header at the head
       of its transmit FIFO for the restarted boundary
   * - ``tx_cw_skip``
     - in
     - 1
     - tx
     - high with ``tx_cw_start`` at a boundary whose own codeword is a skip
       (specification, section 4.4)
   * - ``tx_start_ready``
     - out
     - 1
     - tx
     - combinational, high while the lane does not transmit (receiving or
       disabled, as seen in ``tx_clk``) or while a header stands at the head
       of its transmit FIFO. ``tx_port`` ANDs it over its four
       lanes and holds the first boundary after a restart until it is high,
       for two cycles at most
   * - ``tx_forwarding``
     - out
     - 1
     - tx
     - registered, high while the lane sends a codeword from its transmit
       FIFO. ``tx_port`` ORs it over its four lanes
   * - ``phy_rx_data``, ``phy_rx_valid``
     - in
     - 64, 1
     - rx
     - PHY receive word and valid
   * - ``phy_tx_data``
     - out
     - 64
     - tx
     - PHY transmit word
   * - ``ctl_enable``
     - in
     - 1
     - core
     - 0 disables the lane. Both FIFOs are held in reset and the framer is
       idle
   * - ``ctl_dir_tx``
     - in
     - 1
     - core
     - 1 to transmit, 0 to receive. Changed only while ``ctl_enable`` is 0
   * - ``rx_data``, ``rx_hdr``, ``rx_valid``, ``rx_first``
     - out
     - 64, 1, 1, 1
     - core
     - words read from the receive FIFO, registered. ``rx_hdr`` marks a
       header. ``rx_first`` marks the first word after lock was gained
   * - ``tx_data``, ``tx_hdr``, ``tx_valid``
     - in
     - 64, 1, 1
     - core
     - word into the transmit FIFO, registered at the input and written one
       cycle later. ``tx_hdr`` marks a header. A word is sent only with a
       credit, so the FIFO is never full when written
   * - ``tx_credit``
     - out
     - 1
     - core
     - one-cycle pulse for each transmit FIFO entry read by the transmitter,
       as seen in core (at most one a cycle)
   * - ``stat_ready``
     - out
     - 1
     - core
     - both FIFOs of the active direction are out of reset on both sides
   * - ``stat_locked``
     - out
     - 1
     - core
     - framing lock, synchronized
   * - ``stat_hdr_err``
     - out
     - 1
     - core
     - pulse for each bad codeword while locked
   * - ``stat_underflow``
     - out
     - 1
     - core
     - pulse for each transmit underflow
   * - ``stat_tx_empty``
     - out
     - 1
     - core
     - the transmit FIFO is empty as seen in core and the transmitter sends
       its own idle codewords
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chain's clock
     - scan chains, tied low and not read in RTL

``tx_start_ready`` is combinational in the lane and is taken by ``tx_port``
in the same ``tx_clk`` cycle, so both levels share that cycle. The header bit
in it comes from a transmit FIFO entry written on ``core_clk``. Like every
FIFO word, that path is bounded at one ``core_clk`` period (0.941 ns) without
clock latency, and here the bound covers the lane and the top together, so
it binds before the 1.6 ns period does. The output delay is the top's part of
that bound, derived at SS in the table below.

====================== ============================================================== ==========
Part                   Basis                                                          ns
====================== ============================================================== ==========
Top, wire              lane pin to ``tx_port``, up to 0.23 mm. ``tx_cw_start`` took   0.21
                       0.21 ns over the same route the other way (run 45)
Top, logic and setup   four-lane AND, first-boundary wait, select into nine           0.18
                       registers and their setup, estimated from ``tx_port``
Lane                   header bit of the head entry through the one-hot select,       0.26
                       empty flag and port buffer, by the synthesis estimate
Spare                  0.941 - 0.21 - 0.18 - 0.26, split evenly                       2 x 0.15
Output delay           the top's part, 0.21 + 0.18 + 0.15, rounded up                 0.55
====================== ============================================================== ==========

The lane keeps 0.391 ns of the bound and 1.010 ns (1.600 - 0.550 - 0.040) for
the same output's paths from its ``tx_clk`` registers. In the layouts of
release 1.6 (runs 47 and 48) the lane's part was 0.264 ns and the top's
0.216 ns, wire and setup included, and the path met the bound with 0.46 ns
to spare in flat timing.

``tx_forwarding`` leaves a lane register in ``tx_clk`` and crosses no clock.
It takes the same output delay of 0.55 ns, since ``tx_port`` ORs it over
four lanes into a register as it ANDs ``tx_start_ready``, so the lane keeps
1.010 ns for it.

4. Port behaviour
=================

4.1 PHY receive and transmit
----------------------------

A word is taken on every ``rx_clk`` edge with ``phy_rx_valid`` high, and a
word with ``phy_rx_valid`` low is not part of the stream. There is no back
pressure. Words that arrive while the lane has no lock, is disabled or is in
receive reset are discarded. A receiving lane's stream must follow the
codeword rules of the Laramie-RTM specification, section 4.

After a lock loss or a receive reset, a lane rejoins its set on codewords
that arrive once it has regained lock. No word that arrived earlier is
forwarded after its transmitting partner has started to send filler, or
after its set has started again, whatever the receive FIFO held when the
reset came. A stale word would reach the next receiver out of order, behind
the filler that stood in for it, so the link partner depends on this.

A transmitting lane presents one word on every ``tx_clk`` cycle. Every
transmitter of a port starts its codewords on the same ``tx_clk`` cycle, and
every transmitter fed by one lane set sends the headers of one codeword of
the set on the same cycle, so the output skew within a set is zero. The
output keeps the skip rule of the specification, section 4.3, also across a
set's stop and start, because a transmitter's own codeword after a forwarded
one and before a set's first header is a skip (specification, section 4.4).
The words of a
forwarded codeword are exactly those received, apart from skip codewords
dropped or repeated, codewords damaged by a slipped word at the receiver,
and the rest of a codeword in which its source leaves the set, which is
filler, or zero when the source was the set's last running lane
(specification, section 6.6).
``phy_tx_data`` is zero while the lane receives or is disabled, and during a
transmit reset from the third ``tx_clk`` edge after the assertion. The words
launched on the first two edges can be non-zero.

4.2 AHB-Lite
------------

The register slave accepts word transfers (``ahb_hsize`` = 2) with
``ahb_htrans`` NONSEQ or SEQ, each treated as a single access. IDLE and BUSY
get a zero-wait OKAY. Accesses to ``ID`` and ``BRIDGE`` complete without wait
states. An access to a core register is carried through the register bridge
and takes at most 8 wait states. The slave gives the two-cycle ERROR response
for an address that is not in the map, for a size other than word, and for a
core register while ``BRIDGE[0]`` is 0. A write to a read-only register is
ignored with OKAY, and a read of ``XBAR_APPLY`` returns zero.

A transfer whose address phase falls in the two ``hclk`` cycles after
``hresetn`` rises is captured and held with wait states until the slave is
out of reset, and is then performed as above. A held access to ``ID`` or
``BRIDGE`` therefore takes 1 or 2 wait states, and one more if the reset
synchronizer takes an extra cycle to resolve.

4.3 Lane direction and state
----------------------------

``lane_dir[i]`` is 1 while lane ``i`` transmits. ``lane_state`` gives each
lane's state with the codes below. Both change only on ``core_clk`` edges
from registers beside the pins. ``lane_dir[i]`` changes only while lane
``i`` is OFF, 16 ``core_clk`` edges or more after ``lane_state[i]`` has
become OFF, by which time the lane's ``phy_tx_data`` is zero, and the lane
leaves OFF one edge after the change at the earliest. A transmitter is in
RUN only while its set feeds it and the receiving lane that the crossbar map
in force selects for it runs in that set. A transmitter that its set feeds
with filler, or that sends its own codewords while its set is stopped, is in
TRAIN.

====== ========= =============================================================
Code   State     Meaning
====== ========= =============================================================
0      OFF       disabled, both FIFOs held in reset, direction may change.
                 Every lane also reads OFF during a core reset, while the
                 transmitting lanes send their own idle codewords
                 (specification, section 2.2)
1      TRAIN     receiver hunting for lock or waiting to join its set, or
                 transmitter sending its own idle or filler codewords
2      RUN       receiver joined to its running set, or transmitter
                 forwarding its partner's codewords
3      DRAIN     lane 2 or 6 in the sequencer's drain of a reversal
                 (specification, section 6.7): the receiver that stops while
                 its buffer is read out, or the transmitter that stops while
                 it finishes its codeword. A receiver that lost a header
                 reads RUN until it leaves its set (specification, section
                 6.6)
====== ========= =============================================================

5. Register map
===============

The registers are 32 bits wide at the byte addresses below and take word
accesses only. The hclk registers are read in the register slave, and the
core registers through the bridge. Bits not listed read zero and ignore
writes. Counters saturate at their maximum.

=========== =============== ===== ============ =============== ==============
Address     Register        Side  Access       Reset           Section
=========== =============== ===== ============ =============== ==============
0x00        ID              hclk  RO           0x524D_0001     5.1
0x04        BRIDGE          hclk  RO           0x0000_0000     5.1
0x10        CTRL            core  RW           0x0000_0000     5.2
0x14        STATUS          core  RO           see 5.2         5.2
0x18        START_FILL      core  RW           0x0000_0003     5.3
0x1C        CREDITS         core  RW           0x0000_000B     5.3
0x20        LOCK_TIMEOUT    core  RW           0x0000_0400     5.3
0x24        XBAR_MAP        core  RW           0x0000_E4E4     5.4
0x28        XBAR_APPLY      core  WO           0x0000_0000     5.4
0x40 + 4i   OFFSET_i        core  RW           0x0000_0000     5.5
0x60 + 4i   LANE_STAT_i     core  RO, W clears 0x0000_0000     5.6
0x80        DROP_REPEAT     core  RO, W clears 0x0000_0000     5.6
=========== =============== ===== ============ =============== ==============

5.1 ID and BRIDGE
-----------------

``ID`` reads 0x524D_0001. ``BRIDGE[0]`` is 1 when core is out of reset and
the register bridge has recovered, and core registers can then be accessed.
It falls within 6 ``hclk`` cycles of ``core_rst_n`` being asserted, with
each synchronizer up to two cycles slow (specification, section 5.1), and
rises within 8 ``hclk`` cycles of both resets being released. With every
synchronizer two cycles slow, the resets run answers a write in flight 23.3
to 25.1 ns after the assertion.

5.2 CTRL and STATUS
-------------------

The fields of ``CTRL`` are below. A write takes effect at once, and the
rules for writes during a transition are in section 6.

====== =============== ==========================================================
Bit    Field           Function
====== =============== ==========================================================
0      ENABLE          1 lets sets start, lanes join and reversals start. 0
                       holds back set starts, joins and rejoins, the skip
                       repeats made for a waiting lane and new reversals.
                       Running sets run on, and their lanes keep writing. A
                       waiting lane then holds back no skip drop, so each
                       set keeps its level between its marks
1      ASYM            requested configuration, 0 symmetric, 1 asymmetric.
                       When it differs from the configuration in force while
                       ``ENABLE`` is 1, the sequencer reverses lanes 2 and 6
2      OFFSET_MANUAL   1 uses the programmed offsets of ``OFFSET_i`` for the
                       lanes of the next set start, 0 measures them. A lane
                       that joins a running set is measured in both cases
====== =============== ==========================================================

The fields of ``STATUS`` are below. After core reset it reads 0x00C3_0000
once the sequencer has enabled the lanes in the symmetric configuration,
with lock bits as the lanes find lock.

======= ==================== =====================================================
Bits    Field                Function
======= ==================== =====================================================
0       CONFIG               configuration in force, 0 symmetric, 1 asymmetric
1       BUSY                 a transition is running
2       FAIL                 the last reversal's wait for lock ended by time-out
                             or by a new request. Cleared when a reversal starts
3       DOWN_RUN             the down set is running
4       UP_RUN               the up set is running
15:8    LOCK                 framing lock of each lane
23:16   DIR                  ``lane_dir``, 0xC3 symmetric and 0x87 asymmetric
======= ==================== =====================================================

5.3 Buffer settings
-------------------

These settings take effect at the next set start. A running set, and every
lane that joins it, keep the values that the set started with. A stopped
set takes a new value once the credits of its last reads have come back,
and it does not start before then.

=============== ======= ========================================================
Register        Bits    Function
=============== ======= ========================================================
START_FILL      4:0     words that every lane of a set must hold past the
                        start codeword's header before reads start. The low
                        and high marks are set from it as the specification,
                        section 6.4, gives. A write below 3 sets 3
CREDITS         4:0     transmit credits of each lane. The reset value is 11,
                        or ``DEPTH`` where that is smaller, and covers the
                        credit loop (specification, section 6.3). A write is
                        clamped to the reset value at least and to ``DEPTH``
                        at most (specification, section 5.1), and the
                        register reads back the clamped value. Above 16, a
                        transmitter that a reversal adds to a running set
                        makes the set's reads wait at that boundary until
                        no lane has more than 16 words in use, so the
                        output skew within the set stays zero
                        (specification, section 6.3)
LOCK_TIMEOUT    15:0    wait for lock in a reversal, in units of 64 ``core_clk``
                        cycles. The reset value 1,024 gives about 61.7 us, and
                        0 waits for ever
=============== ======= ========================================================

5.4 Crossbar map
----------------

``XBAR_MAP[2j+1:2j]`` is the index, within the other port, of the receiving
lane that transmitting lane ``j`` takes. The reset value 0xE4E4 is the
identity. The map is applied by each reversal at its switch step and by a
write of 1 to ``XBAR_APPLY[0]``. Each half of the crossbar takes a new map at
the next codeword boundary of the set that it carries, so no codeword is
split. A write of 0 to ``XBAR_APPLY`` does nothing.

5.5 Lane offsets
----------------

``OFFSET_i[3:0]`` is the programmed read offset of lane ``i`` in codewords,
used when ``CTRL.OFFSET_MANUAL`` is 1. ``OFFSET_i[11:8]`` (read-only) is the
offset in force, programmed or measured, while lane ``i`` is read by its
running set, and zero otherwise: before its set starts, while it waits to
join, and from the core cycle after it leaves or its set stops. Both fields
are 4-bit two's complement counts from -8 to +7, and the programmed field
reads back as written. The register bridge samples the field in one core
cycle some cycles after the AHB transfer, so a read that starts within 20
core cycles of a leave or a join may return either value, and a read that
starts later while ``LANE_STAT_i`` shows the lane out of RUN returns zero.
Release 1.1 returns the last offset instead of zero once the lane has left
(design review, DR-43). A measure matches lanes within the skew given in the
specification, section 6.2, and a lane starts or joins only while its fill
at its offset lies in the range of section 6.5 and 6.6 of that document, so
that the codeword being written and the one being read stay inside the
128-word buffer. A lane whose measured or programmed offset puts it outside
that range is not joined and stays in TRAIN.

The offset in force is counted from the set's read pointer, which a start
places at the set's first lane r. At a start with ``CTRL.OFFSET_MANUAL``
set, lane r therefore reads 0 and lane k reads ``OFFSET_k - OFFSET_r``
modulo 16, which differs from ``OFFSET_k[3:0]`` whenever ``OFFSET_r`` is
not zero. A lane that joins later is measured against the same pointer, so
once lane r has left or rejoined, no lane need read 0. Only the differences
between lanes count, and offsets read from ``OFFSET_i[11:8]`` and written
back into ``OFFSET_i[3:0]`` start the set again with the same alignment.
This holds only until a lane of the set loses lock, is reset or loses a
header, because that moves the lane's slots (specification, section 6.2).
Writing offsets read before such an event is not allowed.

5.6 Counters
------------

The lane counters and flags are below. Any write to ``LANE_STAT_i`` clears
its counters and sticky flags whatever the data, and any write to
``DROP_REPEAT`` clears its four counters.

=============== ======= ========================================================
Register        Bits    Function
=============== ======= ========================================================
LANE_STAT_i     7:0     bad codewords while locked
LANE_STAT_i     15:8    alignment errors, words skipped or dropped by the
                        buffer writer (a header n words early adds n)
LANE_STAT_i     16      locked
LANE_STAT_i     17      buffer overflow, sticky
LANE_STAT_i     18      transmit underflow, sticky
LANE_STAT_i     21:20   ``lane_state`` of the lane
DROP_REPEAT     7:0     skip codewords dropped in the down set
DROP_REPEAT     15:8    skip codewords repeated in the down set
DROP_REPEAT     23:16   skip codewords dropped in the up set
DROP_REPEAT     31:24   skip codewords repeated in the up set
=============== ======= ========================================================

Each ``DROP_REPEAT`` count is raised once for every skip codeword that its
set drops or repeats (specification, section 6.4). The decision shows at
every transmitter fed by the set as a skip group sent with one skip codeword
fewer or one more than it was received with. Decisions are counted whatever
codewords the set carries. A set that starts while its lanes receive only
idle and skip codewords can drop and repeat before its first data codeword
leaves the port, for example the join repeats of a lane that arrives late
and the drops that pay them back, and these are counted too. The counts of
a set therefore equal the skip groups sent short or long at its port since
the last reset or write of ``DROP_REPEAT``, except for a decision whose skip
group a transmit reset of the port cuts off, which is counted and never
sent.

6. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
given below. Where the order is free, the testbench accepts either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SRAM read and write of one address in one cycle
     - The read data is undefined. The buffer never does this, because a
       read stays at least the low mark behind the write pointer and never
       takes the address written in the same cycle.
   * - AHB transfer while ``hresetn`` is low
     - None can start. The slave holds ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY.
   * - AHB transfer in the first two ``hclk`` cycles after ``hresetn`` rises
     - Held with wait states until the slave is out of reset, then performed.
   * - AHB access to a core register that starts while ``core_rst_n`` is
       low or ``BRIDGE[0]`` is 0, including the first cycle after the reset
       ends
     - ERROR. ``ID`` and ``BRIDGE`` answer normally.
   * - Core access in flight when ``core_rst_n`` is asserted
     - ERROR if the response ends more than 6 ``hclk`` cycles after the
       assertion, the time in which ``BRIDGE[0]`` falls (section 5.1). A
       response that ends sooner can be OKAY, and only for an access that
       core completed before its reset. Whether a write took effect is free,
       and core reset clears the register anyway.
   * - Core access in flight when ``hresetn`` is asserted
     - The access is abandoned. Whether a write took effect is free. The
       first access after ``hresetn`` is answered for itself alone.
   * - AHB access during ``rx_rst_n`` or ``tx_rst_n_*``
     - Performed normally. ``LANE_STAT_i`` shows the lane's state.
   * - Change of ``CTRL.ASYM`` during a transition, before the new receiver
       waits for lock
     - The request waits. When the transition ends, the sequencer compares
       ``ASYM`` with the configuration in force and reverses again if they
       differ, so only the last value written counts.
   * - Change of ``CTRL.ASYM`` while the new receiver waits for lock
     - The wait ends, ``STATUS.FAIL`` is set and the reversal back starts.
   * - Lock time-out
     - The wait ends and ``STATUS.FAIL`` is set. The new configuration stays
       in force, the new receiver keeps hunting and joins its set if it
       gains lock, and a reversal back may be requested.
   * - ``CTRL.ENABLE`` written to 0 during a transition
     - The transition switches the directions and applies the map, and the
       new receiver does not join until ``ENABLE`` is 1 again.
   * - ``CTRL.ENABLE`` written to 0 while a set runs
     - The set runs on with its running lanes. A lane that leaves does not
       rejoin, and a change of ``CTRL.ASYM`` starts no reversal, until
       ``ENABLE`` is 1 again. Skip drops and repeats go on as in a set with
       no waiting lane.
   * - ``CTRL.OFFSET_MANUAL``, ``START_FILL``, ``CREDITS`` or ``OFFSET_i``
       written during a transition or while a set runs
     - Used from the next set start. A lane that joins the running set
       takes the set's ``START_FILL`` and ``CREDITS`` and is measured.
   * - ``XBAR_APPLY`` written during a transition
     - Held until ``STATUS.BUSY`` falls, then applied as in section 5.4 with
       ``XBAR_MAP`` as it stands when it is applied. A map written after the
       ``XBAR_APPLY`` write, even after ``BUSY`` has fallen, is therefore the
       one taken. The transition itself applies ``XBAR_MAP`` as it stands at
       its switch step.
   * - ``XBAR_MAP`` written during a transition
     - The transition uses the value written before its switch step.
   * - Credit returned in the cycle in which one is taken
     - The credit count is unchanged.
   * - Counter cleared in the cycle in which it increments
     - The counter reads 1 afterwards, so no event is lost. A sticky flag set
       and cleared in one cycle stays set.
   * - Lock lost or receive reset on a lane of a running set
     - The lane stops writing at once. The set runs on without it, and its
       transmit partner sends filler codewords until the lane rejoins. If it
       was the set's last running lane, the set stops instead
       (specification, section 6.6).
   * - Transmit reset of the port that a running set feeds
     - The set stops, and its lanes stay members and keep writing. After
       the release the port sends its own idle codewords until the set
       starts again, with the latency and fill of a set start
       (specification, section 6.5). The other set runs on.
   * - Words without headers on a locked lane of a running set, a lost
       header among them
     - From the second such word in a row, the lane writes nothing more
       until it leaves its set. It leaves at the codeword boundary where the
       codeword without a header began, and its partner sends filler from
       there. The codewords before it are forwarded whole. The set runs on,
       and the lane is measured again and rejoins (specification, sections
       6.1 and 6.6). A single word added by the PHY moves no codeword, and
       the lane stays in its set.
