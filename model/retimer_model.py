# ----------------------------------------------------------------------------
# retimer_model.py  Word-level reference model of the retimer
# ----------------------------------------------------------------------------
import bisect
import math
from dataclasses import dataclass, field

WORD_MASK = (1 << 64) - 1
CW_WORDS = 16
MARKER = 0xE54B1F0D
TYPE_DATA = 0
TYPE_IDLE = 1
TYPE_SKIP = 2
SRAM_WORDS = 128
START_FILL_MIN = 3
LOCK_HEADERS = 4
LOSS_CODEWORDS = 4
OWN_PERIOD = 64
OWN_SKIPS = (62, 63)
LEAD_CODEWORDS = 8

CONFIGS = {
    "symmetric": ("tx", "tx", "rx", "rx", "rx", "rx", "tx", "tx"),
    "asymmetric": ("tx", "tx", "tx", "rx", "rx", "rx", "rx", "tx"),
}


# ----------------------------------------------------------------------------
# Codewords
# ----------------------------------------------------------------------------
def header(seq, kind):
    return ((kind & 3) << 40) | ((seq & 0xFF) << 32) | MARKER


def parse_header(word):
    if word is None or word & 0xFFFFFFFF != MARKER:
        return None
    return (word >> 32) & 0xFF, (word >> 40) & 3


@dataclass(frozen=True)
class Codeword:
    seq: int
    kind: int
    payload: tuple
    arrival: int = field(default=0, compare=False)

    def words(self):
        return [header(self.seq, self.kind)] + list(self.payload)

    def zero_payload(self):
        return all(word == 0 for word in self.payload)


def codeword(seq, kind, payload=None):
    if payload is None:
        payload = (0,) * (CW_WORDS - 1)
    assert len(payload) == CW_WORDS - 1
    return Codeword(seq & 0xFF, kind, tuple(payload))


def flatten(codewords):
    words = []
    for item in codewords:
        words.extend(item.words())
    return words


def link_stream(kinds, first_seq=0, payload_of=None):
    """Codewords for a list of kinds, numbered as a transmitter numbers them.

    payload_of(index) gives the 15 payload words of a data codeword.
    """
    seq = first_seq
    out = []
    for index, kind in enumerate(kinds):
        if kind == TYPE_SKIP:
            out.append(codeword(seq - 1, TYPE_SKIP))
            continue
        payload = payload_of(index) if kind == TYPE_DATA and payload_of else None
        out.append(codeword(seq, kind, payload))
        seq += 1
    return out


def own_idle(count, first_boundary=0, first_seq=0):
    """A transmitter's own codewords from a given port boundary count."""
    seq = first_seq
    out = []
    for boundary in range(first_boundary, first_boundary + count):
        if boundary % OWN_PERIOD in OWN_SKIPS:
            out.append(codeword(seq - 1, TYPE_SKIP))
        else:
            out.append(codeword(seq, TYPE_IDLE))
            seq += 1
    return out


def filler(reference):
    kind = TYPE_SKIP if reference.kind == TYPE_SKIP else TYPE_IDLE
    return codeword(reference.seq, kind)


# ----------------------------------------------------------------------------
# PHY word streams
# ----------------------------------------------------------------------------
def to_phy(words, bit_offset, leading=0):
    """PHY words carrying an aligned stream that starts at bit_offset.

    The low bit_offset bits of the first PHY word come from leading.
    """
    if bit_offset == 0:
        return [word & WORD_MASK for word in words]
    low_mask = (1 << bit_offset) - 1
    out = []
    carry = leading & low_mask
    for word in words:
        out.append(((word << bit_offset) | carry) & WORD_MASK)
        carry = word >> (64 - bit_offset)
    out.append(carry)
    return out


@dataclass
class AlignedWord:
    word: int
    hdr: bool
    first: bool
    arrival: int


@dataclass
class FramerResult:
    words: list
    bad_codewords: int = 0
    locks: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    offsets: list = field(default_factory=list)


def frame(phy_words, valid=None):
    """Framer and aligner of one lane: lock rules and aligned words."""
    stream = [word for index, word in enumerate(phy_words)
              if valid is None or valid[index]]
    result = FramerResult(words=[])
    locked = False
    offset = 0
    candidate = None
    last_header = 0
    bad_run = 0

    for index in range(len(stream) - 1):
        window = (stream[index + 1] << 64) | stream[index]

        # hunt
        if not locked:
            if candidate is not None and index - candidate[1] == CW_WORDS:
                if (window >> candidate[0]) & 0xFFFFFFFF == MARKER:
                    candidate = (candidate[0], index, candidate[2] + 1)
                else:
                    candidate = None
            if candidate is None:
                matches = [o for o in range(64)
                           if (window >> o) & 0xFFFFFFFF == MARKER]
                if matches:
                    candidate = (matches[0], index, 1)
            if candidate is not None and candidate[2] == LOCK_HEADERS:
                locked = True
                offset = candidate[0]
                candidate = None
                last_header = index
                bad_run = 0
                result.locks.append(index)
                result.offsets.append(offset)
                word = (window >> offset) & WORD_MASK
                result.words.append(AlignedWord(word, True, True, index + 1))
            continue

        # locked
        word = (window >> offset) & WORD_MASK
        is_header = word & 0xFFFFFFFF == MARKER
        distance = index - last_header
        bad = False
        if is_header:
            if distance < CW_WORDS:
                bad = True
            elif distance == CW_WORDS:
                bad_run = 0
            last_header = index
        elif distance % CW_WORDS == 0:
            bad = True
        if bad:
            result.bad_codewords += 1
            bad_run += 1
            if bad_run == LOSS_CODEWORDS:
                locked = False
                result.losses.append(index)
                continue
        result.words.append(AlignedWord(word, is_header, False, index + 1))
    return result


# ----------------------------------------------------------------------------
# Buffer writer
# ----------------------------------------------------------------------------
@dataclass
class Segment:
    codewords: list
    align_errors: int = 0
    lost: bool = False
    lock: int = 0

    def kept(self):
        # The codewords judged bad before a loss of lock are not predicted,
        # because the reader may or may not have taken them.
        if self.lost:
            return self.codewords[:-(LOSS_CODEWORDS + 1)]
        return self.codewords


