Each receiving lane writes its words into its own 128-word SRAM, and each
lane set reads its lanes' SRAMs with one set read pointer. A lane's read
address is the set pointer plus the lane's offset, a whole number of
codewords, so lanes that arrive skewed leave aligned. Reads are paced by
credits from the transmit FIFOs, and the set keeps its fill between two marks
by dropping or repeating one skip codeword of a group. The set's first header
is timed to a restart of the transmit port's codeword phase, and every later
header of the set then meets a port boundary without waiting. The numbers
below are for the full design. The Murphi models of section 6.9 use the same
rules at a smaller size.

6.1 Buffer write
----------------

The SRAM of a lane holds eight codeword slots of 16 words. The write pointer
has 8 bits (the SRAM address and a wrap bit), and bits 3:0 give a word's
place in its codeword. A header is
always written at a slot boundary. A header that arrives while the pointer is
inside a slot moves the pointer to the next boundary, and the words skipped
are counted as an alignment error. A payload word that would be written at
a slot boundary belongs to a codeword that lost its header, so it is dropped
and counted as an alignment error too. The pointer never moves back.

The writer starts at the first header after ``enable`` rises and after a
discontinuity (``rx_first`` on a payload word). The header that starts the
writer after a lock gain is placed and counted as an early header. When
``enable`` falls it completes the codeword in progress and stops before the
next header. It stops at once when the lane loses lock, because no further
header will come. ``stopped`` is high when ``enable`` is low and no codeword
is being written. One payload word dropped at a slot boundary is a word added
by the PHY, and the next header still belongs at that boundary. A second one
in a row means that the codeword's header was lost, and the next header would
be written one slot early, so every later codeword of the lane would sit one
slot away from the other lanes' copies. ``header_lost`` is set on that second
word or when ``rx_first`` comes on a payload word, and it is cleared by the
next header written or by the loss of lock. While ``header_lost`` is set and
the lane's set reads the lane (``read_hold``), the writer writes no word, so
the lane's fill falls to zero at the boundary where the lost codeword began.
Each word dropped this way counts as an alignment error.

For every header written, the writer reports its sequence number, type and
slot to the reader, and it keeps one bit per slot that marks a skip
codeword. A header that would enter the slot the reader is reading is not
written, the codeword is dropped and ``overflow`` pulses.

The write port is driven from the lane's read register and the pointer
register through one multiplexer, so a word reaches the SRAM one core cycle
after it leaves the lane.

6.2 Set read and deskew offsets
-------------------------------

The write pointers and the set read pointer ``R`` have 8 bits, the SRAM
address and a wrap bit. Lane k reads at ``R + 16 * offset_k``, with
``offset_k`` a 4-bit slot count. The fill of lane k is its write pointer
minus its read address, modulo 256. A fill of 128 or more means that the
lane is behind the read address. A lane starts or joins at a fill of 108 at
most, which leaves one word for the age of the flag and two for the level's
movement (section 6.4) below 111. A running lane whose fill passes 111
leaves the set at once (section 6.6), so no lane is read at a fill from 112
to 127, and the writer never meets the slot being read.

A read step reads one word of every running lane at the same address
offset. A step is allowed when every running lane has a fill of at least one
word, so a word is never read in the cycle in which it is written, and every
transmitting lane that the set feeds has a credit. The fill test uses a
registered flag that is set at a fill of two words or more, because at most
one step can pass between its sample and its use.

Offsets are measured from headers that carry the same sequence number on
every lane. Only data and idle headers take part, because a skip codeword
repeats the sequence number of the codeword before it. The set picks a
target four sequence numbers ahead of the next data or idle header of its
reference lane (the lowest member before the start, the lowest running lane
after it), and every lane records the slot in which it writes a data or idle
header with the target number. The offset of lane k is the difference between
its slot and the reference lane's slot, plus the reference lane's offset. The
measure gives up, and starts again, when the reference lane writes its sixth
header after the target header, skip headers included, or a data or idle
header numbered outside the target minus three to the target plus five. A
stale target, or a reference lane already past it, therefore ends the
measure at the reference lane's next header. The measure also starts again
when the reference lane changes, and a lane loses its match when it stops
being a member, so no match taken for another reference lane, or a
sequence wrap earlier, is used. A stopped set also measures again when a
lane becomes a member, because that lane may already have passed its
target header and would otherwise be left to join after a start at the
80-word fallback of section 6.5. A stopped set measures only while it feeds
a transmitting lane (section 6.3), so a measure taken during a transmit
reset never starts the set late past its target. With
``CTRL.OFFSET_MANUAL`` set, each lane that starts the set takes
``OFFSET_k - OFFSET_r`` modulo 16, where r is the set's first lane, so
lane r reads at offset 0. The target
header of lane r is still measured, because it places the read pointer at
the start, and a lane that joins a running set is measured in both modes,
because a lost header or lock moves the lane's later slots away from the
programmed offset. ``OFFSET_i[11:8]`` reads back the offset in force. In
release 1.1 no measure is made with ``CTRL.OFFSET_MANUAL`` set, so no set
starts in that mode and a lane rejoins at its programmed offset (design
review, DR-42 and DR-44).

Lanes of one set may be skewed by up to three codewords (76.8 ns). The
target is four numbers ahead, so within that skew every lane writes the
target header after the measure has begun, and the first header with the
target number that a lane writes is its data or idle header. The measure
ends six codewords after the reference lane's target header, whatever the
skip groups, so a lane that writes its target header six or more codewords
after the reference lane is never matched and stays in TRAIN. A lane from
three to six codewords behind can be matched. It starts or joins only while
its fill and every running lane's fill allow it (sections 6.5 and 6.6), and
the latency bound of section 7 does not hold for its set.

6.3 Credits and feeding
-----------------------

Each transmitting lane of the destination port has its own credit counter,
loaded with ``CREDITS`` while the lane is not fed. A transmitter stays fed
while its set is stopped, so a new value is loaded into the counters of the
fed lanes once the set is stopped and every credit of those lanes has come
back. A transmitter reads out its last words within three codewords after
the stop, and the set starts no earlier than that (section 6.5). A
credit stands for one
word from its read out of the SRAM until core sees the transmit FIFO read
it. A read step takes one credit from every fed lane, and each
``tx_credit`` pulse returns one. The counter never exceeds ``CREDITS``, so a
credit that returns after the lane was released is dropped.

The credits bound the words in the transmit FIFO. While a transmitter waits
for its codeword boundary, after a set start or after an underflow, it
reads nothing, and every word in use reaches its FIFO within the three
cycles of the read pipeline. ``CREDITS`` is therefore clamped to ``DEPTH``,
and so is its reset value of 11. At other times the read pipeline and the
two cycles of the credit return hold some of the words in use.

