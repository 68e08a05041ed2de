================================
Laramie-RTM design review record
================================

The plan was reviewed against the requirements before design work, and its
faults were fixed in the plan. The table below keeps each failing case, its
severity, the fix and the test or run that covers it. Rows DR-1 to DR-11 come
from the first review of the plan and DR-12 to DR-17 from the second. Rows
DR-18 to DR-22 were found while the specification was written, and DR-23 in
simulation of the RTL. Rows from DR-24 on record the changes to the
architecture made since, each worked through a concrete case in the same way.
Rows DR-44 to DR-50 come from the review of functional ECO 1 against the
specification, with the concrete cases named in each row, and DR-51 from the
ECO's testbench. Rows DR-52 to DR-60 come from the review of the release
1.3 area and power plan (the Laramie-RTM area and power document) and of its
first layouts against both specifications. Rows DR-61 to DR-63 are faults
of the flow and of the project's checks found while closing release 1.3,
and DR-64 to DR-68 were found in release 1.4. The fixes of release 1.5 to
DR-48, DR-50, DR-51 and DR-65 were reviewed against the specification and
the reversal protocol before their RTL was written, with a set start, a
join, a reversal, a lock loss, a receive reset and a transmit reset worked
through each, and the review's findings stand in those rows: a reload of the
buffer settings at a join (DR-65), a matched-slot flag set on equality alone
(DR-50) and a drop gated by the unregistered enable (DR-48) each failed a
case. DR-69 comes from the same review, DR-70 from the reference model,
DR-71 from a testbench variant with slow synchronizers, DR-72 from a
directed testbench case and DR-73 from the slow_crossings run. The fix of
DR-71 was reviewed before its RTL with a set start, a join, a reversal, a
lock loss, a receive reset and a transmit reset worked through it at
nominal crossings and at two extra cycles, and DR-74 to DR-77 come from
that review. DR-78 comes from the slow_crossings run at more seeds. DR-79
to DR-90, and the second case of DR-77, come from testbench runs of the
first release 1.6 candidate with inputs that the documents allow, and DR-91
from its gate-level runs. DR-92 comes from testbench runs of the second
candidate, and DR-93 and DR-94 from testbench runs of the third.
A fix column that starts with "Open" names a case that no change has closed
yet. The covering run is named for each row, and whether it passes is shown
only by the run itself. Section numbers refer to the Laramie-RTM
specification unless the interface specification is named.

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
     - Fixed. Reads are paced by credits taken at the SRAM read and returned
       when the FIFO read is seen in core (section 6.3). The default was
       raised later, see DR-24.
     - workload throughput figures, ``cdc_fifo`` unit test at depth 8
   * - DR-2
     - Each transmitter framed idles from its own reset release. The first
       forwarded header waits up to 15 words for a boundary (48.8 ns at the
       worst phase), and lanes of one set leave with unrelated phases.
     - high
     - Fixed. One transmit reset and one codeword strobe per port from
       ``tx_port``. No phase is crossed into core, and a set start restarts
       the port phase instead (DR-12). Joins keep that phase (sections 5.2
       and 6.5).
     - workload latency at every start phase drawn, and the check in every
       run that all framed transmitters of a port send headers on one cycle
   * - DR-3
     - The sequence number advanced only on data, so on an idle start every
       header carried the same number and skewed lanes got offset 0.
     - high
     - Fixed. The number advances on data and idle and is repeated on skip.
       Reads start only on a header with a common number (sections 4.1 and
       6.2).
     - skew
   * - DR-4
     - A reset of one domain alone cleared a Gray pointer by several bits
       at once, so the far side read stale words. No length repairs it.
     - high
     - Fixed. Every crossing takes both resets and clears both ends
       together through a request and acknowledge. Minimum lengths in cycles
       of the slowest clock (section 2.2).
     - resets (each reset alone, each at its minimum length, all together)
   * - DR-5
     - With core in reset and hclk running, a core register access waited
       for ever or completed falsely, and a stale acknowledge completed the
       first access after ``hresetn``.
     - high
     - Fixed. Core reset state is crossed into hclk, accesses get ERROR
       until the bridge recovers, and both ends of the handshake reset
       together. An access in flight at a core reset is covered by DR-32.
     - ahb, resets (core and bus reset in each cycle of a register
       transfer, access in the first cycle after each reset)
   * - DR-6
     - At ``DEPTH`` 24 a binary-reflected Gray count modulo 48 changes three
       bits at the wrap, so a capture could decode far from the truth.
     - high
     - Fixed. Cyclic Gray code over 2 x ``DEPTH`` states, one bit per step,
       the wrap included, ``DEPTH`` even. The flags compare the synchronized
       code with a code held on their own side (section 5.1, DR-27).
     - ``cdc_fifo`` unit test at depths 8, 12 and 24, sign-off crossing
       check
   * - DR-7
     - A 2-word start fill did not cover 2.45 words of drift between skips
       spaced 256 codewords apart, and the write pointer could rewind behind
       the reader.
     - medium
     - Fixed. Skip groups at least every 128 codewords, minimum
       ``START_FILL`` of 3 words, write pointer that only moves forward
       (sections 4.3 and 6.1).
     - ppm, lockloss (slipped word)
   * - DR-8
     - Dropping a whole skip codeword doubled the skip spacing seen by the
       next receiver.
     - low
     - Fixed. Skips come in pairs and at most one of a pair is dropped
       (sections 4.3 and 6.4).
     - ppm skip spacing at the outputs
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
     - Fixed. Sizes count every flop as its scan flop (section 8.1).
     - floorplan check of the placed lane's utilization in CI
   * - DR-11
     - A short branch of ``rx_clk`` to the port registers gave about 110 ps
       of skew against the 80 ps limit.
     - low
     - Fixed in the clock plan. Port registers balanced with their domain,
       input hold met with delay cells (section 9.3).
     - per-region clock report, sign-off port skew
   * - DR-12
     - A set start waited up to 25.6 ns for the port's next codeword
       boundary, against 1.6 ns in the latency budget.
     - high
     - Fixed in ``tx_port`` and the set reader. The port's codeword phase
       is restarted at set start while all its lanes send idle, and later
       joiners keep that phase (section 6.5). The boundary of the old phase
       is handled as DR-26 gives.
     - workload latency, join_late
   * - DR-13
     - The transmit FIFO filled from the 3-word start fill and left about
       1.5 words in the SRAM, below the drift allowance and the low mark.
     - high
     - Fixed in the set reader. The restart places the first boundary so
       that the header waits in the transmit FIFO, a read needs one word of
       fill, and the marks are tested on the fill plus the credits in use
       (sections 6.2, 6.4 and 6.5).
     - workload (no drop or repeat without a clock offset), ppm
   * - DR-14
     - A lane joining later than the running lanes was read before it was
       written.
     - high
     - Fixed in the set reader. Skips are repeated while a lane waits, and
       it joins only with its fill in range at a codeword boundary. The same
       applies to a rejoin after lock loss or receive reset (section 6.6),
       and pointers carry a wrap bit (DR-28).
     - symmetric (lane 3 joins late), join_late, lockloss, resets
   * - DR-15
     - Idle codewords of a joining lane carried sequence numbers unrelated
       to the running lanes, so the next receiver deskewed it wrongly.
     - medium
     - Fixed in the set reader. While other lanes of the port carry data,
       the joining lane sends filler codewords with the set's numbers and
       skip places, written by core into its transmit FIFO (sections 4.4
       and 6.3).
     - join_late, reversal, lockloss (filler on the partner)
   * - DR-16
     - A reversal hung for ever if the new receiver never gained lock.
     - high
     - Fixed in the sequencer. A new request or the ``LOCK_TIMEOUT`` ends
       the wait, sets ``STATUS.FAIL`` and allows the reversal back
       (section 6.7, interface specification, section 6).
     - join_late, reversal (request while lane 2 has no lock)
   * - DR-17
     - Deskew could match a data header with a skip header of the same
       sequence number and give a one-codeword error.
     - medium
     - Fixed in the set reader. Offsets are measured on data and idle
       headers only, on a target four numbers ahead (section 6.2).
     - skew, reversal (lane 3 a codeword ahead with skips after the target)
   * - DR-18
     - Core reset clears the source of the phase restart toggle, which
       ``tx_port`` sees as a request, so a port restarts its phase in the
       middle of its own idle codewords and sends a short codeword.
     - low
     - Fixed in ``tx_port``. The core reset of the region that feeds the
       port is synchronized beside the toggle, and the toggle is ignored
       while that reset is seen (section 5.2).
     - resets (core reset, framing check at the transmit ports)
   * - DR-19
     - ``hresetn`` is released through a two-flop synchronizer, so a
       transfer in the first two ``hclk`` cycles after release would be
       completed with OKAY while the slave is still in reset.
     - medium
     - Fixed in ``ahb_regs``. Such a transfer is held with wait states until
       the slave leaves reset and is then performed (section 2.2).
     - ahb, resets (access in the first cycle after ``hresetn``)
   * - DR-20
     - A port that sends only its own idle codewords sent no skip codewords,
       so after 128 idle codewords the next receiver had no skip to drift on.
     - medium
     - Fixed in ``lane_tx_out``. Own idle streams carry a skip pair at
       codeword counts 62 and 63 of every 64, the same on every lane of the
       port (section 4.4).
     - skew (idle start), ppm skip spacing
   * - DR-21
     - ``OFFSET_i`` allows 7 codewords. A lane at offset 7 with the fill at
       its high mark needs 112 + 19 words plus the codewords being written and
       read, more than the 128-word buffer, so it overflows.
     - medium
     - Fixed in the set reader. A lane starts or joins only with its fill at
       its offset in range, so one beyond it is not joined (sections 6.5 and
       6.6, interface specification, section 5.5).
     - skew (largest skew drawn), ahb (programmed offset above the limit)
   * - DR-22
     - After a late slipped word the buffer writer wrote a word that is not
       a header at a codeword boundary, so the reader sent a codeword with no
       header on one lane of the set.
     - medium
     - Fixed in ``ebuf_write``. A word that is not a header is never written
       at a codeword boundary. It is dropped and counted as an alignment
       error (sections 4.2 and 6.1).
     - lockloss (slipped word both ways)
   * - DR-23
     - A running lane that receives words without headers keeps lock for
       up to four codewords. Its writer drops every payload word at the
       slot boundary, its fill stays at zero, and the whole set stops
       reading until the lock is lost, so every transmitter of the set
       sends its own idle codewords for two codewords.
     - high
     - Fixed in ``ebuf_write`` and the set reader. The writer reports the
       lost header, and the lane leaves its set at the first boundary at
       which its fill is zero, as a drained lane does. Skip places are taken
       only from lanes whose header is written. Its partner sends filler
       until it rejoins (sections 6.1 and 6.6, interface specification,
       section 6).
     - lockloss (lane 4 on garbage), reversal (lane 2 without lock)
   * - DR-24
     - The credit round trip measured in the workload run is 13 to 18 ns,
       not the 10.4 ns of the plan, because the lane registers the transmit
       word before its FIFO and the credit after the pointer crossing. With
       the default of 8 credits the transmitters underflowed and each lane
       carried 9.5 Gb/s.
     - high
     - Fixed. The ``CREDITS`` reset value is 10 (sections 6.3 and 6.5,
       interface specification, section 5.3), and the latency budget counts
       the lane's transmit input register (section 7).
     - workload throughput figures
   * - DR-25
     - ``CREDITS`` is clamped to ``DEPTH``. At a depth of 8, inside the
       range that the requirement accepts, the clamp gives 8 credits, fewer
       than the round trip of DR-24 needs, so throughput would fall with the
       depth.
     - medium
     - Fixed in the core registers. The round trip of DR-24 was measured
       while each FIFO flag came from a decode register. With the flags of
       DR-27 the loop takes 7 credits and 6 fall short, so the clamp costs
       no rate at any accepted depth. The clamp stays, since a transmitter
       that waits for its boundary holds every word in use in its FIFO. The
       reset value of 10 was not clamped, and at a depth of 8 it overfilled
       every transmit FIFO at the set start and damaged a codeword on each
       lane. It is now clamped to the depth too (sections 5.1, 6.3 and
       6.5). Below a depth of 10 fewer than the 3 words that extra
       synchronizer cycles can take are left in the loop.
     - ``make sim-depths`` (workload at depths 8, 16 and 24), ``cdc_fifo`` unit test at
       depth 8
   * - DR-26
     - A phase restart at set start kept every boundary of the old phase
       and the restarted one. An old boundary that fell in the three cycles
       before the restarted one was suppressed, so the idle codeword in
       progress ran to 17 to 19 words and the next receiver counted a bad
       codeword.
     - medium
     - Fixed in ``tx_port``. Such a boundary is moved to the first cycle
       after the toggle is seen, while no transmit FIFO of the set yet holds
       its header. The next receiver sees one or two short idle codewords
       on each lane before the set's first data, and none is longer than 16
       words (section 6.5).
     - every set start in workload, symmetric, reversal, lockloss,
       join_late and resets (framing check, at most two short codewords a
       lane)
   * - DR-27
     - With the flags computed after a decode register, each side added a
       cycle to the round trip of a pointer. At a depth of 8 and the lane's
       clocks, with up to two extra synchronizer cycles, the slower side
       stalled, and the receive side, which has no back pressure, lost
       words.
     - high
     - Fixed in ``cdc_fifo``. Each flag compares the synchronizer output
       with a code held on its own side, without decoding it. The depth rule
       for full rate and the shorter receive crossing in the latency budget
       follow (sections 5.1 and 7).
     - ``cdc_fifo`` unit test at depths 8, 12 and 24 at the lane's clock
       ratio, sign-off crossing check
   * - DR-28
     - The buffer pointers had no wrap bit, so a joining lane more than a
       codeword behind the read address read as ahead and was joined onto
       words of the previous lap.
     - high
     - Fixed in ``ebuf_write`` and the set reader. Pointers have 8 bits, the
       SRAM address and a wrap bit, and a fill of 128 or more reads as behind
       (section 6.2).
     - join_late, symmetric (lane 3 joins late)
   * - DR-29
     - With the marks tested on the SRAM fill and one codeword apart, a set
       that had just started sat below the low mark and repeated a skip with
       no clock offset, and a repeat for a slow receive clock was followed by
       a drop at the next group.
     - medium
     - Fixed in the set reader. The marks are tested on the fill plus the
       credits in use and are a codeword plus four words apart (section 6.4),
       as the pointer model showed (section 6.9).
     - workload (no drop or repeat without a clock offset), ppm,
       ``make model``
   * - DR-30
     - A transmitter released at a reversal request stopped being fed at
       once, so the reversing lane's last codeword left cut short.
     - medium
     - Fixed in the set reader and the sequencer. A released transmitter is
       fed to the set's next codeword boundary, and the old transmitter is
       released only after the last codeword (section 6.7).
     - reversal (no word that lane 2 did not receive, last codeword whole)
   * - DR-31
     - ``CTRL.ENABLE`` written to 0 in traffic removed the running lanes from
       their sets, so both sets stopped and both ports restarted their phase,
       against the register description.
     - medium
     - Fixed in the sequencer and the set reader. Running lanes stay members
       and keep writing, and only set starts, joins and the repeats for a
       waiting lane are held back (interface specification, sections 5.2
       and 6).
     - reversal (``CTRL`` written to 0 in symmetric traffic)
   * - DR-32
     - A core register write in flight when ``core_rst_n`` was asserted got
       OKAY 20.8 to 25.5 ns after the reset, because an acknowledge still
       crossing was accepted after the reset state was seen.
     - medium
     - Fixed in ``reg_cdc`` and ``ahb_regs``. The core side gives no
       acknowledge on the first edge of its reset, and the ready flag falls
       straight from the synchronized core state. OKAY is allowed only for
       a response that ends within 4 ``hclk`` cycles of the reset
       (interface specification, section 6).
     - resets (core reset in each core cycle of a write crossing into
       core)
   * - DR-33
     - Four slipped words on lane 5, three codewords apart with no rejoin
       between them, left lane 5 rejoined one codeword ahead of lane 4, and
       lane 1 then sent data sequence 47 while lane 0 sent 46 to the end of
       the run.
     - high
     - Fixed in ``ebuf_write`` and the set reader. The slip that took a
       header left the writer dropping payload words at the boundary, and
       the next header was written one slot early. The writer cleared
       ``header_lost`` at that header, but lane 5's fill was 21 words after
       the repeats of an earlier join, so the reader reached the boundary
       only after the flag had gone and read on at the old offset. The
       writer now writes nothing while ``header_lost`` is set and the set
       reads the lane, so the lane leaves exactly at the lost codeword
       whatever its fill, and ``header_lost`` is set only on the second
       dropped word, which keeps a lane with one added word in its set. A
       lane that is measured or waits when its header is lost is measured
       again (sections 6.1 and 6.6). The reference model treats a lost
       header as a leave and rejoin.
       A lane 76 words ahead of its set then held its writer for five
       codewords, so seq 45 was written in the slot after seq 40, and the
       rejoin at the new offset read seq 40 one codeword before its match
       with a fill of 80 words, inside the join range. A waiting lane now
       joins only once its read address reaches its matched slot (section
       6.6).
     - slip_repeat (four slipped words three codewords apart, no rejoin
       between them), lockloss, model test of lost headers three codewords
       apart
   * - DR-34
     - The top buffered none of its ports, because the PHY strips had no
       rows (834 ports met logic or a partition pin with no buffer), and the
       filler left the sites of the SRAM hold-buffer blockages empty, so 25
       n-wells at the spine centre reached no tap.
     - medium
     - Fixed in the flow. The strips get rows with a tap at each end and an
       M5 supply pair, every input port gets a buffer that timing repair
       keeps, and the blockages are removed after global routing.
     - sign-off electrical and lvs on the top
   * - DR-35
     - A transmit reset alone, asserted in traffic, restarts the port's
       codeword phase at its release with no relation to the set that feeds
       the port. The set's next header waits up to 15 words in the transmit
       FIFO while the reads stall on credits, so the set keeps up to 24 ns of
       extra latency, or after a short wait its level lies below the low mark
       and a skip group is repeated with no clock offset.
     - high
     - Fixed in the set reader. A set runs only while it feeds a
       transmitting lane, so it stops when the reset holds the port's
       crossings and starts again as at any set start, which restarts the
       port phase for its first header (sections 2.2 and 6.5). In a probe
       of eight transmit resets the latency afterwards stayed at 22.5 to
       24.1 ns with no repeat, against 28.9 to 41.1 ns and a repeat before.
     - tx_reset (each port's transmit reset alone in traffic at its
       minimum length, latency and rate afterwards)
   * - DR-36
     - The register slave's early-transfer capture (``held``) sampled the
       raw ``hresetn`` on ``hclk`` without a synchronizer, under a crossing
       entry whose reason did not show that its release is safe.
     - medium
     - Fixed in the interface and constraints. ``hresetn`` is released
       synchronously to ``hclk``, as the AMBA AHB Protocol Specification
       requires (section 7.1.2), and is timed with the budget of the other
       AHB inputs (interface specification, section 1). The crossing
       entries for ``hresetn`` are removed, and no crossing remains.
     - sign-off crossings and timing on the top; bench ahb run with an
       access in the first and in the second ``hclk`` cycle after the
       release
   * - DR-37
     - The core_clk registers on the trunk's free tap were clocked at 293
       to 307 ps at SS and the latest regional sink at 407 ps, a block skew
       of 114 ps against 100. The free tree and the two buffer halves are
       built apart from the gated trees, so nothing lined them up.
     - medium
     - Fixed in the flow. After the trees are built, buffers are added in
       series at the root of the free tree and of each half while a stage
       brings its latest register at SS nearer the partitions' latest
       register (the partition pin's arrival plus the insertion that the
       lane's slow view reports), and every SRAM clock buffer is at least a
       BUFx10. Balancing the three trees only among themselves had left
       them 70 ps ahead of the partitions, at 100.3 ps of block skew.
     - ``make clock-report-retimer`` at SS and FF (run records
       ``top_balance.rst`` and ``top_strips.rst``, and the whole run)
   * - DR-38
     - The top placed 21,637 cells for 10,854 synthesized. Placement ran
       without the router settings that the tree stage reads and added
       5,320 buffers that served no limit, and hold repair after the tree
       and global route also padded ends that met the margin (1,580 buffers
       for 38 failing ends).
     - medium
     - Fixed in the flow. The router settings are read before placement,
       and hold repair touches only the ends that miss. The placed count
       fell to about 16,400 (``make placed-cells-retimer``).
     - run records ``top_balance.rst``; placed-cell breakdown of the whole
       run
   * - DR-39
     - Logic and hold buffers were placed in the PHY strips' rows (998 hold
       buffers and the port B transmit reset inverter), which the floorplan
       keeps for the port buffers. The macro placer also put halos of its
       own around the fixed partitions and SRAMs, which took the spine, and
       the rail beside each SRAM had no via up to the straps, so the top's
       static drop on VSS reached 2.75% beside SRAM 5 against 2%.
     - high
     - Fixed in the flow. Hard blockages cover the strip rows but for the
       taps and port buffers, the macro placer adds no halos, and the top's
       straps stop 1 um from an SRAM so that they reach the rail of the row
       cut 2 um from it. The drop fell to 1.61% on that layout.
     - ``make check-floorplan-retimer``; sign-off ir on the top (run record
       ``top_strips.rst`` and the whole run)
   * - DR-40
     - A transmit reset alone stopped the port's codeword phase at the first
       tx_clk edge after tx_rst_n fell, while its lanes take the reset two
       edges later. A lane still out of reset then met a header inside a
       codeword and counted an underflow in ``LANE_STAT`` (section 4.4
       counts one only when a transmitter runs out of words inside a
       codeword). The bench saw it at two seeds other than the default.
     - medium
     - Fixed in the RTL. The phase register of ``tx_port`` runs on until
       ``lane_tx_rst_n`` has fallen, so it stops on the edge at which the
       lanes take the reset. The release is unchanged.
     - tx_reset run, with transmit resets at every word position of the
       codeword phase
   * - DR-41
     - A waiting lane that arrives one word behind its set joins only after
       a skip group has been repeated for it (section 6.6). The set's level
       then sits about 29 words deep, below the high mark of 31, so no drop
       takes the extra codeword back and latency stays near 48 ns until the
       set restarts. The 30 ns bound is stated at minimum fill and holds
       again after a restart.
     - low
     - Fixed in functional ECO 1 (release 1.2). A join repeat leaves a
       codeword of debt, which a drop pays back at the first group at which
       no running lane lies below the return mark, a codeword above the low
       mark (section 6.4). Release 1.1 keeps the fault.
     - join_late run of the ECO bench (latency after a late join once the
       level has settled, and the time it takes); model test of a join one
       word late at the widest skip spacing; pointer model
   * - DR-42
     - With ``CTRL.OFFSET_MANUAL`` set, a lane that rejoins while the reader
       trails it by more than a codeword (lane 4 with the lockloss run's
       streams, in which lane 5 arrives 24 words behind) joins one slot
       early, and the set forwards a codeword received before the lane's
       loss. Section 6.6 lets the fill alone
       decide a manual join, while the interface specification (section 4.1)
       asks that the words forwarded are exactly those received.
     - medium
     - Fixed in functional ECO 1 (release 1.2). A lane that joins a running
       set is measured with ``CTRL.OFFSET_MANUAL`` set too, and joins only
       once it reads at or past its matched header (sections 6.2 and 6.6).
       Release 1.1 keeps the fault.
     - lockloss run of the ECO bench (manual offsets, lane 5 24 words behind
       lane 4, every word of every lane of the set compared after the
       rejoin); model test of the manual rejoin; pointer model
   * - DR-43
     - The interface specification (section 5.5) says that
       ``OFFSET_i[10:8]`` reads zero while lane i is not in a running set.
       The reader returns the offset register itself, which keeps its last
       value after the lane leaves the set.
     - low
     - Fixed in functional ECO 1 (release 1.2). The read-back is zero unless
       the set runs and reads the lane. Release 1.1 keeps the fault.
     - join_late run of the ECO bench (``OFFSET_i`` read after the lane
       leaves its set and after it rejoins); model test of the read-back
   * - DR-44
     - With ``CTRL.OFFSET_MANUAL`` set, no set can start, because the start
       waits for the reference lane's match and no measure is made in that
       mode. In a review run, port A's transmit reset stopped the up set, and
       3 us later it had not started again, against the 307 ns of section
       6.5. The bench set the bit only while a set ran, so no run saw it.
     - high
     - Fixed in functional ECO 1 (release 1.2). The reference lane's target
       header is measured in both modes (section 6.2). Release 1.1 keeps the
       fault, so manual offsets must not be used with it.
     - tx_reset run of the ECO bench with ``CTRL.OFFSET_MANUAL`` set
   * - DR-45
     - With ``CTRL.OFFSET_MANUAL`` set, a lane that lost a header rejoined at
       its programmed offset, which no longer fits its slots, because every
       lost header moves the lane's later slots by the codewords dropped. In
       a review run with the lockloss streams (lane 5 24 words behind lane
       4), lane 4 lost a header and rejoined two codewords off (it sent
       sequence 114 while its partners sent 112). Lane 5 rejoined one off
       after its own loss.
     - high
     - Fixed in functional ECO 1 together with DR-42: a joining lane is
       measured in both modes. A first draft of the ECO kept the programmed
       offset and waited for the lane's first header written since it left,
       which kept old codewords out but not the misalignment.
     - lockloss run of the ECO bench (as DR-42, every word compared)
   * - DR-46
     - With the first draft of the ECO, a lane that joined one word behind
       its set sat at 27 or 28 words of level after the join repeat, and the
       debt drop needed more than 27. At 2 of 13 seeds in a review run the
       phase held the lane at 27 and the drop never came (latency 48 ns for
       23 us), and at another it came at the seventh group. A lane two words
       behind held 27 at every group.
     - medium
     - Fixed in the ECO's rule. The drop is made once no running lane lies
       below the return mark, a codeword above the low mark, so a lane one or
       two words late returns at the next group (section 6.4). A return mark
       one word higher, which the pointer model asked for, would have kept
       the codeword at most phases. A lane that sits at the low mark after
       the drop can read below it later, and that group is then repeated
       with no data codeword touched (section 6.4).
     - join_late run of the ECO bench at several seeds; model test; pointer
       model (the repeat after a debt drop is allowed there)
   * - DR-47
     - With the first draft of the ECO, a lane that lost lock or took a
       receive reset while it waited to rejoin kept the slot of its first
       header written after the leave, so slots written before the reset
       stayed joinable. Shown with a probe: the slot stayed at 2 while the
       first header after relock went to slot 6. A manual-offset rejoin after
       a lock loss also met an arbitrary fill, and the set repeated up to ten
       groups for it, so the running lanes 5 and 6 overflowed and lost data
       codewords.
     - high
     - Fixed in the ECO by the measured join of DR-45, which needs no such
       slot and always gives a fill in range.
     - lockloss run of the ECO bench
   * - DR-48
     - With ``CTRL.ENABLE`` at 0, a lane out of its set still waits, and no
       drop is made while a lane waits, so no high-mark drop comes. With the
       receive clock 600 ppm fast the level would reach the writer's limit
       in about 240 us and the lane would overflow. Found by reading.
     - low
     - Fixed in release 1.5. A waiting lane holds back drops only while
       ``CTRL.ENABLE`` is 1, by the registered enable that the join uses,
       so a join and a drop still never meet at one boundary (section 6.4).
       A flag registered from the next waiting state synthesized with 30 to
       50 ps less slack on the read step at three seeds, so the drop keeps
       its own test of the waiting lanes. A first draft
       gated the drop with the live enable, and in the cycle after
       ``ENABLE`` fell a lane could join while the pointer stepped over the
       skip slot, leaving its fill at zero or below. Releases 1.1 to 1.4
       keep the fault.
     - needs a test of ``ENABLE`` at 0 with a lane out after a header loss
       and the receive clock 600 ppm fast for 300 us, and the pointer
       model with an enable that may fall and rise in any cycle
   * - DR-49
     - The ECO's first draft showed the offset for one core cycle after a
       transmit reset stopped the set, because the lane's running flag
       clears one cycle after the set.
     - low
     - Fixed in the ECO: the read-back also needs the set running.
     - tx_reset and join_late runs of the ECO bench (``OFFSET_i`` reads)
   * - DR-50
     - A read of ``OFFSET_i`` cannot be aimed at one core cycle from the AHB
       port, because the register bridge samples it a synchronizer later,
       and the first interface text named no cycle that a test could use.
       The slot compare of a waiting lane is four bits wide, so a lane held
       out by ``CTRL.ENABLE`` at 0 for eight or more codewords past its
       matched slot joins up to eight codewords late.
     - low
     - The interface specification (section 5.5) now gives the window in
       which a read may return either value. The slot compare is fixed in
       release 1.5. A waiting lane keeps a flag, taken from the four-bit
       test once when its wait begins and then set when its read slot
       equals its matched slot, so it joins at the first boundary with its
       fill in range (section 6.6). A flag set on equality alone missed a
       lane already past its match when its wait began, such as a lane two
       codewords behind with a skip group every four. The four-bit test
       also delayed joins with ``CTRL.ENABLE`` at 1, for a lane six words
       late with a group every 16 codewords. Releases 1.1 to 1.4 keep the
       fault.
     - join_late run of the ECO bench (reads outside the window). The slot
       compare needs tests of a late join with a group every four
       codewords and of a lane held out by ``CTRL.ENABLE`` at 0 for ten
       codewords.
   * - DR-51
     - The offset in force is a four-bit slot count, while ``OFFSET_i``
       holds three bits and reads back three. After a reversal lane 6 starts
       writing at any slot, so its measured offset can lie outside -4 to +3
       codewords. In a bench trial the up set was restarted with the offsets
       read back and ``CTRL.OFFSET_MANUAL`` set, and at three of five seeds
       it started only when lane 4 alone held 80 words, with 143 to 145 ns of
       latency until the next restart.
     - medium
     - Fixed in release 1.5. ``OFFSET_i[3:0]`` and ``OFFSET_i[11:8]`` hold
       the four-bit offset, and a manual start takes ``OFFSET_k -
       OFFSET_r`` modulo 16 (interface specification, section 5.5). The
       offset in force is counted from the set's read pointer, so it can
       differ from the programmed one, and offsets read back and written
       again restart the set with the same alignment. Releases 1.1 to 1.4
       keep the fault.
     - tx_reset run (the down set restarted on manual offsets read back),
       ahb run (``OFFSET_i`` read-back). The up set restarted on
       offsets outside -4 to +3 after a reversal needs a test of its own.
   * - DR-52
     - The SRAM clock lead was aimed at the latest register of all eight
       partitions and chosen on estimated wires. After extraction the SRAMs
       were clocked 367 to 399 ps at SS, ``u_sram7`` 17.7 ps after its own
       partition's latest register, and 398 of the 512 write data pins
       still carried 444 hold cells. The ICGx2 port gate took about 93 ps
       into the SRAM's clock pin.
     - high
     - Fixed. Each SRAM aims 45 ps ahead of the earliest register of its own
       partition, which launches its write data, and its port gates are
       ICGx4. The clock report gives each SRAM's lead over its partition at
       SS and FF.
     - clock report (SRAM lead rows), hold cell count of ``make
       check-cells-retimer``, sign-off hold
   * - DR-53
     - With the lane views unchanged, the top held 1,285 hold cells against
       the limit of 1,000 and 14,377 placed cells against 14,000, 520 of the
       hold cells on the lanes' PHY receive pins. The plan named the cause
       but listed no change for it.
     - high
     - Fixed. The lane views carry mode conditions (integration notes,
       section 5.1), and the plan lists them (area and power document,
       section 3).
     - ``make check-cells-retimer``, sign-off goal ``placed_cells``
   * - DR-54
     - A 60 ps SRAM lead on top of a region's 40 ps of register spread
       exceeds the 80 ps region skew limit. Seen: 89.9 ps in the up region
       and 107.1 ps across the block at SS.
     - medium
     - Fixed. No SRAM is clocked more than 45 ps ahead of the latest
       partition register, and section 9.1 of the specification gives the
       lead and the port gate.
     - clock report at SS and FF
   * - DR-55
     - The 16 SRAM port gate enables had no setup budget. The read enable is
       the set reader's step logic, with +74.3 ps of slack at SS, which a
       larger lead would take below the +38.4 ps setup goal.
     - medium
     - Fixed. The lead is bounded (DR-54), the clock report judges each
       port gate enable at SS and FF, and sign-off's setup goal holds the
       block's worst slack.
     - clock report (SRAM port gate rows), sign-off goal
       ``setup_slack_func_SS_ns``
   * - DR-56
     - The 120 mW target is met by the SRAM view's clock pin energy
       (1.345 pJ an edge), a typical-only model that is also counted again
       at the fixed 3 mW estimate. Gating the port clocks takes their 45.7
       mW to about 13 mW on the workload, so the margin rests on that model.
     - medium
     - None in the design. The power figure and its SRAM part are marked as
       estimates in the run record and the integration notes.
     - power breakdown of the release 1.3 layout
   * - DR-57
     - The spare flop is a plain ``DFFHQNx1``. A metal-only change that uses
       it adds a flop on no scan chain, against section 10 of the
       specification.
     - medium
     - Fixed in release 1.5. Each spare flop is an ``SDFHx1`` on the ungated
       core_clk branch with D tied low, stitched into the core_clk chain of
       its nearest ungated scan flop just ahead of it, so a change that uses
       it keeps D and QN for the logic and the chain as it is (integration
       notes, section 7.1). It needs no chain port of its own.
     - ``make check-spares-retimer`` and ``make selftest-spare-cells``
       (spare flop off its chain, spare flop behind a clock gate), ``make
       scan-shift-retimer``
   * - DR-58
     - The kit's clock gate view conditions its clock arc on the enables, so
       in ``shift`` mode the project's own timing (flat timing, clock report
       and the layout flow) passes no clock through any clock gate. Every
       register behind a regional gate and every SRAM input goes untimed
       there, while those checks still pass. Sign-off times them.
     - medium
     - Closed for flat timing. It reads the sequential library from the top's
       sign-off run, whose clock gate arcs carry no condition, and then
       times 33,308 ``core_clk`` ends of the top in ``shift`` mode at FF in
       OpenSTA, against 1,341 with the kit's copy (run 39); the router's
       timer, which the tool bindings choose for it, timed 33,308 with
       either copy. The clock report judges ``func`` mode only. The layout
       flow's repair in ``shift`` mode still reads the kit's copy, and
       sign-off's timing covers what it leaves.
     - ``make flat-timing``; sign-off timing, ``shift`` mode
   * - DR-59
     - The flow now places HB delay cells for hold, which the platform bars
       elsewhere; one adds 52.1 ps where 3.4 ps was needed, and no routed DRC
       had run on them.
     - low
     - Covered by the whole sign-off run (DRC and LVS of the top).
     - sign-off DRC and LVS
   * - DR-60
     - Two layout scripts used the same message numbers (FLW 970 and 971)
       for different errors.
     - low
     - Fixed. The shared-tie script uses FLW 975 and 976.
     - none
   * - DR-61
     - The top's routed hold repair extracted the wires but timed wires
       estimated from the placement, since the router's timer takes an
       extraction only through a written and read SPEF. It read every end
       at +12.0 ps or more where sign-off read a lane input at +5.9 ps
       (run 38).
     - medium
     - Fixed. The repair writes and reads back the extraction, and read
       that input at +7.4 ps before repair (run 39).
     - sign-off slack, runs 39 and 41
   * - DR-62
     - The project's flat timing read the lane netlist without the lane
       views' mode conditions, so in ``shift`` mode it timed the PHY
       receive and crossbar inputs into scan flops' D pins, which do not
       sample while ``scan_en`` is 1, and failed at -24.7 ps at FF.
     - medium
     - Fixed. The flat session leaves out, in each mode, the paths through
       the lane inputs that the lane's mode proof gives no timing role in
       that mode.
     - ``make flat-timing``; ``make selftest-checks`` (flat_timing_unused,
       mode_unused)
   * - DR-63
     - The view read-back counted a spare cell's open output, which has no
       net, as a loaded net without parasitics, and failed on the release
       1.3 top.
     - low
     - Fixed. An output with no net counts as a driver without a load.
     - ``make check-views``, ``make check-views-case``
   * - DR-64
     - The SRAM clock script, sourced by the top's clock tree hook, sets
       ``target`` for each SRAM and so overwrites the hook's own ``target``
       (the latest partition register, 378.1 ps at SS), which the branch
       balance reads after it. The balance aimed the three core_clk
       branches at SRAM 0's aim of 323.1 ps, and the free branch took 2
       delay stages instead of 4. It is clocked about 15 ps ahead of the
       two halves at FF, sets the top's block skew of 84.9 ps at SS, and
       adds hold chains at scan inputs (the top's area and power run
       record, section 5).
     - medium
     - Fixed in release 1.5. The SRAM clock script keeps its aim in a
       variable of its own. The balance now aims each half's latest register
       at the partitions' earliest, hangs the SRAMs after it, and aims the
       free branch's mean register at the halves' at FF. After extraction
       the free branch's mean lies within the halves' registers at SS and
       FF, and the block skew at SS is 69.7 ps (the top's area and power run
       record, section 6).
     - ``make clock-report-cts`` and ``make clock-report`` (free branch row,
       judged at FF), sign-off clocks and timing
   * - DR-65
     - START_FILL and CREDITS written while a set runs take effect at once,
       where the interface specification, section 5.3, says that they take
       effect at the next set start or join and that a running set keeps
       the values it started with. The set reader computes its marks and
       the credits in use from the live registers. In the skew run,
       CREDITS written from 10 to 7, or START_FILL from 3 to 11, brings a
       skip repeat on both ports with no clock offset; in a trial of the
       workload run the latency then stayed at 48.18 ns against the 30 ns
       bound. The reset_alone run had written CREDITS to 2 into a running
       set without a check.
     - medium
     - Fixed in release 1.5. Each set reader keeps a copy of both values
       from its start, for its marks, its fill tests and its credit
       counters, and a lane that joins takes the set's values. A first
       draft also loaded the copies at every join, which moved the marks
       under a level built on the old ones and kept up to 25.6 ns of extra
       latency until a restart (section 6.4). While the set is stopped the
       copies follow the registers once every credit of the fed lanes has
       come back, the credit counters then load the new value, and a start
       waits while a value is pending and for one cycle after it is taken.
       Release 1.4 keeps the fault.
     - skew run (settings written in traffic)
   * - DR-66
     - Two of the new bench checks could fail a design that meets the
       specification. The settings check of the skew run compared the
       whole run's drops and repeats with ``DROP_REPEAT``, although the
       checker does not see the decisions of the idle start before it
       synchronizes (seeds 7, 11 and 13 failed so), and its first window
       followed the run's own start, where the late lanes' join repeats
       allow a debt drop. The payback check of the join_late run would
       count a payback drop that came before it looks, after the rejoin's
       settling time and four register accesses, as a drop made while the
       lane waited; with the bench's seed the drop comes 67 codewords after
       it looks.
     - medium
     - Fixed. The settings check starts both sets again before each write
       and judges each window alone, at the transmitters and in
       ``DROP_REPEAT``. The payback check splits the drops at the latest
       join repeat and takes the first drop's group as it was noted when
       the drop was counted, so a drop made before the check looks pays the
       repeat back. It passes at every seed of ``make sim-seeds`` and still
       fails when the reader counts no join debt (run record of the
       testbench runs at twelve seeds). The skew run's trace at seeds 2, 7
       and 11 of release 1.5 later showed the idle start's decisions: join
       repeats for a late lane (lane 6 at seeds 2 and 11, lane 5 at seed 7)
       and, at seeds 2 and 11, a drop that paid one back. Each was a skip
       group sent three times or once at port A while only idle codewords
       flowed, and each was counted in ``DROP_REPEAT``. The checker now follows
       each port's idle and skip headers from its set's start and counts
       them, and the skew run compares the whole run with ``DROP_REPEAT``
       again (interface specification, section 5.6).
     - skew and join_late runs, ``make sim-seeds``
   * - DR-67
     - The buffer rules named ``START_FILL`` and ``CREDITS`` in the marks
       and the credit count without saying which values apply to a running
       set, the latency sentence of the join rules also covered a lane that
       joins one word behind, for which a later repeat can keep a
       codeword, and the new stale-word rule of the interface gave no
       reason and did not cover a set that starts again.
     - low
     - Fixed in the buffer rules (section 6.3 and 6.4) and the interface
       specification (section 4.1).
     - none
   * - DR-68
     - The lockloss run fails when the bench's own seed is 5
       (``Vretimer_tb +test=lockloss +seed=5``): ``lane 0 (from lane 4):
       expected data seq 99 (codeword 195), seen idle seq 99``. It fails so
       on the release 1.3 bench too. Seeds 2 to 4 and 6 pass on this
       release's bench, and seeds 7 to 9 on release 1.3's; the other runs
       pass at seeds 2 to 6, and every run passes from random initial
       values at three simulator seeds. A filler codeword stands where the checker expects data,
       so either the checker or the set's join is wrong there. Seed 12 of
       the lockloss run and seed 9 of the symmetric run fail in the same way.
     - medium
     - Fixed in the testbench, because the design meets the interface
       specification, section 6. The lost header is that of a skip or idle
       codeword (194 at seed 5), and the lane leaves at its boundary. Its
       filler equals that codeword (section 6.3), so the leave shows only
       at the next data codeword, which reaches the transmitter after the
       checker's wait of three codewords behind a reader that trails the
       lane by 27 words. The lost-header step now holds the partners to
       every codeword before the lost one and waits for that data codeword.
       A leave one codeword early now fails (run record of the testbench
       runs at twelve seeds).
     - lockloss and symmetric runs, ``make sim-seeds``
   * - DR-69
     - ``CREDITS`` accepted any write from 1 up, below the credit loop,
       which takes more than 6 and at most 7 words at nominal synchronizer
       delays and 9.2 to 10.2 words with both crossings two cycles slow
       (section 6.3). With fewer credits the transmitters underflow on a
       legal write. The reset_alone run wrote 2 and saw the underflow flag
       of lane 7.
     - medium
     - Fixed in release 1.5. A write is clamped to the reset value at least,
       and the reset value is 11 (or ``DEPTH`` where that is smaller). In a
       testbench variant whose transmit FIFO pointer synchronizers take two
       more cycles each, the workload held 120 Gb/s with 11 credits and fell
       to 6.58 Gb/s with underflows on four lanes with 10. At depths 8 to 10
       the shortfall of section 5.1 stays. Release 1.4 accepts 1 and up.
     - ahb run (``CREDITS`` read-back of the clamp and the reset value),
       resets run (no underflow after a write of 2); ``make
       sim-depths-slow`` (workload with every crossing slow)
   * - DR-70
     - A running lane whose writer had stopped, after a lost header or
       while the sequencer drained it, still counted in the low mark's
       test as it read down to its leave at a fill of zero. When its last
       boundary began a skip group, the group was repeated with no clock
       offset, and the set kept a codeword of extra latency. Found in the
       reference model (lane 5 losing the header of skip codeword 30:
       repeat at codeword 31 with levels of 25 and 9 words against a low
       mark of 11) and read in the set reader.
     - medium
     - Fixed in release 1.5. The low mark's test leaves out a lane that is
       drained or whose header was lost (buffer rules, section 6.4).
       Releases 1.1 to 1.4 keep the fault.
     - lockloss run. The up set restarts at ``START_FILL`` 5, lane 4 loses
       the header of the first skip codeword of a group, and ``DROP_REPEAT``
       must count no repeat for it. The transmitter fed by lane 5 must stay
       within 30 ns of latency from the leave to 32 codewords after the
       rejoin. Release 1.4's reader repeats the group and reaches 51.5 ns.
       At ``START_FILL`` 3 it made no repeat when lane 5 lost such a
       header (default seed and seeds 1 to 12), because the level tested
       at the leave still counts the lane's last two words.
   * - DR-71
     - With the write pointer's crossing into ``tx_clk`` two cycles slow,
       which section 5.1 allows, the first header after a set start reaches
       the transmit FIFO's head one ``tx_clk`` cycle after the restarted
       codeword boundary, so it waits a whole codeword there. The set then
       keeps a codeword of extra latency (48.18 ns in the workload run of a
       testbench variant, against 30 ns) at any credit count. Each lane's
       crossing is slow on its own, so in a set of several lanes one lane
       can start a codeword after another, run out of credits and stall the
       reader, and the early lane underflows inside the set's first data
       codeword. The restart wait of section 6.5 allows for the nominal
       crossing only.
     - high
     - Fixed in release 1.6. Each lane drives ``tx_start_ready`` while a
       header stands at its transmit FIFO's head or while it receives, and
       ``tx_port`` holds the first boundary after a restart until every lane
       of the port is ready, for two cycles at most (buffer rules, section
       6.5). At nominal delays the header is at the head a cycle early, so
       the workload's latency is unchanged. A later restart boundary for
       every start (one cycle, review proposal P1) was rejected, because
       with the receive and toggle crossings slow it gives 30.73 ns. A
       transmitter that takes a late header on its own (P2) would skew the
       lanes of a port by up to two words. The lane is laid out again for
       the two new ports.
     - slow_crossings run (both sets restarted with the buses slow, and
       every start with random crossings); release 1.5 fails it with
       ``port A: latency 51.20 ns after both sets restarted with the buses
       two cycles slow, over the 30.0 ns limit``. ``make sim-depths-slow
       CROSSINGS=buses``. Reference model cases M19 and M20
   * - DR-72
     - A running lane whose header is lost while its set waits for it at a
       codeword boundary with a fill of zero leaves in the core cycle in
       which the writer flags the loss, but the low mark's test takes the
       flag two cycles later. The lane's last level, below the low mark,
       therefore still counts at that boundary, and when the boundary
       begins a skip group the group is repeated with no clock offset
       (section 6.4). A lane reaches a fill of zero at a boundary only after
       a pause of its receive words, since the reader otherwise trails the
       writer by at least ``START_FILL`` words, so no run reached it before.
       The drain flag takes the same path, so a drain that begins at such a
       boundary would repeat in the same way, which no run covers.
     - medium
     - Fixed in release 1.6. A lane whose writer has stopped leaves only
       once the flag has passed two registers, as the low mark's test takes
       it, so the stop and the test meet at the same boundary. The set waits
       at that boundary for the two cycles.
     - lockloss run. Lane 5, the latest lane of the up set, sends no valid
       word for 32 words from the header of the first skip codeword of a
       group, and that header is then lost. ``DROP_REPEAT``'s up repeat count
       must not rise over the group while ``CTRL.ENABLE`` is 0. Release 1.5
       repeats the group at the bench's seed and seeds 1 to 12 and fails
       with ``port A: DROP_REPEAT 01000000 after 00000000, 1 repeats for
       the group at codeword 706 that lane 5 left at with a fill of zero in
       the cycle its lost header was flagged``.
   * - DR-73
     - With the restart toggle's crossing later than the first header's
       write pointer crossing, which section 5.1 allows, the header is
       already at the transmit FIFO's head when the old boundary is pulled
       in to the first cycle after the toggle is seen (DR-26). The lanes
       send it there, and the restarted boundary three cycles later cuts the
       codeword after two data words. In the slow_crossings run at its own
       seed, port B saw the down set's first toggle two cycles late (430.2
       ns) and lane 6's first write pointer step with no extra cycle (431.8
       ns), the cycle of the pulled-in boundary. Lane 6 forwarded the
       header of codeword 16 and two words, then an idle header, and lane 7
       counted an underflow.
     - high
     - Fixed in release 1.6. A boundary pulled in at a restart, and an old
       boundary in the cycle in which ``tx_port`` sees the toggle, are
       marked by ``tx_cw_idle``. A lane starts an own codeword there and
       leaves a header at its head for the restarted boundary. The second
       case was found by the reference model (M23): with the toggle two
       cycles slow and the write pointer nominal, release 1.6's first RTL
       sent the header on that old boundary and cut codeword 0 to six
       words.
     - slow_crossings run (every start with random crossings, both sets
       restarted with the controls slow); release 1.5 fails it with
       ``lane 6 (from lane 2): codeword 16 word 3: expected
       a65c975bf3a2eace, seen 0000010de54b1f0d``. Reference model cases
       M21 and M23
   * - DR-74
     - A set could start while its reader was held for two core cycles by
       a crossbar apply or a reversal step. The toggle went at once, but the
       first header was written up to two core cycles late and missed the
       restarted boundary at some phases, or with the write pointer slow at
       every phase (release 1.5, 7 of 64 places in the reference model).
     - medium
     - Fixed in release 1.6: a start waits while the reader is held. Open:
       the wait delays the start, so a start held one or two core cycles
       with the receive and toggle crossings two cycles slow reaches 30.69
       or 31.63 ns against 30 ns in the reference model. Release 1.5 keeps
       29.86 ns there only with the write pointers nominal.
     - Reference model case M22, and the listed expected failure
       ``test_latency_of_a_start_held_two_core_cycles_is_within_the_bound``.
       No testbench run writes ``XBAR_APPLY`` within a few cycles of a
       start
   * - DR-75
     - After a transmit reset, ``tx_port`` cleared its reference of the
       restart toggle while the toggle could stand at 1 from the last set
       start, so it restarted the phase two cycles after the release. This
       was harmless while the set was stopped, but with the held restarted
       boundary of DR-71 the first boundary after a transmit reset came two
       cycles late.
     - low
     - Fixed in release 1.6. The toggle's synchronizer runs through a
       transmit reset, and the reference follows it there, so only a later
       toggle restarts the phase.
     - Every run with a transmit reset checks the first boundary after the
       release (edge 9 or 19). Release 1.6's RTL without this fix fails
       with ``phy_tx_data 00000100e54b1f0d at tx_clk edge 11 after the
       transmit reset, expected zero before the first boundary (edge 9 or
       19)``
   * - DR-76
     - The low mark (section 6.4) was derived with the write pointer's
       crossing at its nominal delay. With that crossing two cycles slow
       and a transmit clock 300 ppm fast, the transmit FIFO of a lane at the
       low mark may hold no word to spare before the next skip group's
       repeat, so a transmitter could underflow. This is an estimate from
       the cycle counts.
     - medium
     - Open. The ppm run was not run with slow crossings.
     - none
   * - DR-77
     - The region reset of a port leads the clear of its restart toggle by
       one core cycle, less than a ``tx_clk`` cycle. With the core reset's
       crossing one cycle slow and the toggle's nominal, ``tx_port`` can see
       the toggle fall before the reset and restart the phase during a core
       reset, cutting an idle codeword short (section 2.2). With every
       crossing two cycles slow the core reset chain of section 2.2 also
       takes 38.5 ns against its 40 ns minimum pulse, and the bus reset
       chain 40.6 ns.
     - low
     - Fixed in release 1.6 for the first case. The reader clears the
       toggle nine core cycles (8.5 ns) after the region reset falls, and
       the reset's crossing takes at most 4.8 ns longer than the toggle's
       (section 5.2). Open: the reset chains were worked from the
       specification's figures only, and ``reg_cdc`` was not worked
       through.
     - bench run slow_crossings or resets (a core reset alone after a set
       start, with the core reset's crossing slow and the others nominal)
   * - DR-78
     - With every crossing two cycles slow, the earliest lane of the up set
       reads 30.25 ns after both sets restart, against the 30 ns bound
       (slow_crossings run, seed 1). The latency then follows from the
       start decision, two core cycles after the third word is written,
       the toggle's crossing and the phase load, and the first header's
       write pointer crossing, with the two crossings both two cycles slow.
       The reference model gives 29.86 ns at worst, but it has no receive
       skew between the lanes of a set.
     - medium
     - Fixed in release 1.6. A set starts in the cycle after its third
       word is written, with the start fill tested on the write pointer as
       it stands, one core cycle sooner (DR-91), which takes 0.94 ns off
       every latency. The reference model's worst case is 29.75 ns.
     - slow_crossings run at seeds 1 to 12 (``make sim-seeds``) and at the
       bench's own seed
   * - DR-79
     - A stopped set armed its offset measure whenever ``CTRL.ENABLE`` was
       set and it had members, also while a transmit reset left no lane
       fed. With ``START_FILL`` at 3 and no skew, a ``tx_rst_n_b`` pulse of
       130 to 600 ns left the measure re-armed up to 64 words past its
       target at the release, so the set started at once and kept the
       extra words as latency, beyond the 30 ns bound (section 6.5).
     - high
     - A stopped set arms and keeps its measure only while it feeds a
       transmitting lane (section 6.2).
     - bench run tx_reset
   * - DR-80
     - The reference lane moved to a new lowest member while the measure
       stayed armed with the old lane's target, and the measure gave up only
       on the reference lane's header numbered exactly the target plus
       four. A reference lane already past that number, or a target taken
       from a stale header report, waited a whole sequence wrap, and the
       set then started on matches of the previous lap, so lanes of one set
       sent different codewords (receive reset of lane 2 during a transmit
       reset of port B, or lane 5 120 words behind a late lane 4).
     - high
     - The measure starts again when the reference lane changes or a
       stopped set gains a member, a lane loses its match when it stops
       being a member, and the give-up takes any data or idle header of the
       reference lane numbered outside the measure (section 6.2).
     - bench run lockloss or tx_reset
   * - DR-81
     - The measure gave up at the reference lane's target plus four, 64
       words past its target, before a lane 48 words behind could hold a
       ``START_FILL`` of 31 (79 words) and before the 80-word fallback. With
       lane 3 40 to 47 words behind lane 2 the set started microseconds
       after a transmit reset, only when a skip group fell inside the
       measure, and such a group also let a lane about six codewords behind
       be matched (section 6.5).
     - high
     - The measure gives up at the reference lane's sixth header past its
       target, skips included, so the window is 96 words whatever the skip
       groups, and a lane six or more codewords behind is never matched
       (section 6.2).
     - bench run skew
   * - DR-82
     - A waiting lane joined at a fill of 112, because the join flag is a
       cycle old and the limit of 111 left no room for the level's movement,
       and a running lane out of range stopped every read for good. With
       lane 2 46 to 48 words behind lane 3, ``START_FILL`` 31 and ``ENABLE``
       written at power-up, the set started on lane 2 alone at the 80-word
       fallback, lane 3 joined at 112, both writers overflowed and the set
       fed nothing from then on (sections 6.1 and 6.6).
     - high
     - A lane starts or joins at a fill of 108 at most, a running lane whose
       fill passes 111 leaves and is measured again, a lane above the range
       (a fill from 109 to 159) holds back no drop, so the drops bring it
       into range, and a lane behind gets no repeat that would take a
       running lane past 108 (sections 6.2, 6.4 and 6.6).
     - bench run skew or join_late
   * - DR-83
     - A reversal that drains the last running lane of a set stopped the
       set while the port's transmitters still held its last codeword. A
       lane that had matched while waiting to join then started the set at
       once, and the restart cut that codeword on every lane of the port
       (lane 3 relocking, ``CTRL.ASYM`` written 60 to 250 ns after its
       receive reset; lane 6's data codeword cut to 12 words). The up set
       showed the same with lanes 4 and 5 relocking.
     - high
     - Fixed in release 1.6. A stopped set starts, and begins its measure,
       only once every lane that it feeds has all its credits back
       (section 6.5).
     - bench run reversal (every codeword of the set whole across a restart
       after a drain, both sets)
   * - DR-84
     - With ``CREDITS`` at 23 or 24 (depth 24), the transmitters of a
       running set hold more than a codeword at each boundary. A lane that a
       reversal adds gets the next codeword's header at its head in time for
       the boundary of the codeword before it, and it runs one codeword
       ahead of the other lanes of its set from then on (interface
       specification, section 4.1).
     - medium
     - Fixed in release 1.6. A newly fed lane's first header is read only
       while no fed lane has more than 16 words in use, and the read waits
       at the boundary until then (section 6.3). ``CREDITS`` keeps its range
       up to ``DEPTH``.
     - depth-24 run of ``make sim-depths`` with ``CREDITS`` 23 and 24 and
       four reversals (zero output skew within a set)
   * - DR-85
     - At a FIFO depth of 8, the 8 credits stood against a credit loop of 7
       words, so the transmit FIFO held about one word to spare at a
       boundary. A read pause of two core cycles beyond the boundary's own
       (a crossbar hold written in traffic, a drop, or a lane's fill at its
       floor after a ``phy_rx_valid`` gap) left the set's header short of
       the head, and the lane sent its own idle codeword inside the set's
       stream and counted an underflow. Depth 24 never showed it.
     - high
     - Fixed in release 1.6. The lane gives ``tx_credit`` from its read
       pointer synchronizer without the output register, so the loop is a
       core cycle shorter and the FIFO covers a pause of three core cycles
       at a boundary at depth 8 (section 6.3). A drop is taken while the
       crossbar holds the reader, so a hold in force at the boundary and a
       drop there pause the reads for three cycles, not four, and a hold
       that rises in the cycle after a drop taken without one is kept for
       the next boundary (section 6.4).
     - depth-8 run of ``make sim-depths`` (crossbar applies in traffic, a
       skip group with a lane waiting, a ``phy_rx_valid`` gap at low
       level, ``XBAR_APPLY`` written back to back while skips are dropped
       at 300 ppm, and reversals whose steps meet drops: no own idle
       codeword inside the set's stream, no underflow)
   * - DR-86
     - A set stopped by a transmit reset while ``CTRL.ENABLE`` was 0 had its
       half gate closed, because the gate rule of section 6.7 held a half
       open only while ``ENABLE`` was set or its set ran, fed or held.
       Buffer writers 0 to 3 (4 to 7) sit behind that gate, so they stopped
       inside a slot with their last header report frozen. Clean lanes then
       counted 1 to 12 alignment errors, and the frozen report could arm
       the next measure with a stale target, so a start came up to 6.6 us
       after ``ENABLE``.
     - high
     - Fixed in release 1.6. A half gate is also open while one of its
       writers is enabled or still writing a codeword, so the writers of a
       stopped set run on whatever ``ENABLE`` is. The term is one more
       input of the registered enable, so the enable path of section 9.2
       is unchanged.
     - bench run tx_reset or symmetric: ``CTRL`` written 0, a short
       transmit reset, ``CTRL`` written 1 microseconds later, with no
       alignment error and a start within the time table
   * - DR-87
     - A transmitter read RUN in ``lane_state`` and ``LANE_STAT_i[21:20]``
       whenever its set fed it, also while the set was stopped and the
       lane sent its own idle codewords, and while it sent filler for a
       source that did not run or did not receive (interface
       specification, section 4.3).
     - low
     - Fixed in release 1.6. A transmitter is in RUN only while it is fed
       and the source that the crossbar map in force selects for it runs
       in its set. The crossbar gives the sequencer each slice's source.
     - bench run symmetric or ahb: silent partners, a new receiver
       without lock and a map that selects a transmitting lane, each
       reading TRAIN
   * - DR-88
     - In the asymmetric configuration a core reset changed ``lane_dir``
       from 0x87 to 0xC3 on the same ``core_clk`` edge on which every lane
       went OFF, and lane 2 kept a non-zero ``phy_tx_data`` for two
       ``tx_clk`` cycles after it, against the promise of the integration
       notes, section 2. A reversal had the same order with a margin of a
       few cycles only.
     - medium
     - Fixed in release 1.6. A lane whose direction is to change is
       disabled first, and ``lane_dir`` and ``ctl_dir_tx`` change only once
       lanes 2 and 6 have both been off for 14 cycles (16 edges at the
       pins, 15.1 ns), against 12.4 ns for the output to reach zero. The
       count is fed by the core reset too, so the reset turns the pair in
       the same way within its minimum length. The lane is enabled one
       edge after the change.
     - bench run resets: asymmetric configuration with both sets running
       and ``core_rst_n`` low for 60 ns, ``lane_dir[i]`` changing only
       while lane i is OFF with its output zero
   * - DR-89
     - A header three words early counted one alignment error instead of
       three (section 4.2), because the count of skipped words that the
       buffer writer formed was left unused and the counter added one for
       each event. A header dropped while its lane was held after a lost
       header carried a count of zero.
     - low
     - Fixed in release 1.6. The counter adds the writer's count of
       words skipped or dropped, 1 to 15 an event, and saturates at 255.
     - bench run lockloss or slip_repeat: one word lost at words 4, 8 and
       12 of a data codeword, counting one bad codeword and three
       alignment errors
   * - DR-90
     - Around a set's stop and start the output ran up to 589 codewords
       without a skip codeword (section 4.3). The own skips came at counts
       62 and 63 of the port counter whatever the lane had sent, so a stop
       added up to 62 own codewords to the run since the set's last group,
       and a start added the own codewords since the last own group to the
       set's run up to its first group.
     - medium
     - Fixed in release 1.6. ``tx_port`` marks the own skip places for its
       four lanes. The own codeword after a codeword that any lane of the
       port forwarded is a skip, and at every restart a boundary is pulled
       in and its own codeword is a skip, so the set's first header follows
       a skip. The run across a change is then at most that of the set's
       input. The restarted boundary does not move, so the latency is
       unchanged. A transmit reset clears the count and stays the one
       exception.
     - bench run resets: skip groups every 100 to 126 codewords, repeated
       core resets and starts, and the skip spacing check at every
       transmitter
   * - DR-91
     - With the lanes' synchronizers at random extra cycles and the top's at
       their nominal delay, as in the top's gate-level runs, where only the
       lane is RTL, port B's first set codeword after the start leaves lane 6
       with its header and then zero words, and the set keeps 49.2 ns of
       latency (slow_crossings run from power-on). The lane's header reaches
       the FIFO head on a fast write pointer crossing while the next word's
       crossing is two cycles slow, so the restarted boundary, which waits
       only for a header at the head, starts the codeword a word too early
       and the transmitter underflows at word 1.
     - high
     - Fixed in release 1.6. Each lane is ready for the restarted boundary
       once its header and the word behind it show in its transmit FIFO
       (section 6.5). The boundary follows a cycle later and the set's words
       are written at most one ``tx_clk`` cycle apart, so every later word
       shows by its read whatever extra cycles each pointer step takes. The
       lane partition changes. The wait adds one ``tx_clk`` cycle at the
       phases where the second word reaches the FIFO after the boundary's
       phase, so a set now starts in the cycle after its third word is
       written, a core cycle sooner, and the level counts a returned credit
       two core cycles late to keep its phase against the marks (DR-92).
     - slow_crossings run, with a phase in which only the lanes'
       synchronizers draw extra cycles, on the RTL and on the top's
       netlists (sign-off gatesim)
   * - DR-92
     - With the lane's credit taken straight from its read pointer
       synchronizer (DR-85), the level of section 6.4 read about 0.6 word
       lower against marks still placed for the loop with the credit
       register. A lane that rejoined one word behind then sat below the
       return mark after its join repeat, so its debt was never dropped, or
       at the low mark after the debt drop, where the level's movement of
       two words read below it and brought a repeat with no clock offset.
       The set then kept a codeword of extra latency (46.4 to 49.6 ns).
     - high
     - Fixed in release 1.6. The level takes each returned credit two core
       cycles after the credit counter, one for the shorter loop and one
       for the start a core cycle sooner (DR-91), so it keeps the phase
       against the marks that section 6.4 gives, and the reads still use
       the credit at once. A shift of the marks by one word does not
       suffice, because the level moved by 0.6 word.
     - join_late run: symmetric configuration, every lane in turn rejoining
       one word behind its partner and at its own skew, each join repeat
       paid back at the next group, no later repeat at one clock rate, and
       the latency bound after each rejoin
   * - DR-93
     - The marks of section 6.4 are tested on the level, but a drop needed
       the second skip codeword's header written a cycle before the
       decision, more than 16 words in the SRAM. At the return mark the
       SRAM holds about ``START_FILL`` + 24 - ``CREDITS`` words, 16 at the
       reset values and fewer above them. A lane that rejoined one word
       behind then kept its join repeat's debt at some phases with
       ``CREDITS`` 11, and at every value from 12 to 24, so the set kept
       47.07 ns of latency. A drop due by the high mark at ``CREDITS``
       above the reset value was held off in the same way.
     - high
     - Fixed in release 1.6. A drop that falls due before the second skip
       codeword's header is written makes the reader wait at the boundary
       for it, while every fed lane has more than 8 words in use, and the
       drop is taken once the header shows a skip (section 6.4). At a
       depth of 8 the wait never occurs.
     - join_credits run: both sets started on each ``CREDITS`` value from
       the reset value to ``DEPTH``, a lane of each set rejoining one word
       behind and at its own skew, each join repeat dropped at the first
       group after it and the latency bound after each rejoin; also at
       depths 8 and 24 in ``make sim-depths``
   * - DR-94
     - The drop test ran in every cycle that the reader spent at a
       boundary, from marks registered each cycle from the moving level.
       At depth 8, a drop whose level crossed the high mark while the
       reader waited out a crossbar hold came in the cycle after the hold,
       so the boundary paused the reads for four core cycles, and lane 0
       sent its own skip codeword inside the set's stream at 300 ppm. Depth
       24 never showed it.
     - high
     - Fixed in release 1.6. A drop is judged in the first decision cycle
       at a boundary only, and one whose condition comes true later while
       the reader waits there is left to the next group (section 6.4).
     - hold_drops run at depth 8 in ``make sim-depths``: ``XBAR_APPLY``
       written back to back while skips are dropped, every receive clock
       300 ppm fast and both transmit clocks 300 ppm slow, no own codeword
       inside a set's stream and no underflow; also at depth 24