def write_codewords(aligned):
    """Codewords as the buffer writer places them.

    A segment starts at each lock and after each lost header. One payload
    word without a header is a word added by the PHY and is dropped. A
    second one in a row means that a header was lost, so the lane leaves its
    set after the codewords already written and rejoins from a later header.
    """
    segments = []
    current = None
    words = []
    arrival = 0
    strays = 0
    broken = False

    def close(pad):
        nonlocal words
        if words:
            if pad:
                current.align_errors += CW_WORDS - len(words)
                words += [None] * (CW_WORDS - len(words))
            seq, kind = parse_header(words[0])
            current.codewords.append(
                Codeword(seq, kind, tuple(words[1:]), arrival))
        words = []

    for item in aligned:
        if item.first:
            if current is not None:
                words = []
            lock = current.lock + 1 if current is not None else 0
            current = Segment([], lock=lock)
            segments.append(current)
            strays = 0
            broken = False
        if current is None:
            continue
        if item.hdr:
            close(pad=True)
            if broken:
                current = Segment([], lock=current.lock)
                segments.append(current)
                broken = False
            strays = 0
            words = [item.word]
            arrival = item.arrival
            continue
        if not words:
            current.align_errors += 1
            strays += 1
            broken = broken or strays == 2
            continue
        words.append(item.word)
        if len(words) == CW_WORDS:
            close(pad=False)
    return segments


# ----------------------------------------------------------------------------
# Configuration and crossbar
# ----------------------------------------------------------------------------
@dataclass
class Config:
    asym: bool = False
    xbar_map: int = 0xE4E4
    start_fill: int = START_FILL_MIN
    offsets: dict = None

    def directions(self):
        return CONFIGS["asymmetric" if self.asym else "symmetric"]

    def lane_dir(self):
        return sum(1 << lane for lane, d in enumerate(self.directions())
                   if d == "tx")

    def sets(self):
        dirs = self.directions()
        return {
            "down": [lane for lane in range(4) if dirs[lane] == "rx"],
            "up": [lane for lane in range(4, 8) if dirs[lane] == "rx"],
        }

    def source(self, tx_lane):
        select = (self.xbar_map >> (2 * tx_lane)) & 3
        return select + (4 if tx_lane < 4 else 0)

    def max_offset(self):
        fill = max(self.start_fill, START_FILL_MIN)
        return (80 - fill) // CW_WORDS


# ----------------------------------------------------------------------------
# Lane sets: deskew, lockstep reading, rejoin
# ----------------------------------------------------------------------------
GAP_IDLE = "gap_idle"
GAP_ANY = "gap_any"


def _nearest(codewords, seq, arrival):
    best = None
    for index, item in enumerate(codewords):
        if item.kind in (TYPE_DATA, TYPE_IDLE) and item.seq == seq:
            if best is None or abs(item.arrival - arrival) < \
                    abs(codewords[best].arrival - arrival):
                best = index
    return best


def _nearest_arrival(codewords, arrival):
    return min(range(len(codewords)),
               key=lambda index: abs(codewords[index].arrival - arrival))


@dataclass
class SetResult:
    members: list
    offsets: dict
    excluded: list
    streams: dict


def run_set(lanes, segments, config):
    """Token streams of each lane of a set as the reader forwards them."""
    firsts = {lane: segments[lane][0].codewords for lane in lanes
              if segments.get(lane) and segments[lane][0].codewords}
    if not firsts:
        return SetResult([], {}, list(lanes), {lane: [GAP_IDLE] for lane in lanes})

    # reference codeword
    last = max(firsts, key=lambda lane: firsts[lane][0].arrival)
    ref_index = next(index for index, item in enumerate(firsts[last])
                     if item.kind in (TYPE_DATA, TYPE_IDLE))
    reference = firsts[last][ref_index]

    # offsets
    starts = {}
    offsets = {}
    excluded = [lane for lane in lanes if lane not in firsts]
    for lane, codewords in firsts.items():
        if config.offsets is not None:
            offset = config.offsets.get(lane, 0)
            target = reference.arrival - CW_WORDS * offset
            index = _nearest_arrival(codewords, target)
        else:
            index = _nearest(codewords, reference.seq, reference.arrival)
            if index is None:
                excluded.append(lane)
                continue
            offset = round((reference.arrival - codewords[index].arrival)
                           / CW_WORDS)
        if offset > config.max_offset():
            excluded.append(lane)
            continue
        starts[lane] = index
        offsets[lane] = offset

    members = sorted(starts)
    streams = {lane: [GAP_IDLE] for lane in lanes}
    if not members:
        return SetResult([], offsets, excluded, streams)
    leader = max(members, key=lambda lane: len(firsts[lane]) - starts[lane])
    timeline = firsts[leader][starts[leader]:]
    for lane in members:
        streams[lane] += segments[lane][0].kept()[starts[lane]:]
    for lane in excluded:
        streams[lane].append(GAP_ANY)

    # rejoin after lock loss or a lost header
    for lane in members:
        for later in segments[lane][1:]:
            if not later.codewords:
                continue
            first = next((item for item in later.codewords
                          if item.kind in (TYPE_DATA, TYPE_IDLE)), None)
            if first is None:
                continue
            index = _nearest(timeline, first.seq, first.arrival)
            if index is None:
                continue
            own = later.codewords.index(first)
            streams[lane].append(GAP_ANY)
            streams[lane] += later.kept()[own:]
    for lane in lanes:
        streams[lane].append(GAP_ANY)
    return SetResult(members, offsets, excluded, streams)


@dataclass
class Prediction:
    config: Config
    framers: dict
    segments: dict
    sets: dict
    tx: dict

    def tx_lanes_of(self, set_name):
        members = self.config.sets()[set_name]
        return [lane for lane, d in enumerate(self.config.directions())
                if d == "tx" and self.config.source(lane) in members]


def predict(inputs, config=None):
    """Predict each transmitting lane's codeword stream.

    inputs maps a receiving lane to its PHY words, or to a tuple of aligned
    words and a bit offset, or to a tuple of PHY words and valid flags.
    """
    config = config or Config()
    framers = {}
    segments = {}
    dirs = config.directions()
    for lane, value in inputs.items():
        if dirs[lane] != "rx":
            continue
        valid = None
        if isinstance(value, tuple) and isinstance(value[1], int):
            phy = to_phy(value[0], value[1])
        elif isinstance(value, tuple):
            phy, valid = value
        else:
            phy = value
        framers[lane] = frame(phy, valid)
        segments[lane] = write_codewords(framers[lane].words)
        pieces = segments[lane]
        for index, segment in enumerate(pieces):
            last_of_lock = index + 1 == len(pieces) or pieces[index + 1].lock != segment.lock
            segment.lost = last_of_lock and segment.lock < len(framers[lane].losses)

    sets = {name: run_set(lanes, segments, config)
            for name, lanes in config.sets().items()}
    tx = {}
    for lane, d in enumerate(dirs):
        if d != "tx":
            continue
        source = config.source(lane)
        found = [result for name, result in sets.items()
                 if source in config.sets()[name]]
        tx[lane] = found[0].streams[source] if found else [GAP_IDLE, GAP_ANY]
    return Prediction(config, framers, segments, sets, tx)