With an empty FIFO, the loop of a credit runs over four core cycles from
the read to the FIFO write, the write pointer's crossing into ``tx_clk``,
the transmitter's read, and two core cycles from the read pointer's
crossing to the counter. The lane gives the credit straight from the read
pointer's synchronizer and its compare, with no output register, so that
the transmit FIFO at a depth of 8 covers a pause of the set's reads of three
core cycles at a boundary, that of a drop (section 6.4). In the
port restart model (``make test-model``) 7 credits hold the full word rate
and 6 do not. Each
of the loop's two crossings may take up to two more cycles of its capturing
clock (section 5.1). The write pointer's crossing into ``tx_clk`` then adds
2 words, and the read pointer's crossing into ``core_clk`` adds 1.88 ns,
which is 1.18 words, so the worst loop is 8.6 to 9.6 words. A write of
``CREDITS`` is clamped to the reset value at least, because fewer credits
let the transmitters underflow with no fault at the ports. The reset value
of 11 covers the worst loop (design review, DR-69). At depths below 11 the
reset value and the least value are both ``DEPTH``, and at depths of 8 to
10 the credits are about two to four words above the nominal loop only.

A transmitting lane is fed from the first codeword boundary of the set after
the sequencer marks it active (``tx_active``), and it stops being fed at the
first boundary after the mark is removed. ``fed`` reports the state. While
the set is stopped, ``fed`` follows ``tx_active`` at once.

The first word of a lane that a running set starts to feed is the header at
that boundary. The transmitters already fed send that header at the first
port boundary after the words ahead of it, and the new lane sends it at the
first port boundary after it reaches the head of its FIFO, within a few
cycles. The two boundaries are the same only while the words ahead number
fewer than 16. The header is therefore read only while no fed lane has more
than 16 words in use, and otherwise the read waits at the boundary until
enough credits have come back. The wait can occur only with ``CREDITS``
above 16, and the transmitters already fed cover it from their FIFOs.

The reader emits a word for every source lane of the set on every step, and
the crossbar passes each transmitting lane the word of its source.
``feed`` marks, in step with the words, the transmitting lanes that take
them, and a lane that is not fed is never written. A source
that is not running gives a filler word. The filler header is the header of
the set's lowest running lane with a data type turned into idle and a skip
type kept, so it carries the set's sequence number and skip places. Filler
payload words are zero. A transmitting lane whose partner is joining, or has
lost lock, therefore sends idle codewords that a second retimer can deskew
against the data lanes.

6.4 Fill level, skip drop and repeat
------------------------------------

Words that have left the SRAM but whose transmit FIFO read has not yet been
seen in core still count toward the latency, so the marks are tested on the
level of each running lane, its fill plus the credits in use. The level
takes a returned credit two core cycles after the credit counter does, so
that it keeps the phase against the marks that the figures below give,
while the reads use each credit at once. The marks are given below. ``START_FILL`` and ``CREDITS`` in these rules are the values
that the set started with. The reader keeps a copy of both from its start,
and a lane that joins takes the same values, so a write while the set runs
takes effect at the next set start (interface specification, section 5.3).
While the set is stopped the copies follow the registers, once every credit
of the fed lanes has come back (section 6.3). A start waits while a new
value is pending and for one core cycle after it is taken, so that the
start fill test, the marks and the credit counters use the same values.

=========== ================================== =====================================
Mark        Value (words of level)             Action at the first skip of a group
=========== ================================== =====================================
Low         ``START_FILL`` + 8                 repeat if any running lane is below
Return      ``START_FILL`` + 8 + 16            drop if a join repeat is unpaid and
                                               no running lane is below
High        ``START_FILL`` + 8 + 20            drop if every running lane is above
=========== ================================== =====================================

The constant 8 is the transmit path at the earliest start phase, less one
word, so a set that has just started sits one to three words above the low
mark (section 6.5). The level moves by up to two words with the phase of
the credit return and the receive jitter, so the marks are a codeword plus
four words apart. A repeat therefore never leaves the level above the high
mark, and a drop never leaves it below the low mark.

A running lane whose writer has stopped, because the sequencer drains it or
its header was lost, reads down to its leave at a fill of zero. Its level
is therefore left out of the low mark's test, and it causes no repeat.
Release 1.4 counted it, so a lost header whose codeword began a skip group
brought a repeat with no clock offset (design review, DR-70).

A decision is taken only at the first skip codeword of a group, read after a
codeword that was not a skip, and only once the set's transmitters have
returned their first credit. A repeat reads the skip codeword twice. A drop
steps the pointer over the first skip codeword and needs the second one
already written, so a skip codeword that arrives alone is never dropped,
though it can be repeated. Because the marks are tested on the level, a
drop can fall due with most of the level in the transmit FIFOs and the
second skip codeword's header not yet written, which happens with
``CREDITS`` above the reset value. The reader then waits at the boundary
for that header. It drops the first skip codeword once the header shows a
skip, and reads on without a drop if it shows another type. It waits only
while every fed lane has more than 8 words in use, the words that cover a
boundary's pause at a depth of 8, and otherwise it reads on without the
drop. No drop is made while a lane waits to join and
``CTRL.ENABLE`` is 1, unless the lane cannot join at that boundary or by a
repeat (section 6.6). At most one codeword of a group is dropped or
repeated, so a group of two leaves the retimer with one to three skip
codewords. Each drop and repeat is counted in ``DROP_REPEAT``.

With ``CTRL.ENABLE`` at 0 a waiting lane cannot join, and it holds back no
drop, so the set keeps its levels between the low and high marks as a set
without a waiting lane does. Each drop also takes a codeword from the
waiting lane's fill. When ``ENABLE`` returns to 1, a waiting lane that is
then behind gets join repeats as below, and a lane whose fill has left the
range joins only once it is back in range. Release 1.4 and earlier make no
drop while any lane waits, so with ``ENABLE`` at 0 and a fast receive clock
the running lanes overflow (design review, DR-48).

A repeat made for a waiting lane that is behind (section 6.6) adds a
codeword to the level of every running lane, and no clock offset takes it
back. The set therefore counts each such join repeat as a codeword of debt,
up to three. While a debt is unpaid, the first skip of a group is dropped
once no running lane's level lies below the return mark, under the other
conditions of a drop, and each drop pays one codeword. A repeat for the low
mark clears the debt, because a clock offset has then used the codeword, and
a set start clears it too. The return mark lies a codeword above the low
mark, so a debt drop leaves no level below the low mark as it was read at
the decision. A lane that rejoins at the skew it had while it ran sits 17 to
19 words above the low mark after its join repeat, and a lane that joins one
word behind the set sits 16 to 18 words above it. In both cases the first
group after the join brings the levels back to the low mark or up to three
words above it. For the lane that rejoins at its own skew, the latency bound
of section 7 then holds again. A lane two
words behind sits 15 to 17 words above it, and keeps the codeword at the
start phases that leave it below the return mark.
Because the level moves by up to two words, a lane that sits at the low mark
after a debt drop can later read below it. That group is then repeated and
the debt is cleared, so the lane keeps the codeword, and no data codeword is
dropped or repeated. Release 1.1 has no return mark and keeps a join
repeat's codeword until the set restarts (design review, DR-41).

