# ----------------------------------------------------------------------------
# test_model.py  Tests of the retimer reference model
# ----------------------------------------------------------------------------
import itertools
import json
import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import retimer_model as rm  # noqa: E402

D, I, S = rm.TYPE_DATA, rm.TYPE_IDLE, rm.TYPE_SKIP


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def payload_words(seed):
    value = (seed * 0x9E3779B97F4A7C15 + 1) & rm.WORD_MASK
    words = []
    for _ in range(rm.CW_WORDS - 1):
        value = (value * 6364136223846793005 + 1442695040888963407) & rm.WORD_MASK
        word = value
        if word & 0xFFFFFFFF == rm.MARKER:
            word ^= 1
        words.append(word)
    return tuple(words)


def lane_stream(lane, kinds, first_seq=0):
    return rm.link_stream(kinds, first_seq,
                          lambda index: payload_words(lane * 10007 + index))


def phy_input(codewords, bit_offset=0, delay_words=0):
    return [0] * delay_words + rm.to_phy(rm.flatten(codewords), bit_offset)


def traffic_kinds(count, skip_every=32):
    kinds = []
    while len(kinds) < count:
        kinds += [D] * (skip_every - 2) + [S, S]
    return kinds[:count]


# ----------------------------------------------------------------------------
# Codewords and framing
# ----------------------------------------------------------------------------
def test_header_fields():
    word = rm.header(0x1A5, S)
    assert word & 0xFFFFFFFF == 0xE54B1F0D
    assert rm.parse_header(word) == (0xA5, S)
    assert word >> 42 == 0
    assert rm.parse_header(word ^ 1) is None


def test_sequence_numbers_repeat_on_skip():
    stream = rm.link_stream([I, I, S, S, D, I], first_seq=254)
    assert [(item.seq, item.kind) for item in stream] == [
        (254, I), (255, I), (255, S), (255, S), (0, D), (1, I)]


@pytest.mark.parametrize("offset", [0, 1, 7, 31, 32, 33, 63])
def test_lock_at_every_offset(offset):
    codewords = lane_stream(2, [D] * 10)
    result = rm.frame(phy_input(codewords, offset))
    assert result.offsets == [offset]
    assert result.losses == [] and result.bad_codewords == 0
    words = [item.word for item in result.words]
    assert result.words[0].first and result.words[0].hdr
    assert words == rm.flatten(codewords[3:])[:len(words)]
    assert len(words) >= 6 * rm.CW_WORDS


def test_lock_needs_four_headers():
    codewords = lane_stream(2, [D] * 3)
    result = rm.frame(phy_input(codewords, 5) + [0] * 40)
    assert result.locks == [] and result.words == []


def test_invalid_words_are_not_part_of_the_stream():
    phy = phy_input(lane_stream(3, [D] * 8), 17)
    padded, valid = [], []
    for index, word in enumerate(phy):
        padded.append(word)
        valid.append(True)
        if index % 5 == 2:
            padded.append(0xFFFF_FFFF_FFFF_FFFF)
            valid.append(False)
    plain = [item.word for item in rm.frame(phy).words]
    gapped = [item.word for item in rm.frame(padded, valid).words]
    assert plain == gapped and plain


def test_lock_lost_after_four_bad_codewords():
    codewords = lane_stream(4, [D] * 12)
    words = rm.flatten(codewords)
    garbage = words[:8 * 16] + [0] * (4 * 16) + words[12 * 16:]
    result = rm.frame(rm.to_phy(garbage, 9))
    assert len(result.losses) == 1 and result.bad_codewords == 4


def test_three_bad_codewords_keep_lock():
    codewords = lane_stream(4, [D] * 14)
    words = rm.flatten(codewords)
    for index in (6, 7, 8):
        words[index * 16] = 0
    result = rm.frame(rm.to_phy(words, 40))
    assert result.losses == [] and result.bad_codewords == 3


def test_early_slip_costs_one_codeword_and_pads_it():
    codewords = lane_stream(5, [D] * 12)
    words = rm.flatten(codewords)
    del words[6 * 16 + 7]
    result = rm.frame(rm.to_phy(words, 3))
    assert result.losses == [] and result.bad_codewords == 1
    segments = rm.write_codewords(result.words)
    assert len(segments) == 1 and segments[0].align_errors == 1
    damaged = segments[0].codewords[6 - 3]
    assert damaged.payload[-1] is None
    assert damaged.payload[:6] == codewords[6].payload[:6]
    assert segments[0].codewords[7 - 3] == codewords[7]


def test_late_slip_drops_the_word_at_the_boundary():
    codewords = lane_stream(5, [D] * 12)
    words = rm.flatten(codewords)
    words.insert(6 * 16 + 4, 0x1234)
    result = rm.frame(rm.to_phy(words, 60))
    assert result.losses == [] and result.bad_codewords == 1
    segments = rm.write_codewords(result.words)
    assert segments[0].align_errors == 1
    damaged = segments[0].codewords[6 - 3]
    assert damaged.payload[3] == 0x1234
    assert segments[0].codewords[7 - 3] == codewords[7]


# ----------------------------------------------------------------------------
# Own idle codewords and configurations
# ----------------------------------------------------------------------------
def test_own_idle_pattern():
    stream = rm.own_idle(200)
    skips = [index for index, item in enumerate(stream) if item.kind == S]
    assert skips == [62, 63, 126, 127, 190, 191]
    assert stream[62].seq == stream[61].seq == stream[63].seq
    assert stream[64].seq == (stream[61].seq + 1) & 0xFF
    assert all(item.zero_payload() for item in stream)
    assert rm.own_idle(200) == stream


def test_filler_takes_the_set_header():
    data = lane_stream(1, [D])[0]
    skip = rm.codeword(9, S)
    assert rm.filler(data) == rm.codeword(data.seq, I)
    assert rm.filler(skip) == skip


def test_configurations():
    symmetric = rm.Config()
    asymmetric = rm.Config(asym=True)
    assert symmetric.lane_dir() == 0xC3
    assert asymmetric.lane_dir() == 0x87
    assert symmetric.sets() == {"down": [2, 3], "up": [4, 5]}
    assert asymmetric.sets() == {"down": [3], "up": [4, 5, 6]}
    assert [symmetric.source(lane) for lane in (0, 1, 6, 7)] == [4, 5, 2, 3]
    assert [asymmetric.source(lane) for lane in (0, 1, 2, 7)] == [4, 5, 6, 3]