# ----------------------------------------------------------------------------
# Checking transmitted words
# ----------------------------------------------------------------------------
def split_codewords(words):
    """Codewords of a transmitted word list, from its first header."""
    start = next((index for index, word in enumerate(words)
                  if parse_header(word)), None)
    if start is None:
        return 0, []
    out = []
    for base in range(start, len(words) - CW_WORDS + 1, CW_WORDS):
        fields = parse_header(words[base])
        payload = tuple(words[base + 1:base + CW_WORDS])
        if fields is None:
            out.append(Codeword(-1, -1, payload))
        else:
            out.append(Codeword(fields[0], fields[1], payload))
    return start, out


def _same(expected, seen):
    if expected.seq != seen.seq or expected.kind != seen.kind:
        return False
    return all(want is None or want == got
               for want, got in zip(expected.payload, seen.payload))


def _tokens(stream):
    """Group skip runs so that one codeword of each may go or come twice."""
    tokens = []
    index = 0
    while index < len(stream):
        item = stream[index]
        if isinstance(item, Codeword) and item.kind == TYPE_SKIP:
            run = 1
            while index + run < len(stream) and \
                    isinstance(stream[index + run], Codeword) and \
                    stream[index + run].kind == TYPE_SKIP and \
                    stream[index + run].seq == item.seq:
                run += 1
            tokens.append(("skip", item, run))
            index += run
            continue
        tokens.append(item)
        index += 1
    return tokens


def _step(token, positions, seen):
    count = len(seen)
    nxt = set()
    for position in positions:
        if token == GAP_ANY:
            nxt.update(range(position, count + 1))
        elif token == GAP_IDLE:
            end = position
            nxt.add(end)
            while end < count and seen[end].kind in (TYPE_IDLE, TYPE_SKIP) \
                    and seen[end].zero_payload():
                end += 1
                nxt.add(end)
        elif isinstance(token, tuple):
            _, item, run = token
            for length in (run - 1, run, run + 1):
                if length < 1 or position + length > count:
                    continue
                if all(_same(item, seen[position + k]) for k in range(length)):
                    nxt.add(position + length)
        elif position < count and _same(token, seen[position]):
            nxt.add(position + 1)
    return nxt


def match_stream(stream, words):
    """Whether transmitted words follow a predicted token stream.

    The forwarded stream may begin at any of the first LEAD_CODEWORDS
    predicted codewords, after the transmitter's own idle codewords, and
    may stop anywhere when the words run out.
    """
    _, seen = split_codewords(words)
    tokens = _tokens(stream)
    count = len(seen)
    leading = 1 if tokens and tokens[0] == GAP_IDLE else 0
    body = tokens[leading:]
    concrete = [index for index, token in enumerate(body)
                if token not in (GAP_IDLE, GAP_ANY)][:LEAD_CODEWORDS]
    for begin in concrete or [0]:
        positions = {0}
        if leading:
            positions = _step(GAP_IDLE, positions, seen)
        for token in body[begin:]:
            positions = _step(token, positions, seen)
            if count in positions:
                return True
            if not positions:
                break
        if count in positions:
            return True
    return False


def check_set_alignment(words_by_lane):
    """Transmitters of one set start codewords together with equal headers."""
    errors = []
    parsed = {lane: split_codewords(words) for lane, words in words_by_lane.items()}
    starts = {start for start, _ in parsed.values()}
    if len(starts) > 1:
        errors.append(f"codeword phases differ: {sorted(starts)}")
        return errors
    length = min(len(seen) for _, seen in parsed.values())
    lanes = sorted(parsed)
    for index in range(length):
        heads = {(parsed[lane][1][index].seq,
                  parsed[lane][1][index].kind == TYPE_SKIP) for lane in lanes}
        if len(heads) > 1:
            errors.append(f"codeword {index}: headers differ across lanes {lanes}")
    return errors


def check(prediction, observed):
    """Errors found in transmitted words against a prediction.

    observed maps each transmitting lane to its words, all taken from the
    same tx_clk cycle of their port.
    """
    errors = []
    for lane, words in observed.items():
        if lane not in prediction.tx:
            if any(words):
                errors.append(f"lane {lane} receives but transmits")
            continue
        if not match_stream(prediction.tx[lane], words):
            errors.append(f"lane {lane} does not follow its source "
                          f"lane {prediction.config.source(lane)}")
    for name in prediction.sets:
        group = {lane: observed[lane] for lane in prediction.tx_lanes_of(name)
                 if lane in observed}
        if len(group) > 1:
            errors += [f"{name}: {text}" for text in check_set_alignment(group)]
    return errors


def forward(prediction, tx_lane, drops=(), repeats=(), leading=None):
    """Transmitted words that a correct design could send on one lane.

    drops and repeats list skip runs, counted from 0 in the forwarded
    stream, that lose or gain one codeword. leading is a list of codewords sent
    before the forwarded ones. Gaps of the prediction are left out.
    """
    out = list(leading or [])
    run = 0
    for token in _tokens(prediction.tx[tx_lane]):
        if token in (GAP_IDLE, GAP_ANY):
            continue
        if isinstance(token, tuple):
            _, item, length = token
            length += (run in repeats) - (run in drops)
            out += [item] * length
            run += 1
            continue
        out.append(token)
    return flatten(out)


# ----------------------------------------------------------------------------
# Set reader in time
# ----------------------------------------------------------------------------
# One tick is one word time, with the credits never short, so the level of
# a running lane is its fill plus a fixed count of words in the transmit
# path. The receive and transmit clocks are equal unless the reader is given
# read gaps. The read pointer does not pause at a boundary, and the flags
# that the reader registers are taken in the tick in which they are used.
# The reader is held at a boundary only while a running lane has no word,
# which puts that lane below the low mark, so no drop can become due during
# a hold and the first decision at a boundary is its only one for a drop.
PATH_WORDS = 8
RETURN_WORDS = 16
HIGH_WORDS = 20
DEBT_MAX = 3
FILL_LIMIT = 111
JOIN_LIMIT = 108
BEHIND_FILL = 160
GIVE_UP_FILL = 80
TARGET_AHEAD = 4
GIVE_UP_AHEAD = 6
POINTER_WORDS = 2 * SRAM_WORDS
RULES = ("1.1", "1.2", "1.5", "1.6b", "1.6c", "1.6")

