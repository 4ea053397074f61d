import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import dunker_model as rm
import make_cases

GENERATOR = 0x11021


def serial_crc(data, bits=576):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((data >> position) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def carryless_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


def distinct_records(count, seed):
    rng = random.Random(seed)
    records = []
    seen = set()
    while len(records) < count:
        data = rng.getrandbits(576)
        sig = rm.signature(data)
        if sig not in seen:
            seen.add(sig)
            records.append(data)
    return records


def kinds(events):
    return [rm.KIND_NAMES[event.kind] for event in events]


def run(records, responses, **settings):
    end = settings.pop("end", None)
    res_ready = settings.pop("res_ready", None)
    on_edge = settings.pop("on_edge", None)
    peak_writes = settings.pop("peak_writes", ())
    peak_reads = settings.pop("peak_reads", ())
    model = rm.ReferenceModel(rm.Config(**settings))
    model.run(records, responses, res_ready=res_ready, end=end, on_edge=on_edge, peak_writes=peak_writes,
              peak_reads=peak_reads)
    return model


# signature

def test_signature_known_values():
    assert rm.signature(0) == 0
    assert rm.signature(1) == 0x1021
    # catalogue check value of CRC-16/XMODEM, which leading zeros leave unchanged
    assert rm.signature(int.from_bytes(b"123456789", "big")) == 0x31C3
    rng = random.Random(1)
    for _ in range(50):
        data = rng.getrandbits(576)
        assert rm.signature(data) == serial_crc(data)
    assert rm.signature(1 << 575) == serial_crc(1 << 575)


def test_signature_lane_partials():
    rng = random.Random(2)
    for _ in range(20):
        data = rng.getrandbits(576)
        combined = 0
        for index in range(9):
            combined ^= rm.signature(rm.lane(data, index) << (64 * index))
        assert combined == rm.signature(data)
        multiple = carryless_multiply(GENERATOR, rng.getrandbits(559))
        assert rm.signature(multiple) == 0
        assert rm.signature(data ^ multiple) == rm.signature(data)


def test_event_word_fields():
    word = rm.event_word(3, 0x1AB, 0x0CD, 0x2A, 0xBEEF, 0x155, 0x1234)
    assert word >> 62 == 3
    assert (word >> 53) & 0x1FF == 0x1AB
    assert (word >> 44) & 0x1FF == 0x0CD
    assert (word >> 38) & 0x3F == 0x2A
    assert (word >> 22) & 0xFFFF == 0xBEEF
    assert (word >> 13) & 0x1FF == 0x155
    assert word & 0x1FFF == 0x1234


# single transactions

def test_match():
    data = distinct_records(1, 3)[0]
    model = run([(4, data)], [(20, data)])
    [event] = model.events
    assert event.kind == rm.MATCH
    assert event.offered == 28
    assert event.build == 26
    assert event.event_time == 26
    assert event.issue_time == 4
    assert event.slot == 0
    assert event.sig == rm.signature(data)
    assert event.flags == 0
    assert event.sequence == 0


def test_miscompare_flags_one_lane():
    data = distinct_records(1, 4)[0]
    response = data ^ (GENERATOR << (64 * 5 + 7))
    model = run([(0, data)], [(10, response)])
    [event] = model.events
    assert event.kind == rm.MISCOMPARE
    assert event.flags == 1 << 5


def test_searchable_point():
    data = distinct_records(1, 5)[0]
    config = rm.Config()
    for spacing in (6, 7, 12):
        expected = rm.expected_events(config, [(10, data)], [(10 + spacing, data)])
        assert [event.kind for event in expected] == [rm.MATCH]
    for spacing in (0, 1, 2, 3):
        expected = rm.expected_events(config, [(10, data)], [(10 + spacing, data)])
        assert [event.kind for event in expected] == [rm.UNMATCHED]
    for spacing in (4, 5):
        try:
            rm.expected_events(config, [(10, data)], [(10 + spacing, data)])
        except rm.VariantMismatch:
            continue
        raise AssertionError(f"spacing {spacing} should depend on the queue latency")


# sustained reorder

def reorder_run(window_depth, block, count=700, start=100):
    records = distinct_records(count, 6)
    order = []
    for first in range(0, count, block):
        order += reversed(range(first, min(first + block, count)))
    responses = [(start + position, records[number]) for position, number in enumerate(order)]
    pending = []

    def observe(cycle, model):
        if start + 2 <= cycle < count:
            pending.append(len(model.pending))

    model = run(list(enumerate(records)), responses, window_depth=window_depth, on_edge=observe)
    return model, min(pending)


def test_reorder_window_depth_minus_one():
    for window_depth in (61, 40):
        model, least_pending = reorder_run(window_depth, window_depth)
        assert least_pending > 0
        assert set(kinds(model.events)) == {"match"}
        model, _ = reorder_run(window_depth, window_depth + 1, count=300)
        assert "unmatched" in kinds(model.events)


# requests that meet

def test_response_and_append_in_one_cycle():
    data = distinct_records(1, 7)[0]
    appended = []

    def observe(cycle, model):
        if not appended and model.window:
            appended.append(cycle)

    run([(0, data)], [], end=20, on_edge=observe)
    edge = appended[0]
    same_edge = run([(0, data)], [(edge - rm.WINDOW_EDGE, data)])
    assert kinds(same_edge.events) == ["unmatched"]
    next_edge = run([(0, data)], [(edge - rm.WINDOW_EDGE + 1, data)])
    assert kinds(next_edge.events) == ["match"]


def test_response_to_queued_record():
    data = distinct_records(1, 8)[0]
    model = run([(0, data)], [(2, data)], timeout=20)
    assert kinds(model.events) == ["unmatched", "stale"]
    assert model.events[1].issue_time == 0


def test_two_responses_to_one_record():
    first, other = distinct_records(2, 9)
    model = run([(0, first), (1, other)], [(10, first), (11, first), (12, other)])
    assert kinds(model.events) == ["match", "unmatched", "match"]
    assert model.events[1].sig == rm.signature(first)
    assert model.events[1].issue_time == 0 and model.events[1].slot == 0

    model = run([(0, first), (1, first)], [(10, first), (11, first)])
    assert kinds(model.events) == ["match", "match"]
    assert [event.slot for event in model.events] == [0, 1]


def test_back_to_back_responses():
    records = distinct_records(8, 10)
    responses = [(20 + index, records[index % 4]) for index in range(8)]
    model = run(list(enumerate(records[:4])), responses)
    assert kinds(model.events) == ["match"] * 4 + ["unmatched"] * 4
    assert [event.offered for event in model.events] == list(range(28, 36))


def test_several_entries_hit():
    data, other = distinct_records(2, 11)
    model = run([(0, other), (1, data), (2, data)], [(12, data)], end=40)
    [event] = model.events
    assert event.issue_time == 1
    assert event.slot == 1
    assert [entry.issue_time for entry in model.window] == [0, 2]


def test_hit_on_expired_head():
    head, young = distinct_records(2, 12)
    # the head's age first exceeds 30 in cycle 31, so it is in the prefix in cycle 32
    states = {}

    def observe(cycle, model):
        states[cycle] = model.prefix

    model = run([(0, head), (20, young)], [(30, head), (40, young)], timeout=30, on_edge=observe)
    assert states[31] == 1
    assert kinds(model.events) == ["match", "match"]
    assert model.counters["stale"] == 0
    for config in rm.variants(rm.Config(timeout=30)):
        variant = rm.ReferenceModel(config)
        variant.run([(0, head), (20, young)], [(30, head), (40, young)])
        assert kinds(variant.events) == ["match", "match"]


def test_expired_head_and_hit_elsewhere():
    lost, young = distinct_records(2, 13)
    lengths = {}

    def observe(cycle, model):
        lengths[cycle] = len(model.window)

    model = run([(0, lost), (5, young)], [(30, young)], timeout=30, on_edge=observe)
    assert lengths[31] == 2 and lengths[32] == 0
    assert ("stale" in kinds(model.events)) and ("match" in kinds(model.events))
    retirements = [(cycle, kind) for cycle, _, kind in model.retired]
    assert retirements == [(32, "stale"), (32, "match")]
    stale = model.events[0]
    match = model.events[1]
    assert stale.kind == rm.STALE and stale.build == 34
    assert match.kind == rm.MATCH and match.build == 36

    # a response event in the stale event's first cycle defers it
    model = run([(0, lost), (5, young)], [(27, young)], timeout=30)
    assert kinds(model.events) == ["match", "stale"]
    assert model.events[1].build == 34


def test_result_backpressure():
    records = distinct_records(12, 14)
    responses = [(10 + index, data) for index, data in enumerate(records)]
    model = run([], responses, res_ready=lambda cycle: cycle >= 40)
    sent = [event for event in model.events if event.offered is not None]
    assert model.counters["result_drop"] == 3
    assert [event.sequence for event in sent] == list(range(9))
    assert len(model.events) == 12

    # drops leave a gap in the sequence numbers that the receiver sees
    responses.append((60, records[0]))
    model = run([], responses, res_ready=lambda cycle: cycle >= 40)
    sent = [event.sequence for event in model.events if event.offered is not None]
    assert sent == list(range(9)) + [12]


def test_stale_queue_overflow():
    records = distinct_records(40, 15)
    responses = [(10 + number, records[number]) for number in range(10, 40)]
    model = run(list(enumerate(records)), responses, timeout=40)
    stale = [event for event in model.events if event.kind == rm.STALE]
    assert model.counters["stale_drop"] == 6
    assert [event.issue_time for event in stale] == [0, 1, 2, 3]
    assert min(event.build for event in stale) > max(cycle for cycle, _ in responses) + rm.BUILD_EDGE
    assert sorted(number for _, number, kind in model.retired if kind == "stale") == list(range(10))
    assert set(kinds(model.events)) == {"match", "stale"}


# stale retirement and searchable depth

def closed_loop(model, records, lost, delay, cycles, corrupted=False, observe=None):
    """Offers a record in every cycle and answers each taken record delay cycles after its transfer."""
    answers = {}
    offered = 0
    model.response_numbers = {}
    for cycle in range(cycles):
        record = None
        if offered < len(records) and model.exp_ready():
            record = records[offered]
            number = offered
            offered += 1
            if number not in lost:
                answers[cycle + delay] = record
            elif corrupted:
                answers[cycle + delay] = record ^ (1 << 77)
        response_cycle = cycle - rm.WINDOW_EDGE
        if response_cycle in answers:
            model.response_numbers[response_cycle] = len(model.response_numbers)
        model.edge(cycle, record, answers.get(response_cycle), rm._always)
        if observe is not None:
            observe(cycle, model)
    return offered


def test_searchable_depth_after_lost_burst():
    window_depth = 61
    lost = set(range(300, 320))
    records = distinct_records(1100, 16)
    for corrupted in (False, True):
        depths = {}
        held = []

        def observe(cycle, model):
            depths[cycle] = (len(model.window), sum(entry.number in lost for entry in model.window), len(model.pending))
            if model.hold:
                held.append(cycle)

        model = rm.ReferenceModel(rm.Config(timeout=120))
        offered = closed_loop(model, records, lost, 100, 1700, corrupted, observe)
        assert depths[250] == (window_depth, 0, depths[250][2]) and depths[250][2] > 0
        assert not any(cycle < 400 for cycle in held)
        assert held and max(held) < 400 + rm.REFILL_WAIT_CYCLES + 2 * rm.PENDING_DEPTH
        assert depths[800][:2] == (window_depth, 0) and depths[800][2] > 0
        assert model.counters["unmatched"] == (len(lost) if corrupted else 0)
        assert offered == len(records)
        assert model.counters["match"] == len(records) - len(lost)
        assert model.counters["stale"] + model.counters["stale_drop"] == len(lost)


def test_stale_bound_at_every_lag():
    # the head's age first exceeds 30 in cycle 31, and the bound is k + 2 cycles for position k
    lost, second = distinct_records(2, 20)
    for config in rm.variants(rm.Config(timeout=30)):
        model = rm.ReferenceModel(config)
        model.run([(0, lost), (1, second)], [])
        first, behind = [cycle for cycle, _, _ in model.retired]
        assert first <= 31 + 2
        assert behind <= 32 + 3


def test_prescale_and_timeout():
    first, second = distinct_records(2, 17)
    model = run([(0, first), (5, second)], [], timeout=10, prescale=3)
    assert [(cycle, kind) for cycle, _, kind in model.retired] == [(45, "stale"), (49, "stale")]
    assert [event.issue_time for event in model.events] == [0, 1]
    assert [event.event_time for event in model.events] == [11, 12]

    model = run([(0, first)], [], timeout=0, end=3000)
    assert model.events == [] and len(model.window) == 1


def test_sequence_wraps():
    responses = [(cycle, 1 << 100) for cycle in range(8200)]
    model = run([], responses)
    assert [event.sequence for event in model.events[8190:8194]] == [8190, 8191, 0, 1]


def test_pending_queue_overflow():
    records = [(cycle, cycle + 1) for cycle in range(300)]
    try:
        run(records, [], end=400)
    except rm.QueueOverflow:
        return
    raise AssertionError("the pending queue took more than it holds")


def test_collision_outcomes():
    rng = random.Random(18)
    older = rng.getrandbits(576)
    younger = older ^ carryless_multiply(GENERATOR, rng.getrandbits(559))
    assert rm.signature(older) == rm.signature(younger)
    model = run([(0, older), (1, younger)], [(10, younger), (80, older)], timeout=40)
    assert kinds(model.events) == ["miscompare", "stale", "unmatched"]
    miscompare, stale, unmatched = model.events
    assert miscompare.issue_time == 0 and miscompare.slot == 0
    assert miscompare.flags == rm.lane_flags(older, younger)
    assert stale.issue_time == 1 and stale.slot == 1
    assert unmatched.sig == rm.signature(older)


# window peak

def occupancy_run(records, responses, **settings):
    # occupancy in each cycle, which is the window as it stood after the edge before
    lengths = {}
    peaks = {}

    def observe(cycle, model):
        lengths[cycle + 1] = len(model.window)
        peaks[cycle] = model.window_peak

    model = run(records, responses, on_edge=observe, **settings)
    lengths[0] = 0
    return model, lengths, peaks


def test_window_peak_follows_rises_and_holds():
    records = distinct_records(21, 21)
    responses = [(60 + number, records[number]) for number in range(16)]
    model, lengths, peaks = occupancy_run(list(enumerate(records)), responses, end=140, peak_reads=(50, 130))
    assert lengths[50] == 21 and lengths[130] == 5
    assert model.peak_reads == {50: 21, 130: 21}
    for cycle, peak in peaks.items():
        assert peak == max(lengths[earlier] for earlier in range(cycle + 1))


def test_window_peak_write_restarts_from_occupancy():
    records = distinct_records(58, 22)
    first = list(enumerate(records[:21]))
    later = [(150 + number, data) for number, data in enumerate(records[21:])]
    responses = [(60 + number, records[number]) for number in range(16)]
    _, lengths, _ = occupancy_run(first, responses, end=140)
    falling = min(cycle for cycle in lengths if cycle > 60 and lengths[cycle] == 12)
    assert lengths[falling + 1] < 12

    # a write amid a fall keeps the occupancy of its own cycle, and later rises count again
    model, lengths, _ = occupancy_run(first + later, responses, end=260, peak_writes=(falling, 120),
                                      peak_reads=(100, 130, 250))
    assert lengths[120] == 5 and lengths[250] == 42
    assert model.peak_reads == {100: 12, 130: 5, 250: 42}


def test_window_peak_write_and_rise_in_one_cycle():
    records = distinct_records(10, 30)
    responses = [(15, records[0])]
    _, lengths, _ = occupancy_run(list(enumerate(records)), responses, end=60)
    top = max(lengths.values())
    [rise] = [cycle for cycle, length in lengths.items() if length == top]
    assert lengths[rise - 1] == top - 1 and lengths[rise + 1] == top - 1

    # the write takes the rise of its own cycle; a read in that cycle returns the peak from before it
    stimulus = (list(enumerate(records)), responses)
    model, _, _ = occupancy_run(*stimulus, end=60, peak_writes=(rise,), peak_reads=(rise, 50))
    assert model.peak_reads == {rise: top - 1, 50: top}
    model, _, _ = occupancy_run(*stimulus, end=60, peak_writes=(rise + 1,), peak_reads=(50,))
    assert model.peak_reads == {50: top - 1}
    model, _, _ = occupancy_run(*stimulus, end=60, peak_reads=(rise, rise + 1))
    assert model.peak_reads == {rise: top - 1, rise + 1: top}


def test_window_peak_at_sustained_rate():
    # the window fills every slot before the first response, then settles at WINDOW_DEPTH
    records = distinct_records(700, 6)
    responses = [(100 + number, data) for number, data in enumerate(records)]
    for window_depth in (61, 40):
        model, lengths, _ = occupancy_run(list(enumerate(records)), responses, window_depth=window_depth,
                                          peak_writes=(300,), peak_reads=(299, 450))
        assert lengths[450] == window_depth
        assert model.peak_reads == {299: window_depth + 3, 450: window_depth}


class PassedExamination(rm.ReferenceModel):
    # a flawed window that keeps the result of examining an entry that a hit retires in that cycle
    def examine(self, window, position, hit, cycle):
        if position >= len(window):
            return False
        return self.expired(window[position], cycle)


def test_hit_at_expiry_case():
    plan = make_cases.hit_at_expiry(make_cases.Records("hit_at_expiry"))
    config = rm.Config(timeout=plan["timeout"])
    expected = rm.expected_events(config, plan["expected"], plan["responses"])
    assert [rm.KIND_NAMES[event.kind] for event in expected] == plan["kinds"]
    reference = [event.word & ~rm.EVENT_TIME_MASK for event in expected]

    # at every lag the specification allows, some trial hits the entry in the cycle it is found expired
    for variant in rm.variants(config):
        flawed = PassedExamination(variant)
        flawed.run(plan["expected"], plan["responses"])
        words = [event.word & ~rm.EVENT_TIME_MASK for event in flawed.events]
        assert words != reference, f"{variant} does not separate the flawed window"
        assert flawed.counters["stale"] > sum(kind == "stale" for kind in plan["kinds"])


def test_ranges():
    lost, kept = distinct_records(2, 19)
    expected = rm.expected_events(rm.Config(timeout=30), [(0, lost), (1, kept)], [(10, kept)])
    assert [event.kind for event in expected] == [rm.MATCH, rm.STALE]
    assert expected[0].exact
    assert (expected[1].earliest, expected[1].latest) == (36, 37)
    assert (expected[1].word >> 53) & 0x1FF == 34


if __name__ == "__main__":
    tests = [(name, test) for name, test in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