def test_offset_limit_follows_start_fill():
    assert rm.Config(start_fill=3).max_offset() == 4
    assert rm.Config(start_fill=16).max_offset() == 4
    assert rm.Config(start_fill=17).max_offset() == 3
    assert rm.Config(start_fill=1).max_offset() == 4


# ----------------------------------------------------------------------------
# Forwarding
# ----------------------------------------------------------------------------
def rejoined_stream(prediction, lane, partner_lane):
    """Partner's codewords, the lane's codewords before and after its gap, the
    fillers that the rejoin leaves between them and the partner's rejoin index."""
    partner = [token for token in prediction.tx[partner_lane] if isinstance(token, rm.Codeword)]
    tokens = prediction.tx[lane]
    gap = tokens.index(rm.GAP_ANY, 1)
    before = tokens[1:gap]
    after = [token for token in tokens[gap + 1:] if isinstance(token, rm.Codeword)]
    rejoin = next(k for k, item in enumerate(partner)
                  if (item.seq, item.kind) == (after[0].seq, after[0].kind))
    fillers = [rm.filler(item) for item in partner[len(before):rejoin]]
    return partner, before, after, fillers, rejoin


def set_inputs(lanes, kinds, offsets, delays):
    return {lane: phy_input(lane_stream(lane, kinds), offsets[k], delays[k])
            for k, lane in enumerate(lanes)}


def observe(prediction, lanes, **options):
    leading = rm.own_idle(5)
    return {lane: rm.forward(prediction, lane, leading=leading, **options)
            for lane in lanes}


def test_symmetric_forwarding_with_skew():
    kinds = traffic_kinds(80)
    inputs = set_inputs([2, 3, 4, 5], kinds, [0, 13, 50, 63], [0, 16, 37, 5])
    prediction = rm.predict(inputs, rm.Config())
    assert prediction.sets["up"].members == [4, 5]
    assert prediction.sets["down"].offsets == {2: 1, 3: 0}
    observed = observe(prediction, [0, 1, 6, 7])
    assert rm.check(prediction, observed) == []
    first = rm.split_codewords(observed[6])[1][5]
    assert first.kind in (D, I)


def test_asymmetric_forwarding():
    kinds = traffic_kinds(70)
    inputs = set_inputs([3, 4, 5, 6], kinds, [8, 0, 21, 44], [3, 20, 0, 40])
    prediction = rm.predict(inputs, rm.Config(asym=True))
    assert prediction.sets["up"].members == [4, 5, 6]
    observed = observe(prediction, [0, 1, 2, 7])
    assert rm.check(prediction, observed) == []


def test_crossbar_permutation():
    kinds = traffic_kinds(40)
    inputs = set_inputs([4, 5], kinds, [0, 0], [0, 0])
    swapped = rm.Config(xbar_map=0xE4E1)
    prediction = rm.predict(inputs, swapped)
    observed = observe(prediction, [0, 1])
    assert rm.check(prediction, observed) == []
    straight = rm.predict(inputs, rm.Config())
    assert rm.check(straight, observed) != []


def test_skip_drop_and_repeat_are_allowed_on_the_whole_set():
    kinds = traffic_kinds(100)
    inputs = set_inputs([4, 5], kinds, [3, 4], [0, 9])
    prediction = rm.predict(inputs, rm.Config())
    observed = observe(prediction, [0, 1], drops=(0,), repeats=(1,))
    assert rm.check(prediction, observed) == []


def test_both_skips_of_a_group_dropped_fails():
    kinds = traffic_kinds(100)
    inputs = set_inputs([4, 5], kinds, [3, 4], [0, 9])
    prediction = rm.predict(inputs, rm.Config())
    observed = {}
    for lane in (0, 1):
        words = rm.forward(prediction, lane, leading=rm.own_idle(5))
        start, seen = rm.split_codewords(words)
        first_skip = next(k for k, item in enumerate(seen) if item.kind == S)
        kept = seen[:first_skip] + seen[first_skip + 2:]
        observed[lane] = rm.flatten(kept)
    errors = rm.check(prediction, observed)
    assert any("lane 0" in text for text in errors)


def test_drop_on_one_lane_only_fails():
    kinds = traffic_kinds(100)
    inputs = set_inputs([4, 5], kinds, [3, 4], [0, 9])
    prediction = rm.predict(inputs, rm.Config())
    observed = {0: rm.forward(prediction, 0, drops=(1,), leading=rm.own_idle(5)),
                1: rm.forward(prediction, 1, leading=rm.own_idle(5))}
    errors = rm.check(prediction, observed)
    assert any(text.startswith("up:") for text in errors)


def test_changed_payload_fails():
    kinds = traffic_kinds(40)
    inputs = set_inputs([4, 5], kinds, [0, 0], [0, 0])
    prediction = rm.predict(inputs, rm.Config())
    observed = observe(prediction, [0, 1])
    observed[1][5 * 16 + 16 * 3 + 7] ^= 1 << 40
    assert rm.check(prediction, observed) == ["lane 1 does not follow its source lane 5"]


def test_receiving_lane_must_send_zero():
    prediction = rm.predict({}, rm.Config())
    assert rm.check(prediction, {4: [0] * 32}) == []
    assert rm.check(prediction, {4: [0] * 31 + [1]}) == ["lane 4 receives but transmits"]


def test_deskew_on_an_idle_start():
    kinds = [I] * 60
    inputs = set_inputs([4, 5], kinds, [11, 0], [0, 2 * 16 + 5])
    prediction = rm.predict(inputs, rm.Config())
    assert prediction.sets["up"].offsets == {4: 2, 5: 0}
    observed = observe(prediction, [0, 1])
    assert rm.check(prediction, observed) == []


def test_deskew_ignores_skip_headers():
    kinds = [D] * 5 + [S, S] + [D] * 40
    late = 6 * 16
    inputs = {4: phy_input(lane_stream(4, kinds), 0, 0),
              5: phy_input(lane_stream(5, kinds)[3:], 0, late)}
    prediction = rm.predict(inputs, rm.Config())
    assert prediction.sets["up"].offsets == {4: 3, 5: 0}
    observed = observe(prediction, [0, 1])
    assert rm.check(prediction, observed) == []


def test_lane_beyond_the_offset_limit_is_not_joined():
    kinds = [D] * 60
    near = set_inputs([4, 5], kinds, [0, 0], [0, 4 * 16])
    far = set_inputs([4, 5], kinds, [0, 0], [0, 5 * 16])
    assert rm.predict(near).sets["up"].members == [4, 5]
    result = rm.predict(far).sets["up"]
    assert result.members == [5] and result.excluded == [4]