The read pointer stops for one cycle at every codeword boundary, so the skip
and fill flags that decide the boundary are taken from the new slot. A drop
reads no word and is followed by one more such cycle, so a boundary with a
drop pauses the reads for three core cycles. A drop is also taken while the
crossbar holds the reader (section 6.8), so a hold that is in force when the
reader reaches the boundary adds nothing to a drop's pause. A hold that
rises in the cycle after a drop taken without one is kept for the next
boundary, and the reader reads on. A drop is judged in the first decision
cycle at a boundary only, so a drop whose condition comes true while the
reader waits there for a hold, a credit or a word is left to the next
group. A boundary therefore pauses the reads for three core cycles at most,
except while a drop waits for the second skip codeword's header. That wait
never occurs at a depth of 8, where ``CREDITS`` is at most 8, and at larger
depths the words in use cover it. A repeat waits for the hold to end. The core has
about 40% spare read cycles, so the pauses cost no throughput.

6.5 Set start and port phase
----------------------------

A set starts when ``CTRL.ENABLE`` is set, it has members, a transmitting
lane of its destination port is active (``tx_active``), and every member
holds ``START_FILL`` words past its target header (a fill of
``START_FILL`` + 1 to 108). When the reference lane alone holds 80 words past
its target, the set starts with the lanes that are ready, and the others
join. At the start the read pointer is set to the reference lane's target
header, the offsets are loaded, and the reader toggles ``restart`` to the
transmit port.

The restart cuts the codeword in progress on every lane of the port. A set
that stops while its transmitters still hold words, because its last
running lane has left, therefore starts only once every lane that it feeds
has all its credits back, so that the set's last codeword has left whole.
Its measure also begins only then, so the wait does not add to the fill at
the start.

All transmitting lanes of the destination port send their own idle codewords
while the set is stopped, so the port phase is free. ``tx_port`` restarts
its phase on the synchronized toggle, and ``cw_start`` rises three ``tx_clk``
cycles after the phase is loaded. At every restart a boundary is pulled in
to the first cycle after the toggle is seen, so the idle codeword in
progress is cut short on every lane of the port and no codeword is ever
longer than 16 words, even when the restarted boundary is held for two
cycles as below. From the pulled-in boundary to the restarted one each lane
sends an own skip codeword, so the set's first header follows a skip at
every phase and the run between skip groups across the start is that of the
set's input (section 4.4). The next receiver therefore sees a short idle
codeword and a short skip codeword on each lane before the set's first
data. The first header reaches the transmit FIFO five core
cycles after the start and waits there for the restarted boundary. Every
later header of the set follows at the word rate and meets a boundary of the
same phase, and a lane that joins later keeps that phase. After a transmit
reset the phase runs from the release, and only a later toggle restarts it.

Each crossing may take up to two more cycles of its capturing clock
(section 5.1), and the toggle and each lane's write pointer cross on their
own. Two rules keep the first header on the restarted boundary.

* Each lane drives ``tx_start_ready`` while a header and the word behind it
  stand in its transmit FIFO, the header at the head, or while it receives.
  ``tx_port`` holds the first boundary after a restart, and its phase, until
  all four lanes of the port are ready, for two cycles at most. The boundary
  follows the cycle in which the lanes are ready, and the set's words are
  written at most one ``tx_clk`` cycle apart, so every later word shows by
  the cycle of its read, even when each step of the write pointer takes its
  own extra cycles. At nominal delays the second word can reach the FIFO a
  cycle after the boundary's phase, and the hold then adds one ``tx_clk``
  cycle (1.6 ns). With the write pointer two cycles slow the boundary waits
  up to two cycles. A transmitting lane that the set does not feed holds
  the boundary for the whole two cycles.
* A boundary pulled in at the restart, and an old boundary in the cycle in
  which the toggle is seen, are marked by ``tx_cw_idle``. A lane starts an
  own codeword there and leaves a header at its head for the restarted
  boundary, since a toggle two cycles slow can follow a write pointer with
  no extra cycle.

A start also waits while the reader is held by the sequencer (a crossbar
apply or a reversal step), since the first header would otherwise be
written up to two core cycles late. Release 1.5 has neither rule and no wait
for the hold (design review, DR-71 and DR-73).

The latency of the first header, and of every word after it, follows from
this start. The header is written to the SRAM 6.9 ns after it leaves
``phy_rx_data`` (the first three rows of the budget in section 7), and the
set starts in the cycle after the third word behind it is written. From
the start to ``phy_tx_data`` the toggle crosses two ``tx_clk`` flops, the
phase is loaded one cycle later, ``cw_start`` follows three cycles after
that, and the output register adds one cycle, 9.6 to 11.2 ns in all with the
phase of ``tx_clk``. The header is written into the transmit FIFO five core
cycles after the start (SRAM read, crossbar, the lane's input register and
the FIFO write), and the restarted boundary follows the second word by at
least a cycle. The results of the workload run are given below, with
``CREDITS`` at its reset value of 11.

=========================== ============ =========== =============
Figure                      Mean         Maximum     Limit
=========================== ============ =========== =============
Latency, 7,000 codewords    22.33 ns     22.58 ns    30 ns
Throughput, wide direction  120.0 Gb/s               120 Gb/s
Credit round trip           16.64 ns     16.94 ns
=========================== ============ =========== =============

The credit round trip runs from a word's read out of the SRAM to its credit
in the reader, and it was at least 16.00 ns. It is longer than the 10.4 ns
of the plan, because the lane registers the transmit word once more before
its FIFO, and it includes the wait in the transmit FIFO, so it grows with
the credits. With the FIFO flags taken from the synchronizer output, 7
credits hold the rate (section 6.3). The workload run gives the figures
below at each accepted depth, with ``CREDITS`` at 11, or at ``DEPTH`` where
that is smaller.

=========== ========= ============ ============ ============ ===============
Depth       Credits   Wide         Lane         Latency max  FIFO overflows
=========== ========= ============ ============ ============ ===============
8           8         120.00 Gb/s  40.00 Gb/s   22.58 ns     none
16          11        120.00 Gb/s  40.00 Gb/s   22.58 ns     none
24          11        120.00 Gb/s  40.00 Gb/s   22.58 ns     none
=========== ========= ============ ============ ============ ===============

A set runs only while it feeds a transmitting lane. A transmit reset of the
destination port holds the port's crossings, so every lane of the port stops
being fed at once, and the set stops one cycle later. Its lanes stay
members and their writers run on, but no word is read. Without the stop,
the port phase that starts at the release would bear no relation to the
set's headers, and the first header fed afterwards would wait up to 15 words
in the transmit FIFO. The reads would stall on credits for that wait, so the
set would keep up to 15 words (24 ns) of extra latency. After a short wait
the level would instead lie below the low mark, and the next skip group
would be repeated with no clock offset. Either breaks the latency bound of
section 7.

