#!/usr/bin/env python3
"""Reference model of the pd_analyzer data path, stepped one sample pair at a time."""

from collections import deque

TAPS = 6
LAG = TAPS + 12
WINDOW_PAIRS = 160
MAX_WINDOWS = 3
EDGE_TYPES = 6
HOLD_OFF = 4
NO_WINDOW = 7

# Event log and dump
LOG_ENTRIES = 512
DUMP_SEGMENTS = 32
SEGMENT_WORDS = 64
RECORDS_PER_GAP = 48
RECORDS_IN_FLIGHT = 4

# Minimum converter reset
ADC_RESET_MIN_NS = 40.0

# Register addresses
ID = 0x0000
CONTROL = 0x0001
COMMAND = 0x0002
STATUS = 0x0003
WINDOW = 0x0004
REFRESH = 0x0005
DETECT = 0x0006
OFFSET = 0x0007
COEFF = 0x0010
TREE = 0x0020
LEAF_LABELS = 0x0027
TIME_LO = 0x0030
TIME_HI = 0x0031
PAIRS = 0x0032
FIFO_BUSY = 0x0033
RECORDS = 0x0034
QUEUE_BUSY = 0x0035
FIFO_OVERFLOWS = 0x0036
FLAGS_DROPPED = 0x0037
WINDOWS_CUT = 0x0038
PULSES_LOST = 0x0039
PULSES_IGNORED = 0x003A
PULSES_TRUNCATED = 0x003B
LOG_OVERWRITES = 0x003C
TEMPLATE = 0x1000

ID_VALUE = 0x50444131

# Writable registers: reset value and the bits that exist
REGISTER_FIELDS = {
    CONTROL: (0x0, 0x1),
    WINDOW: (0x0, 0xFF),
    REFRESH: (0x0414, 0xFFFF),
    DETECT: (0x3010, 0x3FFF),
    OFFSET: (200, 0xFFFF),
    LEAF_LABELS: (0x0, 0xFFFF),
}
for _tap in range(16):
    REGISTER_FIELDS[COEFF + _tap] = ((0x40 if _tap == 0 else 0), (0xFF if _tap < TAPS else 0))
for _node in range(7):
    REGISTER_FIELDS[TREE + _node] = (0x0, 0x07FFFFFF)

COUNTER_NAMES = ["PAIRS", "RECORDS", "FLAGS_DROPPED", "WINDOWS_CUT", "PULSES_LOST",
                 "PULSES_IGNORED", "PULSES_TRUNCATED", "TRUNCATED_REPORTED", "FIFO_OVERFLOWS"]


def sat16(value):
    return max(-32768, min(32767, value))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def amplitude_bin(peak):
    position = peak.bit_length() - 1
    below = (peak << 2) >> position if position >= 0 else 0
    return (position << 2) | (below & 3)


class Window:
    def __init__(self, edge, serial):
        self.edge = edge
        self.serial = serial
        self.count = 0
        self.alone = True
        self.alone_covered = True


class Record:
    """One pulse as the detector reports it, before the tagger adds phase and time."""

    def __init__(self, lane):
        self.lane = lane
        self.negative = False
        self.peak = 0
        self.charge = 0
        self.length = 0
        self.context = NO_WINDOW
        self.start = 0
        self.peak_pair = 0
        self.peak_slot = 0
        self.peak_global = 0
        self.report_pair = 0
        self.report_global = 0
        self.truncated = False
        self.ignored = False
        self.phase = 0

    def charge_field(self):
        return max(-2048, min(2047, self.charge >> 6)) & 0xFFF

    def word(self):
        """64-bit pulse record with a timestamp of 0."""
        return ((1 << 62) | (self.lane << 61) | (int(self.negative) << 60)
                | ((self.phase & 0x7F) << 53) | (amplitude_bin(self.peak) << 47)
                | ((self.peak & 0xFFFF) << 31) | (self.charge_field() << 19)
                | ((self.length & 0x3F) << 13) | (self.context << 10))

    def key(self):
        return (self.lane, self.negative, self.peak, self.charge, self.length,
                self.context, self.report_pair, self.truncated)


class Lane:
    def __init__(self):
        self.history = [0] * TAPS
        self.ignore_history = deque([False] * (TAPS - 1))
        self.floor = 0
        self.in_pulse = False
        self.hold_off = 0
        self.wait_low = False
        self.pulse = None
        self.end_threshold = 0
        self.cancel_until = -1
        self.lag = deque()