def test_manual_offsets():
    kinds = [D] * 40
    inputs = set_inputs([4, 5], kinds, [0, 0], [0, 16])
    config = rm.Config(offsets={4: 1, 5: 0})
    prediction = rm.predict(inputs, config)
    assert prediction.sets["up"].offsets == {4: 1, 5: 0}
    observed = observe(prediction, [0, 1])
    assert rm.check(prediction, observed) == []


def test_rejoin_after_lock_loss_with_fillers():
    kinds = traffic_kinds(60)
    lost = rm.flatten(lane_stream(4, kinds))
    for index in range(10 * 16, 16 * 16):
        lost[index] = 0
    inputs = {4: rm.to_phy(lost, 21), 5: phy_input(lane_stream(5, kinds), 2)}
    prediction = rm.predict(inputs, rm.Config())
    assert len(prediction.segments[4]) == 2

    partner, before, after, fillers, rejoin = rejoined_stream(prediction, 0, 1)
    lane0 = before + fillers + after[:len(partner) - rejoin]

    leading = rm.own_idle(3)
    observed = {0: rm.flatten(leading + lane0), 1: rm.flatten(leading + partner)}
    assert rm.check(prediction, observed) == []

    wrong = [rm.codeword(item.seq + 1, item.kind) if item in fillers else item
             for item in lane0]
    observed[0] = rm.flatten(leading + wrong)
    assert rm.check(prediction, observed) != []


def test_lost_headers_three_codewords_apart_rejoin_aligned():
    kinds = traffic_kinds(60)
    slipped = rm.flatten(lane_stream(5, kinds))
    # four lost words three codewords apart, the third one a header, and no
    # rejoin between them; later deletions first so the places hold
    for place in (19 * 16 + 1, 16 * 16, 13 * 16 + 15, 10 * 16 + 14):
        del slipped[place]
    inputs = {4: phy_input(lane_stream(4, kinds), 2), 5: rm.to_phy(slipped, 37)}
    prediction = rm.predict(inputs, rm.Config())
    assert prediction.framers[5].losses == []
    assert prediction.framers[5].bad_codewords == 4
    assert len(prediction.segments[5]) == 2

    partner, before, after, fillers, rejoin = rejoined_stream(prediction, 1, 0)
    lane1 = before + fillers + after[:len(partner) - rejoin]

    leading = rm.own_idle(3)
    observed = {0: rm.flatten(leading + partner), 1: rm.flatten(leading + lane1)}
    assert rm.check(prediction, observed) == []

    # the lane read on at its old offset, one codeword ahead of its partner
    ahead = before + after[:len(partner) - len(before)]
    observed[1] = rm.flatten(leading + ahead)
    assert rm.check(prediction, observed) != []


def test_added_word_keeps_the_lane_in_its_set():
    kinds = traffic_kinds(40)
    added = rm.flatten(lane_stream(5, kinds))
    added.insert(12 * 16 + 6, 0x5A5A)
    inputs = {4: phy_input(lane_stream(4, kinds), 0), 5: rm.to_phy(added, 11)}
    prediction = rm.predict(inputs, rm.Config())
    assert len(prediction.segments[5]) == 1
    assert rm.GAP_ANY not in prediction.tx[1][1:-1]


# ----------------------------------------------------------------------------
# Cases written for the project
# ----------------------------------------------------------------------------
CASES = sorted((ROOT / "tests" / "cases").glob("model_*.json"))


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_files(path):
    case = json.loads(path.read_text())
    kinds = [{"D": D, "I": I, "S": S}[letter] for letter in case["kinds"]]
    lanes = [int(lane) for lane in case["lanes"]]
    inputs = set_inputs(lanes, kinds,
                        [case["lanes"][str(lane)]["bit_offset"] for lane in lanes],
                        [case["lanes"][str(lane)]["delay_words"] for lane in lanes])
    config = rm.Config(asym=case["asym"], xbar_map=int(case["xbar_map"], 16))
    prediction = rm.predict(inputs, config)
    for name, members in case["members"].items():
        assert prediction.sets[name].members == members
    observed = observe(prediction, case["observe"], drops=tuple(case["drops"]),
                       repeats=tuple(case["repeats"]))
    assert rm.check(prediction, observed) == []


# ----------------------------------------------------------------------------
# Set reader in time
# ----------------------------------------------------------------------------
# SET_READER_RULES selects older rules, on which the tests written for a
# later release must fail: 1.1 for functional ECO 1 (make
# test-model-release11), 1.2 for release 1.5 (make test-model-release14),
# 1.5 for release 1.6 (make test-model-release15), 1.6b, those of the
# second release 1.6 candidate, for the mended start of release 1.6 (make
# test-model-release16b), and 1.6c, those of the third candidate, for the
# debt drop with CREDITS above the reset value (make
# test-model-release16c)
RULES = os.environ.get("SET_READER_RULES", "1.6")
WIDEST_GROUPS = [D] * 126 + [S, S]
WORD_NS = 1.6
LATENCY_AT_START_NS = 22.58    # workload run, specification section 6.5
LATENCY_LIMIT_NS = 30.0


def set_reader(framers, ticks, **options):
    return rm.SetReader(framers, rules=RULES, **options).run(ticks)


def set_errors(reader, sources, start=0):
    """Every forwarded word of every lane against the lanes' own streams."""
    sent = {lane: reader.codewords(lane, start) for lane in sources}
    places = {lane: {item: index for index, item in enumerate(stream)}
              for lane, stream in sources.items()}
    errors = []
    previous = None
    for index in range(min(len(items) for items in sent.values())):
        real = {lane: places[lane][sent[lane][index]] for lane in sources
                if sent[lane][index] in places[lane]}
        if len(set(real.values())) != 1:
            errors.append((index, "misaligned", real))
            continue
        place = next(iter(real.values()))
        reference = sources[min(real)][place]
        for lane in sources:
            if lane not in real and sent[lane][index] != rm.filler(reference):
                errors.append((index, "neither own codeword nor filler", lane))

        # each step forwards the next codeword, or repeats or drops a skip
        if previous is not None:
            step = place - previous
            skip = sources[min(real)][place].kind == S
            dropped = step == 2 and sources[min(real)][previous + 1].kind == S
            if not (step == 1 or (step == 0 and skip) or dropped):
                errors.append((index, "codeword lost or repeated", previous, place))
        previous = place
    return errors