The set starts again as above once a transmitter of the port is active and
``CTRL.ENABLE`` is set. The offsets are measured again, the start fill is
held, and the restart toggle places the port phase for the first header.
The port therefore sends a short idle and a short skip codeword a lane, as
at any start, and the latency and level afterwards are those of a set start.
The bound of section 7 holds for every word forwarded after the reset. A
stopped set waits for ``CTRL.ENABLE``, so the times below count from the
later of the release and the write of ``ENABLE`` to 1. They hold for lanes
within one codeword of each other and at most one skip group in the
measure.

=================================================== =============================
Step                                                Time
=================================================== =============================
Transmit crossings leave their hold                 at most 20 ns
Next data or idle header of the reference lane      1 codeword, 3 with skips
Target header written on every lane                 4 codewords, 1 more of skew
Start fill held, set started                        4 words and 2 cycles
First header at ``phy_tx_data``                     about 12 ns
Total                                               12 codewords (307 ns)
=================================================== =============================

A larger skew within the limit of section 6.2 adds up to two codewords, and
each further skip group in the measure adds two. The minimum length of a
transmit reset is 16 ``tx_clk`` cycles (section 2.2). A reset of that
length always stops the set, because the crossing's request stays up until
the core side acknowledges it. While the set is stopped ``STATUS`` shows it
not running and its receivers are in TRAIN.

6.6 Joining, leaving and rejoin
-------------------------------

A member that is not running is measured as in section 6.2, and then waits.
It joins at the first codeword boundary at which its fill lies between
``START_FILL`` + 1 and 108 words and its read address has reached the slot
of its matched header, however long it waits, with ``CTRL.OFFSET_MANUAL``
set or not. The reader keeps a flag for the second condition. When the
wait begins, the flag is set if the lane's read slot lies at its matched
slot or up to seven slots past it, and later it is set when the read slot
equals the matched slot. A lane whose read lies far before its match has a
fill above 108 and is not joined. A lane held out by ``CTRL.ENABLE`` at 0
therefore joins at the first boundary after ``ENABLE`` returns to 1 at
which its fill lies in range. Release 1.4 and earlier compare the slots
over four bits at each boundary, so a lane eight or more slots past its
match reads as before it and joins up to eight codewords late (design
review, DR-50). While it
waits, every skip group that reaches the read pointer with the lane's fill
below that range is repeated, which adds 16 words to the waiting lane's
fill, until the lane holds enough. A fill of ``START_FILL`` or less is below
the range, and so is a fill of 160 or more, which is a lane behind its read
address. A matched lane lies at most six codewords behind (section 6.2), so
a fill from 128 to 159 is a lane ahead by more than the SRAM holds, and it
counts as above the range. No such repeat is made while a running lane's fill is above
92, so that no running lane passes 108. A lane above the range waits for the
drops of section 6.4 to bring it down, and it holds back no drop, nor does a
lane below the range while no repeat can be made for it. A lane that holds
enough but reads before its matched slot causes no repeat. A lane that
arrives later than the running lanes is therefore never read before it is
written, and a rejoining lane never reads a slot written before it left,
whatever the reader's lag. Its
transmitting partner sends filler codewords until the join. In release 1.1 a
lane joins at its programmed offset with ``CTRL.OFFSET_MANUAL`` set, and the
fill alone decides, so a lane that the reader trails by more than a codeword
could rejoin one slot early and forward a codeword received before its loss
(design review, DR-42).

A running lane leaves at once when it stops being a member (lock lost, a
receive reset seen as lock loss, or the lane disabled), or when its fill
passes 111, because its reads would otherwise stall every lane of the set.
The rest of its codeword is filler, so its partner keeps its phase. When it
is the set's last running lane the set stops instead and has no filler, so
its partner sends zero to the boundary and counts an underflow (section
4.4). A lane that leaves on its fill stays a member and is measured again. A
lane that the
sequencer drains leaves at the first codeword boundary at which its fill is
zero after its writer has stopped, so its last codeword is sent whole. A lane
whose writer reports ``header_lost`` leaves in the same way, at the first
codeword boundary at which its fill is zero, and then rejoins as a member that
is not running. Because the writer holds while the lane runs, that boundary is
the one where the lost codeword began, however far the read address lags the
write pointer, and no slot written after the loss is read at the old offset.
Every codeword that arrives while the writer holds is dropped, so the first
header written after the release lands in that same slot with a later sequence
number, and the slots before it hold the words from before the loss. The
rejoin therefore waits for the matched slot, because at its new offset the
lane would read those older words one or more codewords early while its fill
still lay in range. A lane that receives words without headers while its
framer still holds lock (up to four codewords) therefore does not stall the
set. A lane that regains lock rejoins as a new member. The set stops when no
lane runs.

A lane that is not running when its header is lost has its measure voided:
a match already taken is dropped, and a lane that waits to join is measured
again, because its later slots have moved. Further lost headers while the
lane is measured or waits therefore never join it on a stale offset. Words
lost from inside a codeword move no slot, since the next header is placed
at the next boundary, and leave the lane running.

6.7 Transition sequence
-----------------------

The sequencer reverses lane 2 and lane 6 when ``CTRL.ASYM`` differs from the
configuration in force and ``CTRL.ENABLE`` is set. A request that arrives
during a transition waits until it ends. The steps are given below, for the
lane that stops receiving (x) and the lane that stops transmitting (y).

==== =========================================================== ======================================
Step Action                                                      Ends when
==== =========================================================== ======================================
1    Writer of x disabled, x drained, y released                  x drained, y not fed, y FIFO empty
2    ``ctl_enable`` of x and y cleared                            both lanes report not ready
3    Gates of x and y closed, both readers hold                   both readers hold
4    Crossbar map applied, configuration changed                  four cycles
5    Gates opened, holds released                                 next cycle
6    Directions of x and y switched, then their ``ctl_enable``    both lanes ready
     set
7    Wait for lock on y, then y joins its set                     y runs, or the wait ends
==== =========================================================== ======================================

A released transmitter is fed to the end of its codeword, so its last
codeword leaves whole. Lanes that keep their direction run on throughout.
``lane_dir`` and ``ctl_dir_tx`` of x and y change together, 16 ``core_clk``
edges or more after both lanes were disabled in step 2, so the old
transmitter's output is zero by then (its transmit control, synchronizer
and output register take at most 12.4 ns). ``ctl_enable`` rises one edge
after the change.
Step 7 ends without the join when ``LOCK_TIMEOUT`` units of 64 core cycles
pass or when ``CTRL.ASYM`` changes again. ``STATUS.FAIL`` is then set, the
configuration stays in force, and the reversal back may start at once. Lane
y still joins whenever it gains lock. ``STATUS.FAIL`` clears at the start of
the next reversal.