# With CREDITS given, the reader reads ahead of the word rate while a credit
# is free, so words move from the SRAM fill into the transmit path and the
# level stays as it is. The level counts the credits in use plus about two
# words whose credit is still on its way back, and the core reads up to 0.7
# words a word time beyond the word rate.
CREDIT_LAG = 2
READ_FLOOR = 1
SPARE_READS = 0.7
WAIT_ROOM = 8


@dataclass
class Decision:
    tick: int
    slot: int
    action: str
    levels: dict
    running: tuple
    fills: dict = None
    in_use: int = None
    waited: int = 0

    def pause(self):
        """Core cycles in which the boundary reads no word."""
        wait = math.ceil(self.waited * WORD_NS / CORE_NS - 1e-9)
        return 1 + (2 if self.action == "drop" else 0) + wait


@dataclass
class LaneState:
    lane: int
    arrivals: dict
    lock_spans: list
    pointer: int = 0
    writing: bool = False
    stray_seen: bool = False
    header_lost: bool = False
    locked: bool = False
    member: bool = False
    memory: list = None
    headers: list = None
    match: int = None
    offset: int = 0
    running: bool = False
    waiting: bool = False
    reached: bool = False

    def __post_init__(self):
        self.memory = [None] * SRAM_WORDS
        self.headers = [None] * (SRAM_WORDS // CW_WORDS)


def _fill(lane, address):
    return (lane.pointer - address) % POINTER_WORDS


def signed_offset(offset):
    return (offset + 8) % 16 - 8


def _in_spans(tick, spans):
    return any(first <= tick < end for first, end in spans)


class SetReader:
    """Cycle model of one lane set's writers and reader at word rate.

    framers maps each lane of the set to its FramerResult, whose word
    arrival indices are the ticks. start_phase (0 to 2) is the transmit
    path above its earliest start, so a set starts 1 + start_phase words
    above the low mark. manual gives the programmed OFFSET_i of each lane,
    and CTRL.OFFSET_MANUAL is set from tick manual_from on. stops lists
    the (first, end) ticks of transmit resets, which stop the set, and
    enable_off those in which CTRL.ENABLE is 0. fill_writes lists the
    (tick, value) writes of START_FILL. With read_gap_every set, the reader
    skips one read in that many ticks, as with a receive clock that is fast
    against the transmit clock. rules selects release 1.1, the rules of
    functional ECO 1 (1.2, kept to release 1.4), those of release 1.5, or
    those of release 1.6. Rules 1.6b, those of the second release 1.6
    candidate, read as 1.6c does here and differ only at the start, which
    PortRestart models. Rules 1.6c are those of the third release 1.6
    candidate, whose drop reads on when the second skip's header is not
    yet written. Release 1.6 waits at the boundary for that header while
    the words in use exceed WAIT_ROOM. credits gives CREDITS, and
    without it the reader reads at the word rate, so the SRAM fill is the
    level less the transmit path. From release 1.6 the set reader
    ends the offset measure six headers past the reference lane's
    target, or at a header numbered outside the measure, and starts it again
    when the reference lane changes or a stopped set gains a member. A
    stopped set measures only outside a transmit reset. A lane starts or joins at a fill of JOIN_LIMIT at most,
    a running lane whose fill passes FILL_LIMIT leaves, and a lane behind
    gets no repeat that would take a running lane past JOIN_LIMIT.
    """

    def __init__(self, framers, start_fill=START_FILL_MIN, start_phase=1,
                 manual=None, manual_from=0, stops=(), rules="1.6",
                 enable_off=(), fill_writes=(), read_gap_every=None, credits=None):
        assert rules in RULES
        self.rules = rules
        self.credits = credits
        self.ahead = 0.0
        self.fill_writes = sorted([(-1, start_fill)] + list(fill_writes))
        self.start_fill = self.fill_register(0)
        self.used = PATH_WORDS + start_phase
        self.debt = 0
        self.enable_off = list(enable_off)
        self.read_gap_every = read_gap_every
        self.manual = manual
        self.manual_from = manual_from
        self.base_program = 0
        self.stops = list(stops)
        self.lanes = {}
        for lane, result in sorted(framers.items()):
            spans = []
            for index, lock in enumerate(result.locks):
                end = result.losses[index] if index < len(result.losses) else None
                spans.append((lock + 1, end))
            arrivals = {item.arrival: item for item in result.words}
            self.lanes[lane] = LaneState(lane, arrivals, spans)
        self.set_run = False
        self.pointer = 0
        self.repeating = False
        self.last_skip = False
        self.marks_on = False
        self.start_tick = None
        self.starts = []
        self.target = None
        self.target_lane = None
        self.target_members = set()
        self.decisions = []
        self.output = {lane: [] for lane in self.lanes}
        self.written = {lane: [] for lane in self.lanes}
        self.read_ticks = []
        self.offset_reads = {lane: [] for lane in self.lanes}
        self.leaves = {lane: [] for lane in self.lanes}
        self.joins = {lane: [] for lane in self.lanes}
        self.tick = 0

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------
    @property
    def low(self):
        return self.start_fill + PATH_WORDS

    @property
    def high(self):
        return self.low + HIGH_WORDS

    @property
    def return_mark(self):
        return self.low + RETURN_WORDS

    def fill_register(self, tick):
        value = [value for when, value in self.fill_writes if when <= tick][-1]
        return max(value, START_FILL_MIN)

    def since(self, release):
        return RULES.index(self.rules) >= RULES.index(release)

    def enabled(self):
        return not _in_spans(self.tick, self.enable_off)

    def running(self):
        return [lane for lane in self.lanes.values() if lane.running]

    def reference(self):
        running = self.running()
        if running:
            return running[0]
        members = [lane for lane in self.lanes.values() if lane.member]
        return members[0] if members else None

    def address(self, lane):
        return (self.pointer + CW_WORDS * lane.offset) % POINTER_WORDS

    def level(self, lane):
        return _fill(lane, self.address(lane)) + self.used

    def header_at(self, lane, address):
        return lane.headers[(address // CW_WORDS) % len(lane.headers)]

    def manual_on(self):
        return self.manual is not None and self.tick >= self.manual_from

    def programmed(self, lane):
        return self.manual.get(lane.lane, 0)

    def programmed_only(self):
        """Release 1.1 makes no measure with CTRL.OFFSET_MANUAL set."""
        return self.rules == "1.1" and self.manual_on()

    def slot_from_match(self, lane):
        return (self.address(lane) // CW_WORDS - lane.match // CW_WORDS) % 16

    def past_match(self, lane):
        if self.programmed_only():
            return True
        if self.since("1.5"):
            return lane.reached
        return self.slot_from_match(lane) < 8

    def fill_ceiling(self):
        return JOIN_LIMIT if self.since("1.6b") else FILL_LIMIT

    def join_ok(self, lane):
        fill = self.sram_fill(lane)
        return self.start_fill < fill <= self.fill_ceiling()

    def short(self, lane):
        fill = self.sram_fill(lane)
        return fill <= self.start_fill or fill >= BEHIND_FILL

    # ------------------------------------------------------------------------
    # Credits
    # ------------------------------------------------------------------------
    def sram_fill(self, lane):
        """Fill of the SRAM, less the words that the reader has read ahead."""
        fill = _fill(lane, self.address(lane))
        return fill - int(self.ahead) if fill < BEHIND_FILL else fill

    def in_use(self):
        """Credits in use, the same for every fed lane."""
        return self.used - CREDIT_LAG + int(self.ahead)

    def read_ahead(self):
        if self.credits is None:
            self.ahead = 0.0
            return
        room = self.credits - (self.used - CREDIT_LAG)
        floor = min((_fill(lane, self.address(lane)) - READ_FLOOR
                     for lane in self.running()), default=0)
        target = max(min(room, floor), 0)
        self.ahead = min(self.ahead + SPARE_READS, target)

    # ------------------------------------------------------------------------
    # Writer
    # ------------------------------------------------------------------------
    def write(self, lane):
        locked = any(begin <= self.tick and (end is None or self.tick <= end)
                     for begin, end in lane.lock_spans)
        if not locked:
            lane.locked = False
            lane.writing = False
            lane.stray_seen = False
            lane.header_lost = False
            lane.member = False
            if self.since("1.6b") and not lane.running:
                lane.match = None
                lane.waiting = False
            return
        lane.locked = True
        item = lane.arrivals.get(self.tick)
        if item is None:
            return
        at_slot = lane.pointer % CW_WORDS == 0
        held = lane.header_lost and lane.running
        if item.hdr:
            if held:
                return
            if not at_slot:
                lane.pointer += CW_WORDS - lane.pointer % CW_WORDS
            lane.writing = True
            lane.stray_seen = False
            lane.header_lost = False
            lane.member = True
            self.put(lane, item.word)
            self.header_written(lane, item.word)
            return
        if item.first:
            if lane.writing:
                lane.header_lost = True
            lane.writing = False
            return
        if not lane.writing:
            return
        if at_slot:
            if lane.stray_seen:
                lane.header_lost = True
                self.header_voided(lane)
            lane.stray_seen = True
            return
        if held:
            return
        self.put(lane, item.word)

    def put(self, lane, word):
        lane.memory[lane.pointer % SRAM_WORDS] = (word, self.tick)
        lane.pointer = (lane.pointer + 1) % POINTER_WORDS
        if lane.pointer % CW_WORDS == 1:
            lane.headers[(lane.pointer // CW_WORDS) % len(lane.headers)] = \
                parse_header(word)

    def header_voided(self, lane):
        if not lane.running:
            lane.match = None
            lane.waiting = False

    # ------------------------------------------------------------------------
    # Offset measure
    # ------------------------------------------------------------------------
    def header_written(self, lane, word):
        seq, kind = parse_header(word)
        address = (lane.pointer - 1) % POINTER_WORDS
        reference = self.reference()
        if self.since("1.6b") and self.target is not None:
            members = {other.lane for other in self.lanes.values() if other.member}
            grew = not self.set_run and not members <= self.target_members
            if reference is not self.target_lane or grew or \
                    (lane is reference and self.past_give_up(seq, kind, address)):
                self.give_up()
        if kind not in (TYPE_DATA, TYPE_IDLE):
            return
        if self.target is None:
            if lane is reference and self.needs_measure():
                self.target = (seq + TARGET_AHEAD) & 0xFF
                self.target_lane = reference
                self.target_members = {other.lane for other in self.lanes.values()
                                       if other.member}
                for other in self.lanes.values():
                    if other.running or not other.waiting:
                        other.match = None
            return
        if seq == self.target and lane.match is None:
            lane.match = address
        if not self.since("1.6b") and lane is reference and \
                seq == (self.target + TARGET_AHEAD) & 0xFF:
            self.give_up()

    def past_give_up(self, seq, kind, address):
        """The reference lane's header ends the measure of release 1.6."""
        if kind in (TYPE_DATA, TYPE_IDLE) and \
                (seq - self.target + TARGET_AHEAD) & 0xFF >= GIVE_UP_AHEAD + TARGET_AHEAD:
            return True
        match = self.target_lane.match
        return match is not None and \
            ((address - match) // CW_WORDS) % 16 >= GIVE_UP_AHEAD

    def give_up(self):
        self.target = None
        for other in self.lanes.values():
            if not other.running and not other.waiting:
                other.match = None

    def needs_measure(self):
        if self.programmed_only() or not (self.set_run or self.enabled()):
            return False
        if self.since("1.6b") and not self.set_run and self.held():
            return False
        return any(lane.member and not lane.running and not lane.waiting
                   and lane.match is None for lane in self.lanes.values())

    def offsets_of_waiting(self):
        reference = self.reference()
        for lane in self.lanes.values():
            if not lane.member or lane.running or lane.waiting or lane.header_lost:
                continue
            if self.programmed_only():
                lane.offset = (self.programmed(lane) - self.base_program) % 16
            elif lane.match is not None and reference.match is not None:
                lane.offset = ((lane.match - reference.match) // CW_WORDS
                               + reference.offset) % 16
            else:
                continue
            lane.waiting = True
            lane.reached = self.slot_from_match(lane) < 8

    # ------------------------------------------------------------------------
    # Set start
    # ------------------------------------------------------------------------
    def try_start(self):
        members = [lane for lane in self.lanes.values() if lane.member]
        if not members or not self.enabled():
            return
        reference = members[0]
        if reference.match is None:
            return

        # start offsets, programmed or measured
        offsets = {}
        for lane in members:
            if self.manual_on():
                offsets[lane.lane] = (self.programmed(lane)
                                      - self.programmed(reference)) % 16
            elif lane.match is not None:
                offsets[lane.lane] = ((lane.match - reference.match) // CW_WORDS) % 16
        past = {number: _fill(self.lanes[number],
                              (reference.match + CW_WORDS * offset) % POINTER_WORDS)
                for number, offset in offsets.items()}
        ready = [lane for lane in members if lane.lane in past
                 and self.start_fill < past[lane.lane] <= self.fill_ceiling()]
        everyone = len(ready) == len(members)
        if not everyone and past[reference.lane] < GIVE_UP_FILL:
            return
        if reference not in ready:
            return
        self.set_run = True
        self.start_tick = self.tick
        self.starts.append(len(self.read_ticks))
        self.debt = 0
        self.pointer = reference.match
        self.repeating = False
        self.last_skip = False
        self.marks_on = False
        if self.manual is not None:
            self.base_program = self.programmed(reference)
        for lane in ready:
            lane.offset = offsets[lane.lane]
            lane.running = True
        for lane in self.lanes.values():
            lane.match = lane.match if lane.running else None
        self.target = None

    # ------------------------------------------------------------------------
    # Reader
    # ------------------------------------------------------------------------
    def decide(self):
        running = self.running()
        leave = [lane for lane in running
                 if lane.header_lost and _fill(lane, self.address(lane)) == 0]
        enabled = self.enabled()
        waiting = [lane for lane in self.lanes.values() if lane.waiting]
        joining = [lane for lane in waiting if lane.member and enabled
                   and self.join_ok(lane) and self.past_match(lane)]
        behind = [lane for lane in waiting if lane.member and enabled
                  and not self.join_ok(lane)]

        # release 1.5 lets a waiting lane hold back a drop only while
        # ENABLE is 1, because it cannot join before then
        holding = waiting if enabled or not self.since("1.5") else []

        # Release 1.6 repeats only for a lane below the range, while every
        # running lane has room for the codeword, and a lane that can join
        # neither here nor by a repeat holds back no drop
        if self.since("1.6b"):
            room = all(_fill(lane, self.address(lane)) <= JOIN_LIMIT - CW_WORDS
                       for lane in running)
            behind = [lane for lane in behind if self.short(lane)] if room else []
            holding = [lane for lane in holding if self.join_ok(lane)
                       or (room and self.short(lane))]
        staying = [lane for lane in running if lane not in leave]

        reference = running[0] if running else None
        header = self.header_at(reference, self.address(reference)) if reference else None
        skip_here = header is not None and header[1] == TYPE_SKIP
        first_of_group = skip_here and not self.last_skip
        levels = {lane.lane: self.level(lane) for lane in running}
        below = any(level < self.low for level in levels.values())
        above = all(level > self.high for level in levels.values())
        returned = self.rules != "1.1" and \
            all(level >= self.return_mark for level in levels.values())
        fills = {lane.lane: self.sram_fill(lane) for lane in running}
        next_address = (self.address(reference) + CW_WORDS) % POINTER_WORDS if reference else 0
        next_fill = self.sram_fill(reference) - CW_WORDS if reference else 0
        skip_next = reference is not None and \
            1 <= next_fill <= FILL_LIMIT and \
            self.header_at(reference, next_address)[1] == TYPE_SKIP

        # Release 1.6 waits for the second skip's header while the words in
        # use exceed WAIT_ROOM, and each word of wait moves a word from the
        # transmit path back into the fill. The model reads at the word rate,
        # so a wait that ends on the header ends within the words read
        # ahead, and the header is already in the lane's memory.
        waited = 0
        repeat = first_of_group and ((self.marks_on and below) or behind)
        due = first_of_group and self.marks_on and (above or (self.debt and returned)) \
            and not holding and (staying or joining) and not repeat
        if due and next_fill < 1 and self.since("1.6") \
                and self.in_use() > WAIT_ROOM:
            need = 1 - next_fill
            waited = min(need, self.in_use() - WAIT_ROOM)
            assert waited <= int(self.ahead)
            self.ahead -= waited
            skip_next = waited == need and \
                self.header_at(reference, next_address)[1] == TYPE_SKIP

        action = None
        if repeat:
            action = "repeat"
        elif due and skip_next:
            action = "drop"

        # join debt, which release 1.1 does not keep
        if self.rules == "1.1":
            self.debt = 0
        elif action == "drop":
            self.debt = max(self.debt - 1, 0)
        elif action == "repeat" and self.marks_on and below:
            self.debt = 0
        elif action == "repeat":
            self.debt = min(self.debt + 1, DEBT_MAX)
        if first_of_group:
            self.decisions.append(Decision(
                self.tick, self.pointer // CW_WORDS, action, levels,
                tuple(lane.lane for lane in running),
                fills=fills,
                in_use=self.in_use() + waited, waited=waited))

        # A lane that leaves keeps no match from the set start, because the
        # design holds a match only while a measure is armed
        for lane in leave:
            lane.running = False
            lane.match = None
            self.leaves[lane.lane].append(self.tick)
        for lane in joining:
            lane.running = True
            lane.waiting = False
            self.joins[lane.lane].append(self.tick)
        return action, skip_here

    def read(self):
        for lane in self.running():
            overfull = self.since("1.6b") and \
                _fill(lane, self.address(lane)) > FILL_LIMIT
            if not lane.member or overfull:
                lane.running = False
                lane.match = None
                self.leaves[lane.lane].append(self.tick)
        if not self.running():
            self.set_run = False
            return
        # matched slot reached
        for lane in self.lanes.values():
            if lane.waiting and lane.match is not None and self.slot_from_match(lane) == 0:
                lane.reached = True

        self.read_ahead()
        if self.read_gap_every and self.tick % self.read_gap_every == 0:
            return
        at_boundary = self.pointer % CW_WORDS == 0
        action = None
        if at_boundary:
            action, skip_here = self.decide()
            if not self.running():
                self.set_run = False
                return
            if action == "drop":
                self.pointer = (self.pointer + CW_WORDS) % POINTER_WORDS
                skip_here = True
            self.last_skip = skip_here
            self.repeating = action == "repeat"
        if any(_fill(lane, self.address(lane)) < 1 for lane in self.running()):
            return

        reference = self.running()[0]
        for lane in self.lanes.values():
            written = None
            if lane.running:
                word, written = lane.memory[self.address(lane) % SRAM_WORDS]
            elif self.pointer % CW_WORDS == 0:
                seq, kind = self.header_at(reference, self.address(reference))
                word = header(seq, TYPE_SKIP if kind == TYPE_SKIP else TYPE_IDLE)
            else:
                word = 0
            self.output[lane.lane].append(word)
            self.written[lane.lane].append(written)
        self.read_ticks.append(self.tick)
        self.pointer = (self.pointer + 1) % POINTER_WORDS
        if self.pointer % CW_WORDS == 0:
            self.marks_on = self.marks_on or \
                self.tick - self.start_tick >= CW_WORDS + PATH_WORDS
            if self.repeating:
                self.pointer = (self.pointer - CW_WORDS) % POINTER_WORDS
                self.repeating = False

    # ------------------------------------------------------------------------
    # Transmit reset
    # ------------------------------------------------------------------------
    def held(self):
        return _in_spans(self.tick, self.stops)

    def stop(self):
        # Lanes stay members and their writers run on. The running flags
        # clear one tick after the set, and the offsets are measured again.
        self.set_run = False
        self.target = None
        for lane in self.lanes.values():
            lane.match = None
            lane.waiting = False

    def offset_read(self, lane):
        """OFFSET_i in force, as software reads it."""
        if self.rules == "1.1":
            return lane.offset & 7
        if not (self.set_run and lane.running):
            return 0
        if self.since("1.5"):
            return signed_offset(lane.offset)
        return lane.offset & 7

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self, ticks):
        for self.tick in range(ticks):
            # START_FILL is held from the set start under release 1.5
            if not self.set_run or not self.since("1.5"):
                self.start_fill = self.fill_register(self.tick)
            if self.set_run and self.held():
                self.stop()
            elif self.held() and self.since("1.6b") and self.target is not None:
                self.give_up()
            elif self.set_run:
                self.read()
            else:
                for lane in self.lanes.values():
                    lane.running = False
            for lane in self.lanes.values():
                self.write(lane)
            if not self.set_run and not self.held():
                self.try_start()
            elif self.set_run:
                self.offsets_of_waiting()
            for lane in self.lanes.values():
                self.offset_reads[lane.lane].append(self.offset_read(lane))
        return self

    def waits(self, lane):
        """Ticks from the write of each forwarded header to its read."""
        out = []
        for base in range(0, len(self.output[lane]) - CW_WORDS + 1, CW_WORDS):
            written = self.written[lane][base]
            out.append(None if written is None else self.read_ticks[base] - written)
        return out

    def codewords(self, lane, start=0):
        """Codewords that the set forwarded for a source lane from a start."""
        if start >= len(self.starts):
            return []
        bounds = self.starts[start:start + 2] + [None]
        words = self.output[lane][bounds[0]:bounds[1]]
        return [Codeword(*parse_header(words[base]), tuple(words[base + 1:base + CW_WORDS]))
                for base in range(0, len(words) - CW_WORDS + 1, CW_WORDS)]


# ----------------------------------------------------------------------------
# Port restart in time
# ----------------------------------------------------------------------------
# Times are in ns from the core edge that takes the set start (E0). Edge n
# of tx_clk lies at phase_ns + (n - 1) * TX_NS, and cycle n runs from edge n
# to edge n + 1. Both clocks are at their nominal periods.
CORE_NS = 0.9412
TX_NS = 1.6
WORD_NS = 1.6
RESTART_PHASE = 13
START_WAIT = 2
CREDITS_RESET = 11
EXTRA_MAX = 2
DECIDE_CYCLES = 1      # third word written to the start
OLD_DECIDE_CYCLES = 2  # start fill tested a cycle old, to rules 1.6b
STEP_TO_FIFO = 4       # SRAM read, crossbar, lane input register, FIFO write
CREDIT_CYCLES = 3      # transmit read to the credit in the reader
TOGGLE_CYCLES = 2
STAGES_TO_FILL_NS = 3.2 + 2.8 + 0.9 + 4.8   # latency budget to the start fill
OWN = "own"


def tx_edge(phase_ns, index):
    return phase_ns + (index - 1) * TX_NS


@dataclass
class LaneStart:
    lane: int
    write_delays: tuple
    entries: list = field(default_factory=list)
    visible_from: list = field(default_factory=list)
    popped: int = 0
    credits: int = CREDITS_RESET
    forwarding: bool = False
    first: int = None
    first_word: int = None
    underflows: int = 0
    underflow_words: list = field(default_factory=list)
    sent: dict = field(default_factory=dict)

    def step_delay(self, step):
        return self.write_delays[min(step, len(self.write_delays) - 1)]

    def visible(self, cycle):
        return bisect.bisect_right(self.visible_from, cycle)

    def whole(self):
        """The lane's first forwarded codeword is the set's first, whole."""
        if self.first is None or self.first_word != 0:
            return False
        return all(self.sent.get(self.first + 1 + k) == k for k in range(CW_WORDS))


class PortRestart:
    """Restart of one port's codeword phase at a set start, cycle by cycle.

    write_delays gives each transmitting lane's extra cycles of its write
    pointer crossing into tx_clk, either one count for every step or a
    sequence with a count for each step in turn, whose last count holds for
    the later steps. toggle_delay gives those of the restart toggle,
    and receive_delay those of the receive crossing into core, which move
    the start against the words' arrival. old_phase is the port phase in the
    cycle in which the toggle is seen, so 13 to 15 pull a boundary in. hold
    gives the core cycles for which a crossbar hold still holds the reader
    when the set would start. Every lane of the port is fed by the set, and
    the receive words arrive without skew at the word rate. rules selects
    the start of release 1.5 and earlier, that of the second release 1.6
    candidate (1.6b), whose restarted boundary waits for a header at the
    head of every transmit FIFO, or that of release 1.6, which waits for the
    header and the word behind it and starts a set a core cycle sooner.
    """

    def __init__(self, phase_ns, write_delays=(0,), toggle_delay=0, receive_delay=0,
                 old_phase=0, hold=0, credits=CREDITS_RESET, read_delay=0,
                 rules="1.6", cycles=7 * CW_WORDS):
        assert rules in RULES and 0 < phase_ns <= TX_NS
        steps = [tuple(delay) if isinstance(delay, (tuple, list)) else (delay,)
                 for delay in write_delays]
        assert all(steps)
        delays = [delay for lane in steps for delay in lane] + \
            [toggle_delay, receive_delay, read_delay]
        assert all(0 <= delay <= EXTRA_MAX for delay in delays)
        self.rules = rules
        self.phase_ns = phase_ns
        self.toggle_delay = toggle_delay
        self.receive_delay = receive_delay
        self.read_delay = read_delay
        self.old_phase = old_phase
        self.hold = hold
        self.cycles = cycles
        self.lanes = [LaneStart(lane, delay, credits=credits)
                      for lane, delay in enumerate(steps)]

        # Release 1.6 takes the start only once the hold ends. Earlier
        # releases start at once and read first when the hold ends.
        self.start_delay = hold if self.since("1.6b") else 0
        self.first_step = 1 + (0 if self.since("1.6b") else hold)
        decide = DECIDE_CYCLES if self.since("1.6c") else OLD_DECIDE_CYCLES
        self.third_ns = -(decide + self.start_delay) * CORE_NS
        self.header_rx_ns = self.third_ns - STAGES_TO_FILL_NS - receive_delay * CORE_NS

        self.restart_edge = TOGGLE_CYCLES + toggle_delay
        self.pulled_in = None
        self.boundary = None
        self.boundaries = []
        self.waited = 0

    def since(self, release):
        return RULES.index(self.rules) >= RULES.index(release)

    def longest_codeword(self):
        """Most words between two boundaries of the port, the last boundary
        of the old phase included, which may lie before the first cycle."""
        boundaries = sorted(set([self.restart_edge - self.old_phase] + self.boundaries))
        gaps = [later - earlier for earlier, later in zip(boundaries, boundaries[1:])]
        return max(gaps, default=0)

    # ------------------------------------------------------------------------
    # Core side
    # ------------------------------------------------------------------------
    def written(self, edge):
        """Words of the set in the SRAM at a core edge."""
        count = math.floor((edge * CORE_NS - self.third_ns) / WORD_NS + 1e-9) + 4
        return max(count, 0)

    def core_cycle(self, cycle, state):
        for lane in self.lanes:
            lane.credits += state["returns"].pop((lane.lane, cycle), 0)
        pointer = state["pointer"]
        at_boundary = pointer % CW_WORDS == 0
        step = (cycle >= self.first_step
                and state["readable"]
                and not (at_boundary and state["stepped"])
                and all(lane.credits > 0 for lane in self.lanes))
        if step:
            written_ns = (cycle + STEP_TO_FIFO) * CORE_NS
            for lane in self.lanes:
                lane.credits -= 1
                lane.entries.append(pointer)
                first_edge = math.floor((written_ns - self.phase_ns) / TX_NS + 1e-9) + 2
                shown = first_edge + 1 + lane.step_delay(len(lane.entries) - 1)

                # A step never shows ahead of the step before it
                if lane.visible_from:
                    shown = max(shown, lane.visible_from[-1])
                lane.visible_from.append(shown)
            state["pointer"] = pointer + 1

        # fill flag registered for the next cycle
        state["readable"] = self.written(cycle) - pointer >= 2
        state["stepped"] = step

    # ------------------------------------------------------------------------
    # Transmit side
    # ------------------------------------------------------------------------
    def tx_cycle(self, cycle, port, state):
        new_rules = self.since("1.6b")
        restart = cycle == self.restart_edge

        # An old boundary in the toggle's own cycle is an own codeword too,
        # because a slow toggle can follow a fast write pointer's header
        cw_idle = new_rules and (port["cw_idle"] or (port["cw_start"] and restart))

        # lanes
        words = {}
        reads = {}
        ready = True
        for lane in self.lanes:
            head = None
            if lane.popped < lane.visible(cycle):
                head = lane.entries[lane.popped]
            is_header = head is not None and head % CW_WORDS == 0
            is_payload = head is not None and not is_header
            take = is_header and not cw_idle
            if self.since("1.6c"):
                ready = ready and is_header and lane.popped + 1 < lane.visible(cycle)
            else:
                ready = ready and is_header
            forwarding = lane.forwarding
            if port["cw_start"]:
                reads[lane.lane] = take or is_payload
                forwarding = take
                words[lane.lane] = head if take else OWN
                if take and lane.first is None:
                    lane.first = cycle
                    lane.first_word = head
            elif lane.forwarding:
                reads[lane.lane] = is_payload
                words[lane.lane] = head if is_payload else None
                if not is_payload:
                    forwarding = False
                    lane.underflows += 1
                    lane.underflow_words.append(lane.popped)
            else:
                reads[lane.lane] = is_payload
                words[lane.lane] = None
            lane.forwarding = forwarding
        if port["cw_start"]:
            self.boundaries.append(cycle)
            if cycle > self.restart_edge + 1 and self.boundary is None:
                self.boundary = cycle

        # port phase
        due = port["phase"] == 15
        wait = (new_rules and port["first_due"] and due and not ready
                and port["waited"] != START_WAIT)
        if restart:
            # Release 1.6 pulls in a boundary at every phase, for the own
            # skip codeword ahead of the set's first header
            pull = new_rules or port["phase"] >= RESTART_PHASE
            self.pulled_in = cycle + 1 if pull else None
            port.update(phase=RESTART_PHASE, first_due=True, waited=0,
                        cw_start=pull, cw_idle=pull and new_rules)
        elif wait:
            self.waited += 1
            port.update(waited=port["waited"] + 1, cw_start=False, cw_idle=False)
        else:
            port.update(phase=(port["phase"] + 1) % 16, cw_start=due, cw_idle=False,
                        first_due=port["first_due"] and not due)

        # output registers and reads, at the end of the cycle
        end = tx_edge(self.phase_ns, cycle + 1)
        for lane in self.lanes:
            word = words[lane.lane]
            if word not in (OWN, None):
                lane.sent[cycle + 1] = word
            if reads[lane.lane]:
                lane.popped += 1
                back = math.floor(end / CORE_NS) + CREDIT_CYCLES + self.read_delay
                key = (lane.lane, back)
                state["returns"][key] = state["returns"].get(key, 0) + 1

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self):
        first_phase = (self.old_phase - (self.restart_edge - 1)) % 16
        port = {"phase": first_phase, "first_due": False, "waited": 0,
                "cw_start": (first_phase - 1) % 16 == 15, "cw_idle": False}
        state = {"pointer": 0, "readable": False, "stepped": False, "returns": {}}
        core = 0
        for cycle in range(1, self.cycles + 1):
            while core * CORE_NS < tx_edge(self.phase_ns, cycle):
                self.core_cycle(core, state)
                core += 1
            self.tx_cycle(cycle, port, state)
        return self

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    def launch_ns(self, edge):
        return tx_edge(self.phase_ns, edge)

    def latencies(self, lane):
        """Latency of every set word that a lane sent, from phy_rx_data."""
        return {word: self.launch_ns(edge) - (self.header_rx_ns + word * WORD_NS)
                for edge, word in self.lanes[lane].sent.items()}

    def latency(self):
        return max(value for lane in self.lanes for value in self.latencies(lane.lane).values())

    def aligned(self):
        """Every lane takes the set's first header on the restarted boundary."""
        return all(lane.first == self.boundary and lane.whole() for lane in self.lanes)