def learned_offsets(framers, ticks):
    """Offsets in force after a measured start, as software reads them."""
    reader = rm.SetReader(framers).run(ticks)
    assert reader.set_run
    return {lane: rm.signed_offset(state.offset) for lane, state in reader.lanes.items()}


# ----------------------------------------------------------------------------
# Late join and its debt
# ----------------------------------------------------------------------------
def late_join(behind, start_phase, groups=3, late_codewords=10, kinds=None, **options):
    kinds = kinds or WIDEST_GROUPS * groups
    early = lane_stream(4, kinds)
    late = lane_stream(5, kinds)
    inputs = {4: phy_input(early, 0, 0),
              5: phy_input(late[late_codewords:], 0, late_codewords * rm.CW_WORDS + behind)}
    framers = {lane: rm.frame(words) for lane, words in inputs.items()}
    reader = set_reader(framers, len(kinds) * rm.CW_WORDS, start_phase=start_phase, **options)
    return reader, {4: early, 5: late}


@pytest.mark.parametrize("behind, start_phase", [(1, 0), (1, 1), (1, 2), (2, 1), (2, 2)])
def test_late_join_debt_is_dropped_at_the_next_group(behind, start_phase):
    reader, sources = late_join(behind, start_phase)
    actions = [item.action for item in reader.decisions]
    assert actions == ["repeat", "drop", None]
    assert reader.joins[5] and reader.joins[5][0] > reader.decisions[0].tick
    assert reader.decisions[1].running == (4, 5)
    assert min(reader.decisions[1].levels.values()) >= reader.return_mark

    # level back to the low mark or up to three words above it, no restart
    settled = reader.decisions[2]
    assert settled.running == (4, 5)
    assert settled.levels[4] == reader.low + 1 + start_phase
    assert settled.levels[5] == settled.levels[4] - behind
    assert all(reader.low <= level <= reader.low + 3 for level in settled.levels.values())
    assert len(reader.starts) == 1 and reader.leaves == {4: [], 5: []}

    # latency bound from the next group on, over it before
    waits = reader.waits(4)
    start_wait = waits[0]
    dropped_at = next(index for index, tick in enumerate(reader.read_ticks[::rm.CW_WORDS])
                      if tick >= reader.decisions[1].tick)
    joined_at = next(index for index, tick in enumerate(reader.read_ticks[::rm.CW_WORDS])
                     if tick >= reader.joins[5][0])
    for index, wait in enumerate(waits):
        latency = LATENCY_AT_START_NS + WORD_NS * (wait - start_wait)
        if index >= dropped_at:
            assert wait == start_wait and latency <= LATENCY_LIMIT_NS
        elif index >= joined_at:
            assert latency > LATENCY_LIMIT_NS

    # the join's group repeated, the next one dropped, every word forwarded
    runs = []
    for index, item in enumerate(reader.codewords(4)):
        if item.kind == S and index and reader.codewords(4)[index - 1].kind == S:
            runs[-1] += 1
        elif item.kind == S:
            runs.append(1)
    assert runs[:2] == [3, 1]
    assert set_errors(reader, sources) == []


# The model has no level jitter, so a lane two words late at the earliest
# start phase reads a word below the return mark at every group
def test_join_two_words_late_at_the_earliest_phase_keeps_the_codeword():
    reader, sources = late_join(behind=2, start_phase=0)
    assert [item.action for item in reader.decisions] == ["repeat", None, None]
    levels = reader.decisions[1].levels
    assert levels[5] == reader.return_mark - 1 and reader.debt == 1
    assert set_errors(reader, sources) == []


# ----------------------------------------------------------------------------
# Debt drop with CREDITS above the reset value
# ----------------------------------------------------------------------------
# Above the reset value the reader reads further ahead, so a level at the
# return mark can hold fewer than 17 words in the SRAM and the second skip's
# header is not yet written at the decision
DROP_CREDITS = [11, 12, 16, 24]
DEPTH = 24
START_PHASES = range(3)


def own_skew_rejoin(start_phase, credits, groups=4, lost_at=20):
    """Lanes 4 and 5 without skew, lane 5 losing lock and rejoining."""
    kinds = WIDEST_GROUPS * groups
    sources = {4: lane_stream(4, kinds), 5: lane_stream(5, kinds)}
    words = {lane: rm.flatten(stream) for lane, stream in sources.items()}
    for index in range(lost_at, lost_at + 13):
        words[5][index * rm.CW_WORDS] = 0x0123_4567_89AB_CDEF
    framers = {lane: rm.frame(rm.to_phy(stream, 0)) for lane, stream in words.items()}
    reader = set_reader(framers, len(kinds) * rm.CW_WORDS, start_phase=start_phase,
                        credits=credits)
    return reader, sources


def assert_debt_paid_at_the_next_group(reader, sources, credits, start_phase):
    case = (credits, start_phase)
    actions = [item.action for item in reader.decisions]
    assert actions[:3] == ["repeat", "drop", None], (case, actions)
    dropped, settled = reader.decisions[1:3]
    assert dropped.running == (4, 5) and reader.joins[5][-1] < dropped.tick
    assert min(dropped.levels.values()) >= reader.return_mark
    assert all(reader.low <= level <= reader.low + 3 for level in settled.levels.values())

    # the wait for the second header leaves WAIT_ROOM words in use or more
    assert dropped.in_use - dropped.waited >= rm.WAIT_ROOM, case

    # latency over the bound from the join to the drop, within it after
    waits = reader.waits(4)
    start_wait = waits[0]
    heads = reader.read_ticks[::rm.CW_WORDS]
    dropped_at = next(index for index, tick in enumerate(heads) if tick >= dropped.tick)
    joined_at = next(index for index, tick in enumerate(heads) if tick >= reader.joins[5][-1])
    for index, wait in enumerate(waits):
        latency = LATENCY_AT_START_NS + WORD_NS * (wait - start_wait)
        if index >= dropped_at:
            assert wait == start_wait and latency <= LATENCY_LIMIT_NS, case
        elif index >= joined_at:
            assert latency > LATENCY_LIMIT_NS, case
    assert len(reader.starts) == 1 and reader.debt == 0
    assert set_errors(reader, sources) == []


@pytest.mark.parametrize("credits", DROP_CREDITS)
def test_join_one_word_behind_pays_the_debt_at_credits(credits):
    assert credits <= DEPTH
    for start_phase in START_PHASES:
        reader, sources = late_join(1, start_phase, credits=credits)
        assert_debt_paid_at_the_next_group(reader, sources, credits, start_phase)