class Core:
    """The canceller and both detectors, in pair-index time.

    The specification leaves open which pending refresh writes a pulse
    cancels, so cancel_policy selects 'min' (only those that must be) or
    'max' (all that may be), and a case can be checked under both. A pair
    (back, past) gives a reach in between: back pairs before the start
    pair and past pairs after the last one.
    """

    def __init__(self, cancel_policy="min"):
        self.cancel_policy = cancel_policy
        self.records = []
        self.pairs_seen = 0
        self.reset()

    # Reset and registers

    def reset(self):
        self.registers = {address: fields[0] for address, fields in REGISTER_FIELDS.items()}
        self.templates = [[[0] * WINDOW_PAIRS for _ in range(EDGE_TYPES)] for _ in range(2)]
        self.trained = [False] * EDGE_TYPES
        self.training_edges = [0] * EDGE_TYPES
        self.windows = []
        self.serial = 0
        self.pair_index = 0
        self.lanes = [Lane(), Lane()]
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.dump_number = 0
        self.ambiguous_training = []

    def write(self, address, value):
        if address in REGISTER_FIELDS:
            self.registers[address] = value & REGISTER_FIELDS[address][1]
        elif address == COMMAND and (value >> 8) & 0x3F:
            self.retrain((value >> 8) & 0x3F)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address in REGISTER_FIELDS:
            return self.registers[address]
        if TEMPLATE <= address < TEMPLATE + 0x400:
            return self.template_word((address >> 9) & 1, address & 0x1FF)
        return 0

    def retrain(self, mask):
        for edge in range(EDGE_TYPES):
            if mask >> edge & 1:
                self.trained[edge] = False
                self.training_edges[edge] = 0

    def trained_bits(self):
        return sum(1 << edge for edge in range(EDGE_TYPES) if self.trained[edge])

    def template_word(self, lane, word):
        if word >= EDGE_TYPES * WINDOW_PAIRS // 2:
            return 0
        edge, pair = divmod(word, WINDOW_PAIRS // 2)
        even = self.templates[lane][edge][2 * pair] & 0xFFFF
        odd = self.templates[lane][edge][2 * pair + 1] & 0xFFFF
        return (odd << 16) | even

    @property
    def delay(self):
        return self.registers[WINDOW] & 0xFF

    @property
    def rate(self):
        return self.registers[REFRESH] & 0xF

    @property
    def train_rate(self):
        return (self.registers[REFRESH] >> 4) & 0xF

    @property
    def train_edges(self):
        return (self.registers[REFRESH] >> 8) & 0xFF

    @property
    def gain(self):
        return self.registers[DETECT] & 0xFF

    @property
    def max_length(self):
        length = (self.registers[DETECT] >> 8) & 0x3F
        return length if length else 63

    @property
    def offset(self):
        return self.registers[OFFSET] & 0xFFFF

    def coefficients(self):
        return [signed8(self.registers[COEFF + tap]) for tap in range(TAPS)]

    # Drive flags

    def flags(self, mask):
        """Flags of one cycle, taken before the next pair."""
        edges = [edge for edge in range(EDGE_TYPES - 1, -1, -1) if mask >> edge & 1]
        self.counters["FLAGS_DROPPED"] += max(0, len(edges) - MAX_WINDOWS)
        for edge in edges[:MAX_WINDOWS]:
            if len(self.windows) == MAX_WINDOWS:
                self.windows.pop(0)
                self.counters["WINDOWS_CUT"] += 1
            self.windows.append(Window(edge, self.serial))
            self.serial += 1

    # One pair

    def pair(self, samples, phase=0, slot=0):
        delay = self.delay
        covering = [window for window in self.windows
                    if delay <= window.count < delay + WINDOW_PAIRS]
        for window in covering:
            if len(self.windows) > 1:
                window.alone = False
            if len(covering) > 1:
                window.alone_covered = False
        ignore = any(not self.trained[window.edge] for window in covering)
        context = covering[-1].edge if covering else NO_WINDOW
        coefficients = self.coefficients()

        for lane_number in (0, 1):
            lane = self.lanes[lane_number]
            scaled = 16 * samples[lane_number]
            subtracted = 0
            for window in covering:
                subtracted += self.templates[lane_number][window.edge][window.count - delay]
            residual = sat16(scaled - subtracted)

            if len(covering) == 1:
                window = covering[0]
                offset = window.count - delay
                old = self.templates[lane_number][window.edge][offset]
                shift = self.rate if self.trained[window.edge] else self.train_rate
                new = old + ((scaled - old) >> shift)
                cancelled = (self.trained[window.edge]
                             and (lane.in_pulse or self.pair_index <= lane.cancel_until))
                lane.lag.append([self.pair_index, window.edge, offset, new, cancelled])

            self.detect(lane_number, lane, residual, ignore, context, coefficients, phase, slot)

            while lane.lag and lane.lag[0][0] <= self.pair_index - LAG - 2:
                self.land(lane_number, lane.lag.popleft())

        self.counters["PAIRS"] += 1
        self.pair_index += 1
        self.pairs_seen += 1
        for window in self.windows:
            window.count += 1
        finished = [window for window in self.windows if window.count >= delay + WINDOW_PAIRS]
        for window in finished:
            self.windows.remove(window)
            if window.alone != window.alone_covered and not self.trained[window.edge]:
                self.ambiguous_training.append((self.pair_index, window.edge))
            if window.alone and not self.trained[window.edge]:
                self.training_edges[window.edge] += 1
                if self.training_edges[window.edge] >= self.train_edges:
                    self.trained[window.edge] = True

    def land(self, lane_number, entry):
        _, edge, offset, value, cancelled = entry
        if not cancelled:
            self.templates[lane_number][edge][offset] = value

    def settle(self):
        """Pending refresh writes that the pair stream has not yet pushed out."""
        return sum(len(lane.lag) for lane in self.lanes)

    # Detector

    def detect(self, lane_number, lane, residual, ignore, context, coefficients, phase, slot):
        lane.history = [residual] + lane.history[:-1]
        output = sum(coefficient * value for coefficient, value in zip(coefficients, lane.history))
        magnitude = min(abs(output) >> 7, 65535)
        start_threshold = ((lane.floor * self.gain) >> 2) + self.offset
        index = self.pair_index

        if lane.in_pulse:
            pulse = lane.pulse
            if magnitude < lane.end_threshold:
                self.finish(lane_number, lane, index - 1, index, False)
                lane.hold_off = HOLD_OFF
                self.outside(lane, magnitude)
            else:
                pulse.length += 1
                pulse.charge += residual
                pulse.ignored |= ignore
                if magnitude > pulse.peak:
                    pulse.peak = magnitude
                    pulse.peak_pair = index
                    pulse.peak_slot = slot
                    pulse.peak_global = self.pairs_seen
                    pulse.negative = output < 0
                    pulse.context = context
                    pulse.phase = phase
                if pulse.length == self.max_length:
                    self.finish(lane_number, lane, index, index, True)
                    lane.hold_off = HOLD_OFF
                    lane.wait_low = True
        else:
            started = False
            if lane.wait_low:
                if magnitude < (start_threshold >> 1):
                    lane.wait_low = False
            elif lane.hold_off == 0 and magnitude > start_threshold:
                started = True
                pulse = Record(lane_number)
                pulse.start = index
                pulse.length = 1
                pulse.charge = residual
                pulse.peak = magnitude
                pulse.peak_pair = index
                pulse.peak_slot = slot
                pulse.peak_global = self.pairs_seen
                pulse.negative = output < 0
                pulse.context = context
                pulse.phase = phase
                pulse.ignored = ignore or any(lane.ignore_history)
                lane.pulse = pulse
                lane.in_pulse = True
                lane.end_threshold = start_threshold >> 1
                self.cancel_from(lane, index)
            if not started:
                self.outside(lane, magnitude)

        lane.ignore_history.append(ignore)
        lane.ignore_history.popleft()

    def outside(self, lane, magnitude):
        if lane.hold_off:
            lane.hold_off -= 1
        lane.floor = lane.floor + ((magnitude - lane.floor) >> 5)

    def cancel_from(self, lane, start):
        # A pulse cancels at least the pairs of its own filter window; it may
        # reach as far back as the lag line and the write buffer still hold.
        if self.cancel_policy == "min":
            first = start - TAPS + 1
        elif self.cancel_policy == "max":
            first = start - LAG - 1
        else:
            first = start - self.cancel_policy[0]
        for entry in lane.lag:
            if entry[0] >= first and self.trained[entry[1]]:
                entry[4] = True

    def finish(self, lane_number, lane, last, report, truncated):
        pulse = lane.pulse
        pulse.report_pair = report
        pulse.report_global = self.pairs_seen + report - self.pair_index
        pulse.truncated = truncated
        lane.in_pulse = False
        lane.pulse = None
        # Pairs that enter while the detector still works through the pulse
        # may be cancelled too, up to its pipeline depth after the last pair.
        if self.cancel_policy == "min":
            lane.cancel_until = last
        elif self.cancel_policy == "max":
            lane.cancel_until = last + 10
        else:
            lane.cancel_until = last + self.cancel_policy[1]
        if truncated:
            self.counters["PULSES_TRUNCATED"] += 1
        if pulse.ignored:
            self.counters["PULSES_IGNORED"] += 1
            return
        if truncated:
            self.counters["TRUNCATED_REPORTED"] += 1
        self.counters["RECORDS"] += 1
        self.records.append(pulse)


# Histogram, dump and classifier

def histogram_add(histogram, record_word):
    phase = (record_word >> 53) & 0x7F
    amplitude = (record_word >> 47) & 0x3F
    histogram[phase][amplitude] = min(65535, histogram[phase][amplitude] + 1)


def empty_histogram():
    return [[0] * 64 for _ in range(128)]


def histogram_word(histogram, bank, address):
    phase = bank * 32 + (address >> 4)
    first = (address & 15) * 4
    return sum(histogram[phase][first + part] << (16 * part) for part in range(4))


def features(words):
    """Eight 24-bit saturating sums from the 2048 words in dump order."""
    sums = [0] * 8
    for index, word in enumerate(words):
        bank = index >> 9
        address = index & 0x1FF
        total = sum((word >> (16 * part)) & 0xFFFF for part in range(4))
        sums[bank] += total
        sums[4 if bank < 2 else 5] += total
        if address & 8:
            sums[6] += total
        sums[7] += total
    return [min(value, 0xFFFFFF) for value in sums]


def classify(feature_values, tree, leaf_labels):
    node = 0
    while node < 7:
        threshold = tree[node] & 0xFFFFFF
        feature = (tree[node] >> 24) & 7
        node = 2 * node + 2 if feature_values[feature] > threshold else 2 * node + 1
    leaf = node - 7
    return leaf, (leaf_labels >> (2 * leaf)) & 3


def header_beat(dump_number, segment):
    bank = segment >> 3
    first = (segment & 7) * 64
    return (2 << 62) | ((dump_number & 0xFF) << 48) | (segment << 32) | (bank << 9) | first


def result_beat(dump_number, leaf, label, total):
    return (3 << 62) | ((dump_number & 0xFF) << 48) | (leaf << 40) | (label << 32) | (total & 0xFFFFFF)


def dump_beats(histogram, dump_number, tree, leaf_labels):
    """The 2081 beats of one dump of a histogram that does not change meanwhile."""
    words = [histogram_word(histogram, index >> 9, index & 0x1FF) for index in range(2048)]
    beats = []
    for segment in range(32):
        beats.append(header_beat(dump_number, segment))
        beats.extend(words[segment * 64:(segment + 1) * 64])
    values = features(words)
    leaf, label = classify(values, tree, leaf_labels)
    beats.append(result_beat(dump_number, leaf, label, values[7]))
    return beats


def dump_beat_bound():
    """Last possible position of the result beat among the beats the host accepts after DUMP."""
    return DUMP_SEGMENTS * (1 + SEGMENT_WORDS + RECORDS_PER_GAP) + 1 + RECORDS_IN_FLIGHT


class HostPort:
    """Beats at the DMA port, one per accepted cycle, from the event log and dumps.

    Whole beats only: the log's read-ahead, the output registers and the dump
    reads that wait for bank slots are left out. records_per_gap of None
    gives the rule before the limit, in which records always go first.
    lowest_at_header is the fewest records left in the log as a header
    left, so a value above 0 means that every gap was full.
    """

    def __init__(self, records_per_gap=RECORDS_PER_GAP):
        self.records_per_gap = records_per_gap
        self.log = 0
        self.overwrites = 0
        self.peak = 0
        self.accepted = 0
        self.result_beats = []
        self.largest_gap = 0
        self.lowest_at_header = None
        self.dumping = False
        self.segment = 0
        self.words_left = 0
        self.in_gap = 0

    def arrive(self, count=1):
        for _ in range(count):
            if self.log == LOG_ENTRIES:
                self.overwrites += 1
            else:
                self.log += 1
        self.peak = max(self.peak, self.log)

    def dump(self):
        self.dumping = True
        self.accepted = 0
        self.segment = 0
        self.words_left = 0
        self.in_gap = 0

    def beat(self):
        """One beat accepted by the host."""
        self.accepted += 1
        if not self.dumping:
            self.log = max(0, self.log - 1)
        elif self.words_left:
            self.words_left -= 1
        elif self.segment == DUMP_SEGMENTS:
            self.dumping = False
            self.result_beats.append(self.accepted)
        elif self.log and (self.records_per_gap is None or self.in_gap < self.records_per_gap):
            self.log -= 1
            self.in_gap += 1
            self.largest_gap = max(self.largest_gap, self.in_gap)
        else:
            if self.lowest_at_header is None or self.log < self.lowest_at_header:
                self.lowest_at_header = self.log
            self.segment += 1
            self.words_left = SEGMENT_WORDS
            self.in_gap = 0


if __name__ == "__main__":
    assert amplitude_bin(0x0001) == 0
    assert amplitude_bin(0x00C0) == 30
    assert amplitude_bin(0x0180) == 34
    assert amplitude_bin(0xFFFF) == 63
    core = Core()
    for _ in range(4):
        core.pair((0, 0))
    core.pair((100, -100))
    for _ in range(8):
        core.pair((0, 0))
    for record in core.records:
        print("lane %d peak %d length %d charge %d word %016x"
              % (record.lane, record.peak, record.length, record.charge, record.word()))
