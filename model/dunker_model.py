import argparse
import sys
from collections import deque
from dataclasses import dataclass, replace
from itertools import product

RECORD_BITS = 576
LANES = 9
LANE_BITS = 64
TICK_MODULUS = 512
SEQUENCE_MODULUS = 8192
PENDING_DEPTH = 128
STALE_QUEUE_DEPTH = 4
# window refill: entries lost before the hold, and cycles short before the hold
REFILL_SHORT_LIMIT = 4
REFILL_WAIT_CYCLES = 512
RESULT_FIFO_DEPTH = 8

MATCH = 0
MISCOMPARE = 1
UNMATCHED = 2
STALE = 3
KIND_NAMES = ("match", "miscompare", "unmatched", "stale")

POLYNOMIAL = 0x1021

# response timing in edges after the input edge R0
WINDOW_EDGE = 2
BUILD_EDGE = 6
OFFER_DELAY = 2


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ POLYNOMIAL if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def signature(data):
    crc = 0
    for byte in data.to_bytes(RECORD_BITS // 8, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def lane(data, index):
    return (data >> (LANE_BITS * index)) & ((1 << LANE_BITS) - 1)


def lane_flags(stored, response):
    flags = 0
    for index in range(LANES):
        if lane(stored, index) != lane(response, index):
            flags |= 1 << index
    return flags


def event_word(kind, event_time, issue_time, slot, sig, flags, sequence):
    return (
        (kind << 62)
        | (event_time << 53)
        | (issue_time << 44)
        | (slot << 38)
        | (sig << 22)
        | (flags << 13)
        | sequence
    )


EVENT_TIME_MASK = ((1 << 9) - 1) << 53


@dataclass(frozen=True)
class Config:
    window_depth: int = 61
    timeout: int = 0
    prescale: int = 0
    # edges from the expected transfer to the queue head's capture register
    queue_latency: int = 5
    # cycles by which the expired-prefix scan lags the tick
    scan_delay: int = 0
    # cycles from a stale retirement to the first cycle it may be built in
    stale_delay: int = 2

    @property
    def slots(self):
        return self.window_depth + 3


# The specification fixes some internal delays only through bounds, so every
# combination below is a legal implementation and ranges are taken over all.
# A queue latency of 3 is the shortest that the stage list allows, 5 gives
# the six-cycle searchable point. A scan delay above 1 would retire an
# expired head more than two cycles after its age passes the timeout. The
# stale delay is settled at 2 by the interface document (Event word).
QUEUE_LATENCIES = (3, 4, 5)
SCAN_DELAYS = (0, 1)
STALE_DELAYS = (2,)


@dataclass
class Entry:
    number: int
    data: int
    sig: int
    issue_time: int
    ready: int
    slot: int = 0


@dataclass
class Event:
    kind: int
    event_time: int
    issue_time: int
    slot: int
    sig: int
    flags: int
    sequence: int
    build: int
    response: int = None
    record: int = None
    offered: int = None

    @property
    def word(self):
        return event_word(
            self.kind,
            self.event_time,
            self.issue_time,
            self.slot,
            self.sig,
            self.flags,
            self.sequence,
        )


class QueueOverflow(Exception):
    pass


class NotReady(Exception):
    pass


class ReferenceModel:
    def __init__(self, config=Config()):
        self.config = config
        self.pending = deque()
        self.append = None
        self.window = []
        self.free = set(range(config.slots))
        self.freeing = []
        self.prefix = 0
        self.response_builds = {}
        self.stale_queue = deque()
        self.event_register = None
        self.fifo = deque()
        self.output = None
        self.sequence = 0
        self.records_taken = 0
        self.events = []
        self.retired = []
        self.counters = dict.fromkeys(
            ("match", "miscompare", "unmatched", "stale", "stale_drop", "result_drop"), 0
        )
        self.window_peak = 0
        self.peak_write_cycles = set()
        self.peak_read_cycles = set()
        self.peak_reads = {}
        # window refill, as registers: the last cycle's append, queue head and retirements, the count of
        # entries lost, the cycles spent short, and the hold that exp_ready takes at the next edge
        self.refill_seen = (False, False, False, False)
        self.short_count = 0
        self.short_cycles = 0
        self.hold = False
        self.held_cycles = 0

    def tick(self, cycle):
        return (cycle // (self.config.prescale + 1)) % TICK_MODULUS

    def expired(self, entry, cycle):
        if self.config.timeout == 0:
            return False
        age = (self.tick(cycle - self.config.scan_delay) - entry.issue_time) % TICK_MODULUS
        return age > self.config.timeout

    def idle(self):
        return not (
            self.response_builds
            or self.stale_queue
            or self.event_register
            or self.fifo
            or self.output
        )

    def run(self, records, responses, res_ready=None, end=None, on_edge=None, peak_writes=(), peak_reads=()):
        records_at = _by_cycle(records, "expected record")
        responses_at = _by_cycle(responses, "response")
        if res_ready is None:
            res_ready = _always
        self.peak_write_cycles = set(peak_writes)
        self.peak_read_cycles = set(peak_reads)
        accesses = list(self.peak_write_cycles | self.peak_read_cycles)
        last_input = max(list(records_at) + list(responses_at) + accesses + [0])
        if end is None:
            config = self.config
            limit = last_input + (config.timeout + 2) * (config.prescale + 1)
            limit += 4 * (config.slots + PENDING_DEPTH) + 100
        else:
            limit = end
        self.response_numbers = {cycle: number for number, cycle in enumerate(sorted(responses_at))}
        cycle = 0
        while cycle <= limit:
            self.edge(cycle, records_at.get(cycle), responses_at.get(cycle - WINDOW_EDGE), res_ready)
            if on_edge is not None:
                on_edge(cycle, self)
            if end is None and cycle > last_input + BUILD_EDGE and self.idle():
                settled = self.config.timeout == 0 or not (self.window or self.pending or self.append)
                if settled:
                    break
            cycle += 1
        return self.events

    def edge(self, cycle, record, response, res_ready):
        self.track_peak(cycle)
        self.result_port(cycle, res_ready)
        self.build(cycle)
        ready = self.exp_ready()
        presented = bool(self.pending) and self.pending[0].ready <= cycle
        appended = self.append
        self.append = self.grant(cycle)
        hit, stale = self.retire(cycle, response, appended)
        self.refill(appended is not None, presented, hit, stale)
        if record is not None:
            if not ready:
                raise NotReady(f"expected record at cycle {cycle} while exp_ready is low")
            self.take(cycle, record)

    # exp_ready in this cycle, apart from the queue's room: low while the window refill held it at the last edge
    def exp_ready(self):
        return not self.hold

    # The refill counts from registered retirements, so an entry lost in cycle c counts from cycle c + 2, and
    # exp_ready follows the hold one edge later.
    def refill(self, appended, presented, hit, stale):
        was_appended, waiting, was_hit, was_stale = self.refill_seen
        short = self.short_count
        lost = was_hit and was_stale and waiting
        regained = was_appended and not was_hit and not was_stale and short > 0
        waited = self.short_cycles == REFILL_WAIT_CYCLES - 1
        self.hold = short > REFILL_SHORT_LIMIT or (waited and short > 0)
        self.held_cycles += int(self.hold)
        if not waiting:
            self.short_count = 0
        else:
            self.short_count = short + int(lost) - int(regained)
        self.short_cycles = 0 if short == 0 else min(self.short_cycles + 1, REFILL_WAIT_CYCLES - 1)
        self.refill_seen = (appended, presented, hit, stale)

    # WINDOW_PEAK is loaded at the edge from the occupancy of the cycle that the edge ends. A read in that
    # cycle returns the value from before the edge, and a write restarts the peak from the occupancy.
    def track_peak(self, cycle):
        occupancy = len(self.window)
        if cycle in self.peak_read_cycles:
            self.peak_reads[cycle] = self.window_peak
        if cycle in self.peak_write_cycles or occupancy > self.window_peak:
            self.window_peak = occupancy

    def result_port(self, cycle, res_ready):
        if self.output is not None and res_ready(cycle):
            self.output = None
        if self.output is None and self.fifo:
            self.offer(self.fifo.popleft(), cycle)
        event = self.event_register
        self.event_register = None
        if event is None:
            return
        if self.output is None and not self.fifo:
            self.offer(event, cycle)
        elif len(self.fifo) < RESULT_FIFO_DEPTH:
            self.fifo.append(event)
        else:
            self.counters["result_drop"] += 1

    def offer(self, event, cycle):
        self.output = event
        event.offered = cycle + 1

    def build(self, cycle):
        event = self.response_builds.pop(cycle, None)
        if event is None and self.stale_queue and self.stale_queue[0][0] <= cycle:
            event = self.stale_queue.popleft()[1]
        if event is None:
            return
        event.build = cycle
        event.event_time = self.tick(cycle)
        event.sequence = self.sequence
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        self.counters[KIND_NAMES[event.kind]] += 1
        self.events.append(event)
        self.event_register = event

    def retire(self, cycle, response, appended):
        window = self.window
        hit = None
        if response is not None:
            response_sig = signature(response)
            for position, entry in enumerate(window):
                if entry.sig == response_sig:
                    hit = position
                    break

        stale = self.stale_retirement(hit)
        found = self.examine(window, self.prefix, hit, cycle)

        removed = set()
        if stale:
            removed.add(0)
        if hit is not None:
            removed.add(hit)
        self.prefix += int(found) - sum(1 for position in removed if position < self.prefix)

        # slots return to the free map after the edge that samples their read
        returning = self.freeing
        self.freeing = [window[position].slot for position in sorted(removed)]
        self.window = [entry for position, entry in enumerate(window) if position not in removed]
        if appended is not None:
            self.window.append(appended)
        self.free.update(returning)

        if stale:
            entry = window[0]
            self.retired.append((cycle, entry.number, "stale"))
            if len(self.stale_queue) < STALE_QUEUE_DEPTH:
                event = Event(STALE, 0, entry.issue_time, entry.slot, entry.sig, 0, 0, 0)
                event.record = entry.number
                self.stale_queue.append((cycle + self.config.stale_delay, event))
            else:
                self.counters["stale_drop"] += 1

        if response is not None:
            number = self.response_numbers[cycle - WINDOW_EDGE]
            if hit is None:
                event = Event(UNMATCHED, 0, 0, 0, response_sig, 0, 0, 0)
            else:
                entry = window[hit]
                flags = lane_flags(entry.data, response)
                kind = MISCOMPARE if flags else MATCH
                event = Event(kind, 0, entry.issue_time, entry.slot, entry.sig, flags, 0, 0)
                event.record = entry.number
                self.retired.append((cycle, entry.number, KIND_NAMES[kind]))
            event.response = number
            self.response_builds[cycle - WINDOW_EDGE + BUILD_EDGE] = event
        return hit is not None, stale

    def stale_retirement(self, hit):
        return self.prefix > 0 and hit != 0

    def examine(self, window, position, hit, cycle):
        # an entry that a hit retires in the cycle it is examined passes no result to the entry behind it
        if position >= len(window) or position == hit:
            return False
        return self.expired(window[position], cycle)

    def grant(self, cycle):
        # the free map is seen as it stood before this edge
        if not (self.pending and self.pending[0].ready <= cycle and self.free):
            return None
        entry = self.pending.popleft()
        entry.slot = min(self.free)
        self.free.remove(entry.slot)
        return entry

    def take(self, cycle, data):
        if len(self.pending) >= PENDING_DEPTH:
            raise QueueOverflow(f"expected record at cycle {cycle} finds the pending queue full")
        ready = cycle + self.config.queue_latency + 1
        self.pending.append(Entry(self.records_taken, data, signature(data), self.tick(cycle), ready))
        self.records_taken += 1


def _always(cycle):
    return True


def _by_cycle(items, name):
    table = {}
    for cycle, data in items:
        if cycle in table:
            raise ValueError(f"two {name}s in cycle {cycle}")
        if cycle < 0 or data >> RECORD_BITS:
            raise ValueError(f"{name} at cycle {cycle} is out of range")
        table[cycle] = data
    return table


@dataclass
class ExpectedEvent:
    earliest: int
    latest: int
    word: int
    kind: int

    @property
    def exact(self):
        return self.earliest == self.latest


class VariantMismatch(Exception):
    pass


def variants(config, stale_delays=STALE_DELAYS):
    for queue_latency, scan_delay, stale_delay in product(QUEUE_LATENCIES, SCAN_DELAYS, stale_delays):
        yield replace(config, queue_latency=queue_latency, scan_delay=scan_delay, stale_delay=stale_delay)


def expected_events(config, records, responses, stale_delays=STALE_DELAYS):
    nominal = ReferenceModel(config)
    nominal.run(records, responses)
    reference = [event.word & ~EVENT_TIME_MASK for event in nominal.events]
    earliest = [event.offered for event in nominal.events]
    latest = list(earliest)

    for variant in variants(config, stale_delays):
        model = ReferenceModel(variant)
        model.run(records, responses)
        words = [event.word & ~EVENT_TIME_MASK for event in model.events]
        if words != reference or model.counters != nominal.counters:
            raise VariantMismatch(_first_difference(variant, reference, words))
        for index, event in enumerate(model.events):
            earliest[index] = min(earliest[index], event.offered)
            latest[index] = max(latest[index], event.offered)

    expected = []
    for index, event in enumerate(nominal.events):
        event_time = nominal.tick(earliest[index] - OFFER_DELAY)
        word = reference[index] | (event_time << 53)
        expected.append(ExpectedEvent(earliest[index], latest[index], word, event.kind))
    return expected


def _first_difference(variant, reference, words):
    for index, (expected, seen) in enumerate(zip(reference, words)):
        if expected != seen:
            return f"{variant}: event {index} is {seen:016x}, nominal {expected:016x}"
    return f"{variant}: {len(words)} events, nominal {len(reference)}"


def describe(expected):
    lines = []
    for event in expected:
        word = event.word
        fields = (
            f"{KIND_NAMES[word >> 62]:<10} time {(word >> 53) & 0x1FF:3d} "
            f"issue {(word >> 44) & 0x1FF:3d} slot {(word >> 38) & 0x3F:2d} "
            f"sig {(word >> 22) & 0xFFFF:04x} flags {(word >> 13) & 0x1FF:03x} seq {word & 0x1FFF:4d}"
        )
        if event.exact:
            cycles = f"cycle {event.earliest}"
        else:
            cycles = f"cycles {event.earliest}..{event.latest} (range)"
        lines.append(f"{cycles:<28} {fields}")
    return "\n".join(lines)


def expected_line(event):
    return f"{(event.earliest << 96) | (event.latest << 64) | event.word:032x}"


def read_stimulus(path):
    records = []
    responses = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            cycle = value >> 608
            kind = (value >> 600) & 0xFF
            data = value & ((1 << RECORD_BITS) - 1)
            if kind == 1:
                records.append((cycle, data))
            elif kind == 2:
                responses.append((cycle, data))
            else:
                raise ValueError(f"{path}: unknown stimulus type {kind:02x}")
    return records, responses


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected events of a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--window-depth", type=int, default=61)
    parser.add_argument("--timeout", type=int, default=0)
    parser.add_argument("--prescale", type=int, default=0)
    parser.add_argument("--events", help="also write the expected events in the case file format")
    arguments = parser.parse_args(argv)

    config = Config(arguments.window_depth, arguments.timeout, arguments.prescale)
    records, responses = read_stimulus(arguments.stimulus)
    try:
        expected = expected_events(config, records, responses)
    except VariantMismatch as error:
        print(f"outcome depends on timing the specification leaves open: {error}")
        return 1
    if arguments.events:
        with open(arguments.events, "w") as stream:
            stream.writelines(expected_line(event) + "\n" for event in expected)
    print(describe(expected))
    print("cycles are those in which res_valid is high with res_ready held high.")
    print("a range covers the expired-prefix scan and stale queue delays the specification leaves open;")
    print("the event time shown is the tick at the earliest cycle less two.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