@pytest.mark.parametrize("credits", DROP_CREDITS)
def test_rejoin_at_own_skew_pays_the_debt_at_credits(credits):
    assert credits <= DEPTH
    for start_phase in START_PHASES:
        reader, sources = own_skew_rejoin(start_phase, credits)
        assert len(reader.leaves[5]) == 1 and len(reader.joins[5]) == 1
        assert reader.decisions[0].running == (4,)

        # 17 to 19 words above the low mark after the join repeat
        levels = reader.decisions[1].levels
        assert levels[4] == levels[5] == reader.low + 17 + start_phase
        assert_debt_paid_at_the_next_group(reader, sources, credits, start_phase)


# At a depth of 8 the words in use never exceed WAIT_ROOM, so a due drop
# never waits, and every boundary pauses the reads for three core cycles at
# most, a debt drop and drops for a fast receive clock included
def test_depth_eight_boundary_pauses_three_cycles_at_most():
    decisions = []
    for start_phase in START_PHASES:
        reader, sources = late_join(1, start_phase, credits=8)
        assert [item.action for item in reader.decisions][:2] == ["repeat", "drop"]
        assert set_errors(reader, sources) == []
        decisions += reader.decisions

        sources, framers, ticks = held_out_streams(320, skip_every=16)
        reader = set_reader(framers, ticks, start_phase=start_phase, credits=8,
                            read_gap_every=32)
        assert sum(item.action == "drop" for item in reader.decisions) >= 5
        assert set_errors(reader, sources) == []
        decisions += reader.decisions
    assert all(item.in_use <= 8 and item.waited == 0 for item in decisions)
    assert max(item.pause() for item in decisions) == 3


# ----------------------------------------------------------------------------
# Manual offsets
# ----------------------------------------------------------------------------
LOST_AT = 30
SKEW_WORDS = 24
MANUAL_FROM = 20 * rm.CW_WORDS
STOP = (60 * rm.CW_WORDS + 5, 63 * rm.CW_WORDS)


def skewed_streams(loss, count=120, lead=2):
    """Lane 5 24 words behind lane 4, with a lock loss or one lost header.

    Lane 5's stream begins lead codewords later, so its slots differ.
    """
    kinds = traffic_kinds(count)
    sources = {4: lane_stream(4, kinds), 5: lane_stream(5, kinds)}
    words = {lane: rm.flatten(stream) for lane, stream in sources.items()}
    lost = {"lock4": (4, 13), "header4": (4, 1), "header5": (5, 1), None: (4, 0)}
    lane, blank = lost[loss]
    for index in range(LOST_AT, LOST_AT + blank):
        words[lane][index * rm.CW_WORDS] = 0x0123_4567_89AB_CDEF
    inputs = {4: rm.to_phy(words[4], 0),
              5: [0] * (SKEW_WORDS + lead * rm.CW_WORDS)
              + rm.to_phy(words[5][lead * rm.CW_WORDS:], 0)}
    framers = {lane: rm.frame(stream) for lane, stream in inputs.items()}
    return sources, framers, len(kinds) * rm.CW_WORDS


@pytest.mark.parametrize("manual_from", ["start", "running"])
@pytest.mark.parametrize("loss", ["lock4", "header4", "header5"])
def test_manual_rejoin_is_measured_and_aligned(loss, manual_from):
    sources, framers, ticks = skewed_streams(loss)
    offsets = learned_offsets(framers, MANUAL_FROM)
    program = {lane: 2 + offset for lane, offset in offsets.items()}
    first = 0 if manual_from == "start" else MANUAL_FROM
    reader = set_reader(framers, ticks, manual=program, manual_from=first)
    assert len(reader.starts) == 1 and reader.start_tick < MANUAL_FROM

    # one leave and one rejoin of the lane that lost its header
    lane = int(loss[-1])
    partner = 9 - lane
    assert len(reader.leaves[lane]) == 1 and len(reader.joins[lane]) == 1
    assert reader.leaves[partner] == [] and reader.joins[partner] == []
    assert reader.leaves[lane][0] > first

    # every word of both lanes, fillers only between the leave and the join
    assert set_errors(reader, sources) == []
    sent = reader.codewords(lane)
    fillers = [index for index, item in enumerate(sent) if item not in sources[lane]]
    assert fillers == list(range(fillers[0], fillers[-1] + 1))
    assert len(sent) - fillers[-1] > 20

    # the reader trailed lane 4's writer by more than a codeword
    assert min(wait for wait in reader.waits(4) if wait is not None) > rm.CW_WORDS


@pytest.mark.parametrize("case", ["reset", "transmit_reset"])
def test_set_starts_with_manual_offsets(case):
    sources, framers, ticks = skewed_streams(None)
    offsets = learned_offsets(framers, MANUAL_FROM)
    assert offsets[5] != 0
    program = {lane: 5 + offset for lane, offset in offsets.items()}
    if case == "reset":
        reader = set_reader(framers, ticks, manual=program)
    else:
        reader = set_reader(framers, ticks, manual=program, manual_from=MANUAL_FROM,
                            stops=[STOP])
        assert len(reader.starts) == 2 and reader.start_tick > STOP[1]
        assert set_errors(reader, sources, start=0) == []

    # the starting lanes take OFFSET_k - OFFSET_r, and every word is aligned
    start = len(reader.starts) - 1
    assert reader.lanes[5].running and reader.joins == {4: [], 5: []}
    assert reader.lanes[5].offset == (program[5] - program[4]) % 16
    assert len(reader.codewords(4, start)) > 30
    assert set_errors(reader, sources, start) == []