A lane's regional gate is closed only while the lane is disabled with both
FIFOs held in reset, and it is opened at least one cycle before
``ctl_enable`` rises.
A half gate (``u_cg_down``, ``u_cg_up``) is open while ``CTRL.ENABLE`` is set,
while its set runs or feeds a lane, while it holds, and while a buffer
writer of its half is enabled or still writing a codeword. The writers of a
stopped set therefore run on whatever ``ENABLE`` is, and the gate closes
only once no lane of the half receives with lock.

6.8 Crossbar apply
------------------

A write of 1 to ``XBAR_APPLY``, or step 4 of a reversal, asks both readers to
hold. A reader holds at its next codeword boundary, once the words already
read have left the SRAM and the crossbar, and a stopped set holds at once.
The sequencer then pulses ``xbar_apply`` for both ports and releases the
holds four cycles later, so no word passes the crossbar while its selects
change.

6.9 Protocol models
-------------------

Two Murphi models check the rules above before the RTL. ``make model`` runs
them with rumur, compiled with ``-O2 -mcx16``, outside CI. Each model also
runs once with a planted fault, and the target fails unless the verifier
reports it.

The reversal model (``model/murphi/reversal.m``) exchanges messages between
the sequencer, the writers and lanes of the pair that reverses, and both
readers. Every message that a unit does not expect in its state is an error.
It checks that a writer and a reader act only on a receiving lane, that a
gate closes only on a disabled lane, that the configuration in force matches
the lane directions whenever the sequencer is idle, and that every transition
can end. Lock gain, lock loss, lock time-out and register writes occur at any
point, except that the far end sends nothing on the pair while it reverses.
Lanes that keep their direction are left out.

The pointer model (``model/murphi/pointers.m``) runs the read and write
pointers, offsets, credits, the read pipeline, the transmit FIFO and the
transmit port cycle by cycle, for a set of two lanes with 4-word codewords,
4 slots, a start fill of 2 words, 5 credits, a transmit FIFO of 5 entries,
the low mark at the level of the start fill plus 4 and the high mark 6 words
above it. One start state has 7 credits and 7 entries, which stand for
``CREDITS`` above its reset value. Lane 0 starts the set, and lane 1 locks later and joins it.
The model checks that no word is read before it is written or overwritten
before it is read, that lane 1 reads the same sequence number, type and word
place as lane 0, that no data codeword leaves lost or repeated, that the
transmit FIFO never underflows or misses a boundary, that no skip is dropped
or repeated without a clock offset or a joining lane behind, and that a
joining lane needs at most two repeats. Receive words reach the core every
other cycle, the transmit FIFO flag and the credit return may take one more
cycle, and one transmit or receive word may be added per widest skip spacing.
Lane 1 may lose one header at any point after it has locked, whether it is
measured, waits or runs. Its writer then drops words as section 6.1 gives,
and the model checks that the lane leaves and rejoins without a misaligned
read.

Each join repeat leaves a codeword of debt, which a drop pays once no
level lies below the return mark, a codeword above the low mark (the start
fill plus 8 words in the model). The model checks that no drop leaves the
level read at the decision below the low mark. A skip repeated for the low
mark with no clock offset is allowed only as the first such repeat after a
debt drop, and that repeat clears the debt. Two cover points require that a
debt is paid and that such a repeat occurs, both with no clock offset
outstanding, so a lane left at the low mark by a debt drop does read below
it later, as section 6.4 gives.

A drop needs the header of the group's second skip codeword written, a fill
of 5 words in the model. It is judged in the first cycle in which the reader
decides at the boundary, except that a due drop whose second header is not
yet written waits there for it while more than 5 words are in use, and each
cycle of the wait judges it again. The design waits while more than 8 words
are in use, its return mark less the 17 words that hold the second header
and the 2 words by which its level lags the credit counter, so a wait that
begins at the return mark ends on the header. The model's level has no such
lag, so its count is its return mark less 5 words, which is its 5 credits.
As at the design's depth of 8, a reader with 5 credits never waits, since a
level at the return mark always holds the header. The wait therefore occurs
only in the start state with 7 credits, which has no skew, a fast receive
clock and no lost header. In that start state the crossbar may also hold
the reader once, for one or two cycles, from a decision at the first skip of
a group, and a drop is taken during the hold. The model checks that a group
of two skip codewords is not passed without the drop while a debt drop was
due there with its second header not yet written and more than 5 words in
use, and that no boundary loses more than two cycles with a word and a
credit to the hold and a drop together, the length of the longest hold.
Cover points require a wait
for the second header and a drop that comes due after a boundary's first
decision.

The set reader model in Python (section 6.10) holds its reader at a boundary
only while a running lane has no word, which puts that lane below the low
mark, so no drop can come due during that hold. It models the wait for the
second header and not the rule of the first decision.

In two of the start states, ``CTRL.ENABLE`` may fall while lane 1 waits and
rise again, once each in a wait. It changes only at a codeword boundary at
which the pointer decides, because a running reader uses the bit nowhere
else. While it is 0, lane 1 neither joins nor has a skip repeated for it,
and a drop is made under the other conditions of section 6.4, so each drop
takes a codeword from the waiting lane's fill as well. A lane whose fill has
left the range in this way is repeated back once the bit rises. The bound of
two join repeats counts from the latest rise. At the model's size the count
over a whole wait also stays within two, as a run without the reset at the
rise showed (20,740,914 states, no error). A cover point requires a drop
while lane 1 waits with ``CTRL.ENABLE`` at 0.

