================================
Laramie-RTM design review record
================================

The plan was reviewed against the requirements before design work, and its
faults were fixed in the plan. The table below keeps each failing case, its
severity, the fix and the test or run that covers it. Rows DR-1 to DR-11 come
from the first review of the plan and DR-12 to DR-17 from the second. Rows
DR-18 to DR-22 were found while the specification was written, and DR-23 in
simulation of the RTL. Section numbers
refer to the Laramie-RTM specification unless the interface specification is
named.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Reads allowed only while a transmit FIFO holds fewer than 3 words.
       A word stays counted for at least 5.1 ns, so a FIFO streaming every
       1.6 ns always counts 3 or more, reads stop and the transmitter
       underflows. Throughput falls to about a third.
     - high
     - Reads are paced by credits taken at the SRAM read and returned when
       the FIFO read is seen in core. About 10.4 ns round trip needs 7
       credits, and the default is 8 (section 6).
     - workload throughput figures, ``cdc_fifo`` test at depth 8
   * - DR-2
     - Each transmitter framed idles from its own reset release. The first
       forwarded header waits up to 15 words for a boundary (48.8 ns at the
       worst phase), and lanes of one set leave with unrelated phases.
     - high
     - One transmit reset and one codeword strobe per port from ``tx_port``,
       with the phase crossed into core. Set starts and joins are timed to
       it (section 5.2, section 6).
     - workload latency at every start phase drawn, reversal output skew
   * - DR-3
     - The sequence number advanced only on data, so on an idle start every
       header carried the same number and skewed lanes got offset 0.
     - high
     - The number advances on data and idle and is repeated on skip.
       Reads start only on a header with a common number (section 4.1).
     - skew
   * - DR-4
     - A reset of one domain alone cleared a Gray pointer by several bits
       at once, so the far side read stale words. No length repairs it.
     - high
     - Every crossing takes both resets and clears both ends together.
       Minimum lengths in cycles of the slowest clock (section 2.2).
     - reset_alone, reset_min, reset_all
   * - DR-5
     - With core in reset and hclk running, a core register access waited
       for ever or completed falsely, and a stale acknowledge completed the
       first access after ``hresetn``.
     - high
     - Core reset state is crossed into hclk, accesses get ERROR until the
       bridge recovers, and both ends of the handshake reset together.
     - ahb
   * - DR-6
     - At ``DEPTH`` 24 a binary-reflected Gray count modulo 48 changes three
       bits at the wrap, so a capture could decode far from the truth.
     - high
     - Cyclic Gray code over 2 x ``DEPTH`` states, one bit per step, flags
       after decoding, ``DEPTH`` even (section 5.1).
     - ``cdc_fifo`` test at depths 8, 12 and 24, crossings check
   * - DR-7
     - A 2-word start fill did not cover 2.45 words of drift between skips
       spaced 256 codewords apart, and the write pointer could rewind behind
       the reader.
     - medium
     - Skip groups at least every 128 codewords, minimum ``START_FILL`` of
       3 words, write pointer that only moves forward (section 4.3).
     - ppm_plus, ppm_minus, lockloss
   * - DR-8
     - Dropping a whole skip codeword doubled the skip spacing seen by the
       next receiver.
     - low
     - Skips come in pairs and at most one of a pair is dropped
       (section 4.3).
     - ppm_plus, ppm_minus skip spacing at the outputs
   * - DR-9
     - Counted from the ``core_clk`` pin, the 0.420 ns lane state budget
       misses by 50 to 100 ps.
     - medium
     - None to the reference. The PHY's registers are on the chip's
       balanced tree, so the budget counts from the mean arrival, with the
       registers beside their pins (interface specification, section 2).
     - sign-off port timing and port skew
   * - DR-10
     - Swapping about 2,560 flops a lane to scan flops adds 13% of area, so
       a lane sized at 58% starts placement at about 66%.
     - medium
     - Sizes count every flop as its scan flop (section 8.1).
     - CI floorplan check of utilization
   * - DR-11
     - A short branch of ``rx_clk`` to the port registers gave about 110 ps
       of skew against the 80 ps limit.
     - low
     - Port registers balanced with their domain, input hold met with delay
       cells (section 9.3).
     - per-region clock report, sign-off port skew
   * - DR-12
     - A set start waited up to 25.6 ns for the port's next codeword
       boundary, against 1.6 ns in the latency budget.
     - high
     - The port's codeword phase is restarted at set start while all its
       lanes send idle, and later joiners keep that phase (section 6). A
       boundary of the old phase due in the three cycles before the
       restarted one is pulled in to the first cycle after the restart is
       seen, because suppressing it lengthened the idle codeword to as much
       as 19 words.
     - workload latency, join_late
   * - DR-13
     - The transmit FIFO filled from the 3-word start fill and left about
       1.5 words in the SRAM, below the drift allowance and the low mark.
     - high
     - The first read is timed so that the header waits the budgeted 5
       words in the transmit FIFO, and reads from an empty buffer are blocked
       during the first burst (section 6).
     - workload, ppm_minus
   * - DR-14
     - A lane joining later than the running lanes was read before it was
       written.
     - high
     - The joining lane's fill counts in the low-mark test, so skips are
       repeated until it is sufficient, and its reads start only when it
       holds ``START_FILL`` past a codeword boundary. The same applies to a
       rejoin after lock loss or receive reset (section 6).
     - join_late, lockloss, reset_alone
   * - DR-15
     - Idle codewords of a joining lane carried sequence numbers unrelated
       to the running lanes, so the next receiver deskewed it wrongly.
     - medium
     - While other lanes of the port carry data, the joining lane sends
       filler codewords with the set's numbers and skip places, written by
       core into its transmit FIFO (section 4.4).
     - join_late, reversal
   * - DR-16
     - A reversal hung for ever if the new receiver never gained lock.
     - high
     - A new request or the ``LOCK_TIMEOUT`` ends the wait, sets
       ``STATUS.FAIL`` and allows the reversal back (interface
       specification, section 6).
     - join_late
   * - DR-17
     - Deskew could match a data header with a skip header of the same
       sequence number and give a one-codeword error.
     - medium
     - Offsets are measured on data and idle headers only (section 6).
     - skew
   * - DR-18
     - Core reset clears the source of the phase restart toggle, which
       ``tx_port`` sees as a request, so a port restarts its phase in the
       middle of its own idle codewords and sends a short codeword.
     - low
     - ``tx_port`` ignores the toggle while it sees core in reset and takes
       its reference from the synchronized level when core leaves reset.
     - reset_alone (core reset, framing check at the transmit ports)
   * - DR-19
     - ``hresetn`` is released through a two-flop synchronizer, so a
       transfer in the first two ``hclk`` cycles after release would be
       completed with OKAY while the slave is still in reset.
     - medium
     - Such a transfer is held with wait states until the slave leaves reset
       and is then performed (section 2.2).
     - ahb (access in the first cycle after ``hresetn``)
   * - DR-20
     - A port that sends only its own idle codewords sent no skip codewords,
       so after 128 idle codewords the next receiver had no skip to drift on.
     - medium
     - Own idle streams carry a skip pair at codeword counts 62 and 63 of
       every 64, the same on every lane of the port (section 4.4).
     - skew (idle start), ppm_plus, ppm_minus skip spacing
   * - DR-21
     - ``OFFSET_i`` allows 7 codewords. A lane at offset 7 with the fill at
       its high mark needs 112 + 19 words plus the codewords being written and
       read, more than the 128-word buffer, so it overflows.
     - medium
     - The largest offset used is (80 - ``START_FILL``) / 16 codewords,
       rounded down (4 at the minimum fill). A lane beyond it is not joined
       (interface specification, section 5.5).
     - skew (largest skew drawn), ahb (programmed offset above the limit)
   * - DR-22
     - After a late slipped word the buffer writer wrote a word that is not
       a header at a codeword boundary, so the reader sent a codeword with no
       header on one lane of the set.
     - medium
     - A word that is not a header is never written at a codeword boundary.
       It is dropped and counted as an alignment error (section 4.2).
     - lockloss (slipped word both ways)
   * - DR-23
     - A running lane that receives words without headers keeps lock for
       up to four codewords. Its writer drops every payload word at the
       slot boundary, its fill stays at zero, and the whole set stops
       reading until the lock is lost, so every transmitter of the set
       sends its own idle codewords for two codewords.
     - high
     - The writer reports the lost header, and the lane leaves its set at
       the first boundary at which its fill is zero, as a drained lane
       does. Its partner sends filler until it rejoins (section 6.6).
     - lockloss (lane 4 on garbage), reversal (lane 2 without lock)