def test_offset_reads_zero_from_the_cycle_after_a_leave():
    kinds = traffic_kinds(160)
    early = lane_stream(4, kinds)
    late = rm.flatten(lane_stream(5, kinds))
    lost = 90 * rm.CW_WORDS
    late[lost] = 0x0123_4567_89AB_CDEF
    inputs = {4: phy_input(early, 0, 0),
              5: [0] * (10 * rm.CW_WORDS + 3) + late[10 * rm.CW_WORDS:]}
    framers = {lane: rm.frame(words) for lane, words in inputs.items()}
    reader = set_reader(framers, len(kinds) * rm.CW_WORDS)
    reads = reader.offset_reads[5]
    joins, leaves = reader.joins[5], reader.leaves[5]
    assert len(joins) == 2 and len(leaves) == 1
    assert joins[0] < leaves[0] < joins[1]

    # zero before the first join, in force while running, zero after the leave
    in_force = reads[joins[0] + 1]
    assert in_force != 0
    assert set(reads[:joins[0]]) == {0}
    assert set(reads[joins[0] + 1:leaves[0]]) == {in_force}
    assert reads[leaves[0] + 1] == 0
    assert set(reads[leaves[0] + 1:joins[1]]) == {0}
    assert reads[joins[1] + 1] == rm.signed_offset(reader.lanes[5].offset) != 0
    assert reader.offset_reads[4][joins[0] + 1] == 0

    # the offset measured again at the rejoin keeps the lanes aligned
    for index, (mine, partner) in enumerate(zip(reader.codewords(5), reader.codewords(4))):
        if not mine.zero_payload():
            assert (mine.seq, mine.kind) == (partner.seq, partner.kind), index


def test_offset_reads_zero_while_the_set_is_stopped():
    sources, framers, ticks = skewed_streams(None)
    reader = set_reader(framers, ticks, stops=[STOP])
    assert len(reader.starts) == 2
    restart = reader.start_tick
    reads = reader.offset_reads[5]

    # in force to the stop, zero from its first cycle to the restart
    in_force = reads[STOP[0] - 1]
    assert in_force != 0
    assert rm.signed_offset(reader.lanes[5].offset) == in_force
    assert set(reads[STOP[0]:restart]) == {0}
    assert set(reader.offset_reads[4][STOP[0]:restart]) == {0}
    assert set(reads[restart:]) == {in_force}
    assert set_errors(reader, sources, start=1) == []


# ----------------------------------------------------------------------------
# Settings held from the set start
# ----------------------------------------------------------------------------
RESTART = (400 * rm.CW_WORDS + 5, 403 * rm.CW_WORDS)


def test_start_fill_written_while_running_waits_for_the_next_start():
    plain, sources = late_join(behind=1, start_phase=1, groups=5, stops=[RESTART])
    written, _ = late_join(behind=1, start_phase=1, groups=5, stops=[RESTART],
                           fill_writes=[(20 * rm.CW_WORDS, 11)])
    assert written.read_ticks[0] < 20 * rm.CW_WORDS < RESTART[0] < written.start_tick

    # the late join and its debt drop as without the write
    before = [item for item in plain.decisions if item.tick < RESTART[0]]
    assert [item.action for item in before] == ["repeat", "drop", None]
    assert [(item.action, item.levels) for item in written.decisions[:len(before)]] == \
        [(item.action, item.levels) for item in before]

    # the restart takes the new value and sits 8 words deeper
    after = [(plain_item, item) for plain_item, item in
             zip(plain.decisions[len(before):], written.decisions[len(before):])]
    assert len(after) == 2 and len(written.starts) == 2
    for plain_item, item in after:
        assert plain_item.action is None and item.action is None
        assert item.levels == {lane: level + 8 for lane, level in plain_item.levels.items()}
    assert written.low == 11 + rm.PATH_WORDS
    assert written.waits(4)[-1] == plain.waits(4)[-1] + 8
    assert set_errors(written, sources) == []
    assert set_errors(written, sources, start=1) == []


# ----------------------------------------------------------------------------
# Four-bit offsets
# ----------------------------------------------------------------------------
def test_offset_outside_three_bits_restarts_the_set():
    sources, framers, ticks = skewed_streams(None, count=200, lead=5)
    read_at = 100 * rm.CW_WORDS
    first = set_reader(framers, read_at)
    reads = {lane: first.offset_reads[lane][-1] for lane in first.lanes}
    assert reads == {4: 0, 5: -5}

    # written back with OFFSET_MANUAL, then a transmit reset
    stop = (110 * rm.CW_WORDS + 5, 113 * rm.CW_WORDS)
    reader = set_reader(framers, ticks, manual=reads, manual_from=read_at, stops=[stop])
    assert len(reader.starts) == 2 and reader.start_tick > stop[1]
    assert reader.lanes[5].running and rm.signed_offset(reader.lanes[5].offset) == -5
    assert all(tick < stop[0] for tick in reader.joins[5])

    # the lane that arrives last sits as at any set start
    restarted = [item for item in reader.decisions if item.tick > reader.start_tick]
    assert restarted and all(item.action is None for item in restarted)
    assert all(reader.low < min(item.levels.values()) <= reader.low + 3 for item in restarted)
    assert set_errors(reader, sources, start=1) == []


# ----------------------------------------------------------------------------
# Matched slot kept while a lane waits
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("skip_every, behind", [(8, 24), (16, 6), (16, 32), (32, 40)])
def test_late_lane_joins_at_the_boundary_after_its_last_repeat(skip_every, behind):
    kinds = traffic_kinds(300, skip_every)
    reader, sources = late_join(behind, start_phase=1, kinds=kinds)
    repeats = [item.tick for item in reader.decisions if item.action == "repeat"]
    assert repeats and len(reader.joins[5]) == 1
    assert reader.joins[5][0] == repeats[-1] + rm.CW_WORDS
    assert set_errors(reader, sources) == []


# A lane read past its match when its wait begins is not made to wait for
# the slot to come round again
def test_two_codewords_late_with_dense_groups_joins_after_two_repeats():
    kinds = traffic_kinds(300, skip_every=4)
    reader, sources = late_join(32, start_phase=1, kinds=kinds)
    repeats = [item.tick for item in reader.decisions if item.action == "repeat"]
    assert len(repeats) == 2 and len(reader.joins[5]) == 1
    assert reader.joins[5][0] == repeats[-1] + rm.CW_WORDS
    assert set_errors(reader, sources) == []


def held_out_streams(count, skip_every, lost_at=36):
    """Lanes 4 and 5 without skew, lane 5 losing the header of a data codeword."""
    kinds = traffic_kinds(count, skip_every)
    assert kinds[lost_at] == D
    sources = {4: lane_stream(4, kinds), 5: lane_stream(5, kinds)}
    words = {lane: rm.flatten(stream) for lane, stream in sources.items()}
    words[5][lost_at * rm.CW_WORDS] = 0x0123_4567_89AB_CDEF
    framers = {lane: rm.frame(rm.to_phy(stream, 0)) for lane, stream in words.items()}
    return sources, framers, len(kinds) * rm.CW_WORDS