In one start state the offsets become manual once lane 1 runs, and lane 1
then loses a header while the reader trails its writer by more than a
codeword. The lane leaves, is measured again as without manual offsets, and
rejoins once its fill lies in range and its read has reached the slot of its
matched header. The flag for the second condition is loaded when the wait
begins, set if the read lies at or up to one slot past the match (half of
the model's four slots, as the full design tests half of its sixteen), and
is then set when the read slot equals the matched slot. The model checks
that no slot written before the leave is read after the rejoin and that
lane 1 reads the same sequence number and type as lane 0, as after every
join. Two more cover points require that the rejoin occurs and that the
flag is set by the equality.

The port has two transmitting lanes, whose transmit FIFOs hold the same
words, and the second lane is kept only as its flags for the set's first
header and the word behind it. The model's pipeline shows that header two
to two and a half reads before the first boundary, one read earlier than
the design (section 6.5), so each lane's flags show it one read later than
the pipeline. In the start state without skew against a fast transmit
clock, each flag then adds 0, 1 or 2 reads on its own, drawn at the set
start, and the second never shows before the header. The first boundary is
held, with its phase, while a lane's flags do not show both words one read
before the boundary, for at most two reads. The model checks that both
lanes forward the set's first header on that boundary and that every lane
shows the second word by its read, and a cover point requires a wait of
two reads. The check that lane 1 reads the same header as lane 0 also fails on
a slot whose header is undefined (a slot that the reader has left), because
a faulted run can reach such a slot before any other error.

Three planted faults cover the rules of functional ECO 1. With the rejoin
of release 1.1 (``MANUAL_PROGRAMMED``), lane 1 waits at the offset in force
and the fill alone decides, so it reads a slot written before it left. With
a debt drop taken ahead of the repeat for a waiting lane while
``CTRL.ENABLE`` is 1 (``DEBT_WHILE_WAITING``), the lane is left behind and
needs a third join repeat. With the return mark compared one word low
(``RETURN_OFF_BY_ONE``), a debt drop leaves a level below the low mark.
Two planted faults cover release 1.6. With the first boundary of release
1.5, which never waits (``FIXED_BOUNDARY``), a lane whose crossing adds two
reads misses the boundary. With a boundary that waits for the header alone
(``HEADER_ONLY_READY``), the first codeword's second word misses its read.
Two planted faults cover the drop of release 1.6. With no wait for the
second header, as in the third release 1.6 candidate (``DROP_NO_WAIT``), a
debt drop that is due at a group of two is passed and the debt kept. With
the drop judged in every cycle at a boundary (``DROP_ANY_CYCLE``), a drop
that comes due during a hold is taken after it and adds a cycle to the
boundary's pause, but in the start state with the hold no drop comes due
after a boundary's first decision.
The model's level takes each credit as the counter does, not two core
cycles later as the design's (section 6.4).

The pointer model was cut down to run within five minutes. It leaves out the
following.

* Lane skews other than none and 3 words. With 3 words either lane may be
  the late one.
* A lost header together with lane skew or a clock offset word. A run with
  a loss has neither, and the writer reports the loss at the lost header
  rather than at the second dropped word.
* Manual offsets other than after lane 1's first join, with skew or a fast
  transmit clock, or with a loss at a fill of a codeword or less. A set
  start on programmed offsets is not modelled, because lane 0 starts alone.
  States of the manual run in which lane 0's fill passes 12 words are
  discarded, because at 4 slots two join repeats already fill the buffer,
  and the writer's overflow is not modelled.
* The matched slot outside the manual run. Lane 1 joins there on its fill
  alone.
* The end of the offset measure. Lane 0 is the reference lane throughout,
  and the measure waits for lane 1's target header however long it takes.
* The margin of the join limit, the leave of a running lane past the fill
  limit, and the split of a waiting lane's fill into below and above the
  range. The model's fill has no wrap bit, so at 4 slots a lane above the
  range reads as one behind, and lane 1 is repeated while its fill lies
  outside the range on either side.
* ``CTRL.ENABLE`` changes outside the manual run and the run with lane 1
  three words late against a fast receive clock, a fall while lane 1 is
  measured or runs, more than one fall and rise in a wait, a set start held
  by the bit, and the cycle by which the reader's registered copy lags the
  register.
* Writes of ``START_FILL`` and ``CREDITS``. Their constants stand for the
  values held from the set start. Credits above 5 are modelled only in the
  start state with 7 credits.
* A low-mark repeat that fails to clear the debt. No property compares the
  debt with the join repeats that made it.
* Receive jitter on lane 0. Lane 1's receive FIFO may add a cycle.
* More than two clock offset words in a run, and runs with more than one
  data codeword between skip groups.
* Lane 1's transmit path, which moves in step with lane 0's and is checked
  where lane 1 is read.
* A set that starts with two lanes. Lane 1 locks only once the transmitters
  run, so every start in the model is a start of one lane and every second
  lane joins.
* Extra reads of the first header's flag outside the start state without
  skew against a fast transmit clock, so never with a lost header, manual
  offsets or an ``ENABLE`` change, and extra reads of the flag and the
  credit return beyond one cycle on later words (section 5.1 allows two
  ``tx_clk`` cycles). The restart toggle's crossing, a boundary pulled in
  at a restart and a boundary of the port's earlier phase are not modelled
  either, because the port is idle before the set's only start. The port
  restart model of section 6.10 covers them, so the model is unchanged by
  the own codewords on an old boundary in the toggle's own cycle and on the
  boundary pulled in at every restart.
* The core to word rate of 17 to 10, modelled as 2 to 1, misplaced headers,
  overflow, a lane that leaves other than on a lost header, a transmit
  reset that stops the set, and the ``OFFSET_i`` read-back.
* The crossbar hold outside the start state with 7 credits, more than one
  hold in a run, and a hold that starts after a boundary's first decision.
  In that start state no drop comes due after a boundary's first decision,
  so ``make model`` does not check the rule of the first decision (see the
  runs below).

The results of ``make -k model MODEL_THREADS=4`` at commit 81e125e are
given below. The reversal model and its fault are unchanged since the
earlier run of release 1.6, whose figures they keep. The pointer model's
clean run fails, and so ``make model`` fails. It stops on a transmit
underflow in the start state with lane 1 three words late against a fast
transmit clock, after lane 1's join repeat and debt drop, where two clock
offset words and a late FIFO flag empty the FIFO with every credit in use.
The model of the earlier first boundary reaches the same underflow once
the header's lag is drawn in every start state with a fast transmit clock,
so it does not come from the second word's wait. Whether it is an effect
of the model's 2 to 1 clocks and offset words or a lack of credit margin in
the design is open. Three faults are not caught. Two stop first on another
error, and ``DROP_ANY_CYCLE`` stops on the transmit underflow as well, but
it would not be caught without it either, as given below.

======================== ============= ========= =============================================
Run                      States        Time      Result
======================== ============= ========= =============================================
reversal                 57,576        1 s       no error
pointers                 15,628,761    211 s     transmit underflow (fails)
fault PLANTED            57,576        1 s       "transition ends" violated
fault JOIN_ANY_FILL      2,376,201     33 s      caught
fault MATCH_ON_SKIP      53,334        0 s       caught
fault FILL_ONLY_MARKS    1,953         0 s       caught
fault WRITE_ON_LOSS      3,078,330     40 s      not caught: stops on a repeat without a
                                                 clock offset
fault MANUAL_PROGRAMMED  8,527,253     110 s     caught
fault DEBT_WHILE_WAITING 15,377,312    211 s     not caught: stops on the transmit underflow
fault RETURN_OFF_BY_ONE  7,004,020     95 s      caught
fault FIXED_BOUNDARY     13,071        0 s       caught
fault HEADER_ONLY_READY  14,738        0 s       first codeword's second word misses its read
fault DROP_ANY_CYCLE     15,541,415    221 s     not caught: stops on the transmit underflow
fault DROP_NO_WAIT       11,275,003    163 s     caught in the start state with 7 credits
======================== ============= ========= =============================================

The start state with 7 credits was also run alone, with the other start
states cut from a copy of the model. It ends with no error after 4,776,129
states in 79 s. The wait for the second header and the debt drop are
covered there, and a drop that comes due after a boundary's first decision
is not, so ``DROP_ANY_CYCLE`` gives the same states and no error.

A second copy gives the same hold to the start states with 3 words of skew
against a fast receive clock, and the verifier goes on past errors. There
``DROP_ANY_CYCLE`` is caught as a boundary that pauses the reads beyond its
hold (5,046,557 states in 76 s). The rules of release 1.6 stop there too,
on a repeat without a clock offset many cycles after a hold (6,084,105
states in 90 s). Whether that repeat comes from the model's 2 to 1 clocks
or from the repeat rule, which judges a repeat in every cycle at a boundary,
is open, and the hold is therefore kept to the start state with 7 credits.

A faulted run stops at the first error that a thread finds, so its state
count varies from run to run.

The models led to the decisions below, each now part of sections 6.1 to 6.8.

* A lock report reaches the sequencer at any time. The sequencer keeps a
  view of each lane's lock and starts a join from that view only while it is
  idle or waiting for lock, never from the report itself.
* A join that completes after the sequencer has asked the lane to leave is
  stale and is ignored. The leave follows in order.
* A release of a transmitter cancels an activation that has not reached a
  boundary, and a lock wait that ends also ends the wait for the activation.
* An offset is measured on a target header that every lane writes after
  the measure has begun, and only data and idle headers match. With the
  target at the current header and skip headers allowed (the planted fault
  ``MATCH_ON_SKIP``), a lane that is early matches the skip codeword that
  follows the target, and its offset is one codeword off.
* A writer told to stop ends at the next header or at once without lock.
  Waiting for a header alone hangs the reversal when the old receiver loses
  lock while it drains (the planted fault of the reversal model).
* A lane joins only with its start fill at a boundary. Joined at once, a
  lane that is behind is read ahead of its writer, which then writes over
  words the reader holds (the planted fault ``JOIN_ANY_FILL``).
* The fill level counts the words in the transmit path. On the SRAM fill
  alone, a set that has just started sits below the low mark and repeats a
  skip without cause (the planted fault ``FILL_ONLY_MARKS``).
* The read floor is one word, and ``START_FILL`` applies only at the start
  and at a join. A floor of ``START_FILL`` after a drop stalls the reads, and
  both transmitters miss the next boundary.
* The low mark sits below the level that the restart wait gives, by the
  credits still on their way back. With it one word higher, a set repeats a
  skip with no clock offset at all.
* The restart wait covers the read pipeline, the transmit FIFO flag, one
  word of receive jitter and one word of drift, so the first boundary finds
  more than the header in the FIFO. With a wait of three words, one late
  flag and one drift word emptied the FIFO after the first boundary.
* The credits cover the round trip with one to spare. At 3 credits against a
  round trip of 3.5 words the FIFO ran empty, as the full design's 7 of 8.
* The marks are more than a codeword apart. With exactly one codeword, a
  repeat for a slow receive clock was followed by a drop at the next group.
* A writer that has lost a header writes nothing while its lane is read.
  With the writer going on at the next header (the planted fault
  ``WRITE_ON_LOSS``), a lane whose fill is above a codeword is read on at
  its old offset into the slots written after the loss.

6.10 Tests from the models
--------------------------

Each counterexample that the models found is a test case for the
testbench, listed below. Cases M12 to M17 come from the tests of the Python
set reader model (``tests/test_model.py``) for the rules of release 1.5.
``make test-model-release14`` runs the tests of M12, M13, M14, M16 and M17
on the rules of release 1.4, and each must fail there. The test of M15
passes on those rules and fails when the matched-slot flag is set on
equality alone. M18 follows the pointer model's cover point for a drop
while a lane waits with ``CTRL.ENABLE`` at 0. Cases M19 to M23 come from
the tests of the port restart model below for the rules of release 1.6,
and ``make test-model-release15`` runs them on the rules of release 1.5,
where each must fail. Cases M25 and M26 come from the set reader model's
tests of the drop with ``CREDITS`` above its reset value, and ``make
test-model-release16c`` runs them on the rules of the third release 1.6
candidate (1.6c), where each must fail. M27 passes on those rules too,
because a reader that never waits pauses no boundary beyond a drop.

==== =============================================================== ==========================================
Case Stimulus                                                        Expected
==== =============================================================== ==========================================
M1   Write ``CTRL.ASYM`` while lane 2 is not yet locked, then let it Reversal completes, lane 6 joins the up
     lock during the drain                                           set, lane 2 never joins the down set
M2   Lane 2 locks, and ``CTRL.ASYM`` is written before it has        Reversal completes with no error, and lane
     joined                                                          2 leaves before its first codeword is sent
M3   Reversal with lane 6 held out of lock until ``LOCK_TIMEOUT``,   ``STATUS.FAIL`` set, the reversal back
     then ``CTRL.ASYM`` written back at once                         ends with lane 2 fed again
M4   Lane 2 loses lock while it drains in a reversal                 Reversal completes, and lane 2's partial
                                                                     codeword is not forwarded
M5   Set start with ``START_FILL`` = 3, no clock offset, 2,000       ``DROP_REPEAT`` stays zero
     codewords with a skip group every 16
M6   Transmit clock fast by one word per skip spacing, from the      No transmit underflow, one repeat per
     first codeword after the start                                  16 words of drift
M7   Lane 3 locks 6 words after lane 2 has started the down set      Lane 3 joins after repeats and leaves
                                                                     aligned with lane 2
M8   Lane 3 locks one codeword earlier than lane 2, with skip        Offsets taken from data headers only,
     groups right after the target header                            lanes leave aligned
M9   Transmit clock 300 ppm fast, run on for 200 codewords past      No drop follows a repeat
     the first repeat
M10  Receive clock 300 ppm fast, skip group at the first codeword    One drop, no transmit underflow, and both
     after the level exceeds the high mark                           transmitters keep the port boundary
M11  Lane 3 joins after repeats, then loses one header while its     Lane 3 leaves at the lost codeword and
     fill is above one codeword                                      rejoins aligned with lane 2
M12  Down set at ``START_FILL`` 3: write ``START_FILL`` 11 while it  No repeat or drop at the write, one join
     runs, let lane 3 lock one word behind and join, then apply a    repeat and one drop at the next group,
     transmit reset to port B                                        and the restarted set 8 words (12.8 ns)
                                                                     deeper with no repeat
M13  Lane 3 running at an offset of -5, outside -4 to +3: read       Every lane in the restarted set at its
     every ``OFFSET_i[11:8]``, write the values back with            start, with the latency of a set start
     ``CTRL.OFFSET_MANUAL`` set, then apply a transmit reset
M14  Lane 3 six words late, skip group every 16 codewords, and 24    Lane 3 joins at the boundary after its
     to 40 words late with groups every 8 to 32 codewords            last repeat
M15  Lane 3 two codewords late, skip group every 4 codewords         Lane 3 joins at the boundary after its
                                                                     second repeat
M16  Lane 3 loses a header, ``CTRL.ENABLE`` is 0 for 16 codewords    Lane 3 joins within one codeword after
     and then 1                                                      ``CTRL.ENABLE`` rises, aligned
M17  ``CTRL.ENABLE`` 0 with lane 3 out after a header loss, receive  Drops in ``DROP_REPEAT``, no overflow bit
     clock 600 ppm fast for 300 us, then ``CTRL.ENABLE`` 1           in any ``LANE_STAT_i``, no repeat while
                                                                     lane 3 is out, and lane 3 rejoins aligned
M18  Lane 3 late by the widest skew joins after a repeat,            At most two repeats after the rise, then
     ``CTRL.ENABLE`` falls before its join, the set drops a skip for lane 3 joins aligned with no transmit
     the debt or a fast receive clock, and ``CTRL.ENABLE`` rises     underflow
M19  Transmit reset of port B with every transmit FIFO write pointer The set's first header on the restarted
     crossing two cycles slow                                        boundary on every lane, within 30 ns
M20  As M19 with lane 6's write pointer crossing slow and lane 7's   Codeword 0 on one boundary on both lanes,
     nominal                                                         no underflow
M21  Transmit reset of port B with the restart toggle's crossing two An own skip codeword at the pulled-in
     cycles slow, the write pointers nominal, and the port phase at  boundary, the first data codeword whole
     13 to 15 when the toggle is seen
M22  ``XBAR_APPLY`` written in each core cycle from three before to  The start follows the hold, and the first
     three after a set start                                         header meets the restarted boundary
M23  As M21 with the port phase at 0 when the toggle is seen and the The first data codeword whole on every
     first ``tx_clk`` edge more than 1.506 ns after the start        lane, within 30 ns
M24  A set start with each of the first four write pointer steps of  Codeword 0 whole on every lane, no
     a lane 0, 1 or 2 cycles slow on its own                         underflow
M25  Depth 24 with ``CREDITS`` 11, 12, 16 or 24: lane 3 rejoins one  One join repeat, the debt dropped at the
     word behind lane 2                                              first group after it, and at most 30 ns
                                                                     from that group on
M26  As M25 with lane 3 rejoining at its own skew                    As M25
M27  Depth 8 with ``CREDITS`` 8: M25, then a receive clock 600 ppm   No boundary pauses the reads for more
     fast, so that drops are due at the high mark                    than three core cycles, no transmit
                                                                     underflow
==== =============================================================== ==========================================

The set reader model takes ``CREDITS`` as an option. With it the reader
reads ahead of the word rate while a credit is free, by up to 0.7 words in
a word time, and the level counts the credits in use and 2 words whose
credits are still on their way back. Above the reset value a level at the
return mark then holds fewer than 17 words in the SRAM, as in the design.
At the first group after a join repeat the model's SRAM fill is 15 to 17
words at ``CREDITS`` 11 and 2 to 4 words at 24, where the design showed 6
and 5 at 24, so the model waits longer than the design. At 24 it waits 13 to 15
words, and the boundary pauses the reads for up to 29 core cycles with the
drop, against about 20 in the design. Without ``CREDITS`` the reader reads
at the word rate as before, and a lane that rejoins at its own skew then
joins without a repeat.

The port restart model (``PortRestart`` in ``model/retimer_model.py``)
follows one port from a set start cycle by cycle, at the nominal clock
periods. It contains the start decision, the read pipeline into each
transmit FIFO, the restart toggle and each lane's write pointer crossing
into ``tx_clk``, the phase of ``tx_port`` with its pulled-in and held
boundaries, the transmit output of every lane, and the credits. Each
crossing may take 0, 1 or 2 extra cycles on its own, each step of a write
pointer too, and the receive crossing moves the start against the words.
Latency is counted from the first four rows of the budget in section 7,
one core cycle to the start (two in release 1.5), and the model's cycles
from the start to ``phy_tx_data``. At nominal crossings release 1.6 sends
the words of release 1.5, at some phases one ``tx_clk`` cycle later,
because the restarted boundary waits for each lane's second word. The
start is 9.6 to 11.2 ns ahead of ``phy_tx_data``, the latency is 23.09 to
24.67 ns, and 7 credits hold the word rate while 6 do not, as in the
workload run (section 6.3).

The tests sweep the first ``tx_clk`` edge over 16 or 64 places in its
cycle, the port phase at the toggle and the extra cycles of each crossing.
Their results on both rule sets are given below, for the first edge over
64 places and the receive crossing nominal unless a case says otherwise.

==== ======================================== ======================================== ========================================
Case Crossings                                Release 1.5                              Release 1.6
==== ======================================== ======================================== ========================================
M19  write pointers 2 cycles slow             header misses the boundary at 60 of 64   header on the boundary after up to two
                                              places, 50.28 ns                         cycles of wait, 27.04 ns
M20  write pointers 0 and 2 cycles slow       codeword 0 a codeword apart at 60 of 64  codeword 0 on one boundary, no
                                              places, the early lane underflows after  underflow, 27.04 ns
                                              11 words
M21  toggle 2 cycles slow, phase 13 to 15     first data codeword cut to 3 words at    own skip codeword at the pulled-in
                                              every place                              boundary, 27.04 ns
M22  hold of 2 core cycles at the start       header misses the boundary at 7 of 64    start 2 core cycles later, 1.88 ns
                                              places, 48.96 ns                         more latency, 26.55 ns
All  receive crossing 2 cycles slow, every    52.16 ns                                 29.75 ns
     other crossing 0 to 2, every phase
M23  toggle 2 and receive 2 cycles slow,      first data codeword cut to 4 words at 4  own codewords at the old and pulled-in
     write pointer nominal, phase 0           of 64 places                             boundaries, first data codeword whole,
                                                                                       28.92 ns
M22  hold of 2 core cycles, receive and       misaligned at 7 of 64 places, 54.04 ns   start 2 core cycles later, 31.63 ns,
     toggle 2 cycles slow, write pointers                                              over the bound
     0 to 2
==== ======================================== ======================================== ========================================

In M23 the boundary of the old phase falls in the cycle in which the toggle
is seen, and a lane whose write pointer crossing is nominal already shows
the set's first header there. Release 1.6 marks that boundary with
``tx_cw_idle`` as it marks a pulled-in one, so every lane starts an own
codeword there and another at the pulled-in boundary in the next cycle, and
the header waits for the restarted boundary.

The worst latency of the sweeps without a hold (``make test-model``) is
29.75 ns, with the receive crossing two cycles slow, the toggle one, one
lane's write pointer two and the first ``tx_clk`` edge 0.825 ns after the
start. No port phase at the toggle, M23's included, gives more.

A start held by the crossbar hold is not within the bound. Release 1.6
takes the start only once the hold ends, so each core cycle of hold adds
0.94 ns to a start whose crossings are slow. A hold of one core cycle with
the receive and toggle crossings two cycles slow reaches 30.69 ns, and a
hold of two reaches 31.63 ns. Release 1.5 keeps 29.86 ns there with nominal
write pointers, because its start does not wait, but then misses the
boundary when a write pointer is slow. This is kept as a listed miss, a
test that is expected to fail against the 30 ns bound on the rules of
release 1.6.