def test_held_out_lane_joins_once_enable_rises():
    sources, framers, ticks = held_out_streams(160, skip_every=16)
    rise = 50 * rm.CW_WORDS
    reader = set_reader(framers, ticks, enable_off=[(34 * rm.CW_WORDS, rise)])
    assert len(reader.leaves[5]) == 1 and len(reader.joins[5]) == 1
    assert reader.leaves[5][0] < rise <= reader.joins[5][0] < rise + rm.CW_WORDS
    assert set_errors(reader, sources) == []


# ----------------------------------------------------------------------------
# Drops while ENABLE holds a lane out
# ----------------------------------------------------------------------------
# A read lost in every 32 ticks stands for a fast receive clock, compressed
# so that the buffer would overflow within the run
def test_drops_go_on_while_enable_holds_a_lane_out():
    sources, framers, ticks = held_out_streams(320, skip_every=16)
    held = (28 * rm.CW_WORDS, 240 * rm.CW_WORDS)
    reader = set_reader(framers, ticks, enable_off=[held], read_gap_every=32)
    leave, = reader.leaves[5]
    join, = reader.joins[5]
    assert leave < held[1] <= join < held[1] + rm.CW_WORDS

    # the running lane keeps its level between the marks by drops
    out = [item for item in reader.decisions if leave < item.tick < held[1]]
    assert out and all(item.running == (4,) for item in out)
    assert sum(item.action == "drop" for item in out) >= 5
    assert all(item.action != "repeat" for item in out)
    for item in reader.decisions[1:]:
        assert all(reader.low <= level <= reader.high + rm.CW_WORDS // 2
                   for level in item.levels.values())
    assert set_errors(reader, sources) == []


# ----------------------------------------------------------------------------
# Port restart
# ----------------------------------------------------------------------------
PHASES = [rm.TX_NS * (index + 1) / 16 for index in range(16)]
FINE_PHASES = [rm.TX_NS * (index + 1) / 64 for index in range(64)]
EXTRA = range(rm.EXTRA_MAX + 1)
PAIRS = [(first, second) for first in EXTRA for second in EXTRA]
FOUR_LANES = [(0, 1, 2, 2), (2, 2, 1, 0), (0, 2, 0, 2), (1, 1, 1, 2), (2, 2, 2, 2)]
PULLED_IN = range(rm.RESTART_PHASE, 16)
WORKLOAD_CREDITS = 7


def restart(phase_ns, write_delays, **options):
    options.setdefault("cycles", 3 * rm.CW_WORDS)
    return rm.PortRestart(phase_ns, write_delays, rules=RULES, **options).run()


def misses(runs):
    return [(options, port.boundary, [(lane.first, lane.whole(), lane.underflows)
                                      for lane in port.lanes])
            for options, port in runs
            if not port.aligned() or any(lane.underflows for lane in port.lanes)]


def test_nominal_start_is_that_of_release_1_5():
    for phase_ns in FINE_PHASES:
        for old_phase in range(16):
            ports = [rm.PortRestart(phase_ns, (0, 0), old_phase=old_phase, rules=rules).run()
                     for rules in ("1.5", "1.6b")]
            assert [lane.sent for lane in ports[0].lanes] == [lane.sent for lane in ports[1].lanes]
            new = ports[1]
            assert new.aligned() and new.waited == 0

            # header one cycle ahead of the boundary, two at the latest phases
            ahead = new.boundary - new.lanes[0].visible_from[0]
            assert ahead == (2 if phase_ns > 5 * rm.CORE_NS - 2 * rm.TX_NS else 1)
            assert 9.6 <= round(new.launch_ns(new.boundary + 1), 6) <= 11.2
            assert new.latency() <= 25.0


def test_workload_credits_hold_the_word_rate():
    for credits, underflow in ((WORKLOAD_CREDITS, False), (WORKLOAD_CREDITS - 1, True)):
        for phase_ns in PHASES:
            port = restart(phase_ns, (0, 0), credits=credits, cycles=20 * rm.CW_WORDS)
            assert any(lane.underflows for lane in port.lanes) == underflow, (credits, phase_ns)


def test_header_meets_the_restarted_boundary_with_the_write_pointer_slow():
    runs = [((delay, phase_ns, old_phase),
             restart(phase_ns, (delay,), old_phase=old_phase))
            for delay in (1, 2) for phase_ns in PHASES for old_phase in range(16)]
    assert misses(runs) == []
    assert max(port.waited for _, port in runs) == 2


def test_lanes_of_a_set_start_codeword_zero_on_one_boundary():
    runs = []
    for delays in PAIRS + FOUR_LANES:
        for toggle_delay in EXTRA:
            for old_phase in range(16):
                for phase_ns in PHASES:
                    options = dict(toggle_delay=toggle_delay, old_phase=old_phase)
                    runs.append(((delays, phase_ns, options),
                                 restart(phase_ns, delays, **options)))
    assert misses(runs) == []


def test_pulled_in_boundary_never_takes_a_header():
    runs = []
    for delays in PAIRS:
        for toggle_delay in EXTRA:
            for old_phase in PULLED_IN:
                for phase_ns in PHASES:
                    options = dict(toggle_delay=toggle_delay, old_phase=old_phase)
                    port = restart(phase_ns, delays, **options)
                    assert port.pulled_in == port.restart_edge + 1
                    assert all(lane.first != port.pulled_in for lane in port.lanes)
                    runs.append(((delays, phase_ns, options), port))
    assert misses(runs) == []


def test_no_codeword_runs_past_sixteen_words_at_a_restart():
    longest = []
    for delays in PAIRS:
        for toggle_delay in EXTRA:
            for old_phase in range(16):
                for phase_ns in PHASES:
                    options = dict(toggle_delay=toggle_delay, old_phase=old_phase)
                    port = restart(phase_ns, delays, **options)
                    if port.longest_codeword() > rm.CW_WORDS:
                        longest.append((delays, phase_ns, options, port.longest_codeword()))
    assert longest == []


def test_start_during_a_hold_waits_for_its_end():
    runs = []
    for hold in (1, 2):
        for delays in PAIRS:
            for toggle_delay in EXTRA:
                for phase_ns in PHASES:
                    options = dict(toggle_delay=toggle_delay, old_phase=5)
                    held = restart(phase_ns, delays, hold=hold, **options)
                    free = restart(phase_ns, delays, **options)
                    assert held.start_delay == hold and held.first_step == 1
                    assert held.latency() == pytest.approx(free.latency() + hold * rm.CORE_NS)
                    runs.append(((hold, delays, phase_ns, options), held))
    assert misses(runs) == []


def test_latency_with_every_crossing_slow_is_within_the_bound():
    worst = 0.0
    for delays in PAIRS:
        for toggle_delay in EXTRA:
            for old_phase in range(16):
                for phase_ns in PHASES:
                    port = restart(phase_ns, delays, toggle_delay=toggle_delay,
                                   receive_delay=rm.EXTRA_MAX, old_phase=old_phase)
                    worst = max(worst, port.latency())
    assert worst <= LATENCY_LIMIT_NS


# A toggle two cycles late can follow a header that is already at the head,
# so the old boundary in the toggle's own cycle must not take it
def test_boundary_in_the_toggle_cycle_keeps_the_first_codeword_whole():
    runs = []
    for delays in [(0,), (0, 2)]:
        for phase_ns in FINE_PHASES:
            port = restart(phase_ns, delays, toggle_delay=rm.EXTRA_MAX,
                           receive_delay=rm.EXTRA_MAX, old_phase=0)
            assert port.restart_edge in port.boundaries
            assert all(lane.first != port.restart_edge for lane in port.lanes)
            runs.append(((delays, phase_ns), port))
    assert misses(runs) == []
    assert max(port.latency() for _, port in runs) <= LATENCY_LIMIT_NS


# Listed miss of release 1.6. A start held by the reader hold waits it out
# whole, so the hold adds to the slow receive and toggle crossings
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="release 1.6: a held start with slow crossings reaches 31.61 ns")
def test_latency_of_a_start_held_two_core_cycles_is_within_the_bound():
    runs = []
    for delays in PAIRS:
        for toggle_delay in EXTRA:
            for old_phase in range(16):
                for phase_ns in PHASES:
                    options = dict(toggle_delay=toggle_delay, receive_delay=rm.EXTRA_MAX,
                                   old_phase=old_phase, hold=2)
                    runs.append(((delays, phase_ns, options),
                                 restart(phase_ns, delays, **options)))
    if misses(runs):
        pytest.fail(f"held start misaligned: {misses(runs)[:3]}")
    worst = max(port.latency() for _, port in runs)
    assert worst <= LATENCY_LIMIT_NS, f"{worst:.2f} ns"


# ----------------------------------------------------------------------------
# Write pointer steps slow on their own
# ----------------------------------------------------------------------------
SLOW_STEP_WORDS = 5
STEP_PATTERNS = list(itertools.product(EXTRA, repeat=SLOW_STEP_WORDS))
FIRST_TWO = list(itertools.product(EXTRA, repeat=2))
OLD_PHASES = (0, rm.RESTART_PHASE, 15)


def underflows(port):
    return [(lane.lane, lane.underflow_words) for lane in port.lanes if lane.underflows]


# A header at the head alone lets the boundary start a codeword whose second
# word has not crossed yet, and the lane sends the header and then zeros
def test_header_alone_lets_a_slow_second_step_underflow():
    faults = []
    for steps in itertools.product(EXTRA, repeat=3):
        for toggle_delay in EXTRA:
            for phase_ns in PHASES:
                old = rm.PortRestart(phase_ns, [steps], toggle_delay=toggle_delay,
                                     rules="1.6b", cycles=3 * rm.CW_WORDS).run()
                if underflows(old):
                    faults.append((steps, toggle_delay, phase_ns, underflows(old)))
    assert faults
    assert all(min(words) >= 1 for *_, found in faults for _, words in found)
    assert any(words == [1] and steps[:2] == (0, 2)
               for steps, *_, found in faults for _, words in found)

    # the same crossings with the start in force
    runs = [((steps, toggle_delay, phase_ns),
             restart(phase_ns, [steps], toggle_delay=toggle_delay))
            for steps, toggle_delay, phase_ns, _ in faults]
    assert misses(runs) == []


def test_header_and_next_word_cover_every_slow_step_of_a_lane():
    runs = []
    for steps in STEP_PATTERNS:
        for toggle_delay in EXTRA:
            for receive_delay in (0, rm.EXTRA_MAX):
                for phase_ns in PHASES:
                    options = dict(toggle_delay=toggle_delay, receive_delay=receive_delay)
                    runs.append(((steps, phase_ns, options),
                                 restart(phase_ns, [steps], **options)))
    assert misses(runs) == []


# Each lane's first two steps at every delay, and every later step at none
# or at the most
def test_header_and_next_word_cover_slow_steps_on_two_lanes():
    runs = []
    for first, second in itertools.product(FIRST_TWO, repeat=2):
        for tails in itertools.product((0, rm.EXTRA_MAX), repeat=2):
            delays = [first + (tails[0],), second + (tails[1],)]
            for toggle_delay in EXTRA:
                for phase_ns in PHASES:
                    runs.append(((delays, phase_ns, toggle_delay),
                                 restart(phase_ns, delays, toggle_delay=toggle_delay)))
    assert misses(runs) == []


# The boundary waits for the first two words alone, so steps slow on their
# own add no latency to a lane whose every step is slow
def test_latency_with_slow_steps_is_that_of_a_slow_lane():
    worst = {}
    for steps in itertools.product(EXTRA, repeat=3):
        for toggle_delay in EXTRA:
            for old_phase in OLD_PHASES:
                for phase_ns in PHASES:
                    port = restart(phase_ns, [steps], toggle_delay=toggle_delay,
                                   receive_delay=rm.EXTRA_MAX, old_phase=old_phase)
                    worst[steps] = max(worst.get(steps, 0.0), port.latency())
    slow = (rm.EXTRA_MAX,) * 3
    assert max(worst.values()) == pytest.approx(worst[slow])


# The mended start sends the words of rules 1.6b at nominal delays, a cycle
# later at the phases where the second word reaches the head after the test
def test_nominal_start_waits_one_cycle_at_most():
    waits = []
    for phase_ns in FINE_PHASES:
        for old_phase in range(16):
            old, new = [rm.PortRestart(phase_ns, (0, 0), old_phase=old_phase, rules=rules).run()
                        for rules in ("1.6b", RULES)]
            assert new.aligned() and new.waited <= 1
            for before, after in zip(old.lanes, new.lanes):
                later = {edge + new.waited: word for edge, word in before.sent.items()}
                assert after.sent == {edge: word for edge, word in later.items()
                                      if edge <= new.cycles + 1}
            waits.append(new.waited)
    assert 0 in waits and 1 in waits
