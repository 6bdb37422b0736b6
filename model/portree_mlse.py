# =============================================================================
# portree_mlse.py: bit-exact reference model of the detector
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES = 24
SAMPLE_BITS = 6
PREAMBLE = (0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3)
PREAMBLE_LENGTH = 129
WINDOW_CORE = 128
WINDOW_OVERLAP = 16
WINDOW_LENGTH = WINDOW_CORE + 2 * WINDOW_OVERLAP
WINDOW_FIRST = PREAMBLE_LENGTH - WINDOW_OVERLAP
TAIL_LENGTH = 16
SURVIVOR_DEPTH = 16
OUTPUT_DELAY = 2 * SURVIVOR_DEPTH
WORD_SYMBOLS = 32
WORDS_PER_WINDOW = WINDOW_CORE // WORD_SYMBOLS
METRIC_MODULUS = 1024
BRANCH_LIMIT = 255
RESET_PAYLOAD_WINDOWS = 8
ROWS = 256
WRITE_BACK_GUARD = 16

COMMAND_PAYLOAD_WINDOWS = 0x01
COMMAND_LEVEL_ROW = 0x02

# Figure words: word 3 of windows 31 and 287 of a long burst
FIGURE_START_WINDOW = 31
FIGURE_END_WINDOW = 287


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def branch_metric(sample, level):
    error = 4 * sample - level
    return min(BRANCH_LIMIT, error * error // 16)


def modular_less(a, b):
    return ((a - b) % METRIC_MODULUS) >> 9 == 1


def least_index(values):
    best = 0
    for index in range(1, len(values)):
        if modular_less(values[index], values[best]):
            best = index
    return best


def refine_level(cached, pattern_sum):
    refined = cached + (pattern_sum - 2 * cached + 4) // 8
    assert -128 <= refined <= 127
    return refined


def level_index(current, previous):
    return 4 * current + previous


def pack_levels(levels):
    value = 0
    for index, level in enumerate(levels):
        value |= (level & 0xFF) << (8 * index)
    return value


def unpack_levels(value):
    return [signed(value >> (8 * index), 8) for index in range(16)]


# -----------------------------------------------------------------------------
# Preamble estimation
# -----------------------------------------------------------------------------

def preamble_symbol(position):
    return PREAMBLE[position % 16]


def pattern_of_position(position):
    return level_index(PREAMBLE[position % 16], PREAMBLE[(position - 1) % 16])


def pattern_sums(preamble_samples):
    # Position 0 has no known predecessor and is left out
    sums = [0] * 16
    for position in range(1, PREAMBLE_LENGTH):
        sums[pattern_of_position(position)] += preamble_samples[position]
    return sums


def refine_levels(cached, preamble_samples):
    sums = pattern_sums(preamble_samples)
    return [refine_level(cached[k], sums[k]) for k in range(16)]


# -----------------------------------------------------------------------------
# Viterbi detection
# -----------------------------------------------------------------------------

def viterbi_steps(samples, levels):
    """Return o(t) for every step of the window."""
    metrics = [0, 0, 0, 0]
    survivors = [[0] * SURVIVOR_DEPTH for _ in range(4)]
    outputs = []
    for sample in samples:
        branch = [branch_metric(sample, level) for level in levels]
        next_metrics = []
        next_survivors = []
        for current in range(4):
            candidates = [(metrics[previous] + branch[level_index(current, previous)])
                          % METRIC_MODULUS for previous in range(4)]
            decision = least_index(candidates)
            next_metrics.append(candidates[decision])
            next_survivors.append([decision] + survivors[decision][:SURVIVOR_DEPTH - 1])
        metrics = next_metrics
        survivors = next_survivors
        best = least_index(metrics)
        outputs.append(survivors[best][SURVIVOR_DEPTH - 1])
    return outputs


def decode_window(samples, levels):
    assert len(samples) == WINDOW_LENGTH
    outputs = viterbi_steps(samples, levels)
    return outputs[OUTPUT_DELAY:OUTPUT_DELAY + WINDOW_CORE]


def pack_word(symbols):
    value = 0
    for index, symbol in enumerate(symbols):
        value |= symbol << (2 * index)
    return value


def window_words(symbols):
    return [pack_word(symbols[WORD_SYMBOLS * j:WORD_SYMBOLS * (j + 1)])
            for j in range(WORDS_PER_WINDOW)]


def burst_length(windows):
    return PREAMBLE_LENGTH + WINDOW_CORE * windows + TAIL_LENGTH


# -----------------------------------------------------------------------------
# Stimulus events
# -----------------------------------------------------------------------------

# A configuration packet takes effect at the next ConfigWait, where the bench
# waits until the crossing is idle again. ConfigSync holds the samples until
# all but the given number of pushed words have been taken, so a marker can be
# placed while a row write is still on its way.

@dataclass
class Cycle:
    valid: bool
    samples: list
    slot: bool = False
    lane: int = 0
    source: int = 0


@dataclass
class Idle:
    count: int


@dataclass
class ResetTrigger:
    domain: str
    fab_edges: int
    delay_ps: int
    length_ps: int


@dataclass
class Packet:
    words: list
    gaps: list = None
    trigger: ResetTrigger = None


@dataclass
class ConfigSync:
    remaining: int = 0


@dataclass
class ConfigWait:
    margin: int = 4


@dataclass
class CoreReset:
    delay_ps: int = 0
    length_ps: int = 7500
    resume_edge: int = 5


@dataclass
class FabReset:
    delay_ps: int = 0
    length_ps: int = 10836


@dataclass
class BothReset:
    delay_ps: int = 0
    core_length_ps: int = 7500
    fab_length_ps: int = 10836
    resume_edge: int = 5


@dataclass
class OutputWait:
    margin: int = 8


# -----------------------------------------------------------------------------
# Expected output
# -----------------------------------------------------------------------------

@dataclass
class Word:
    source: int
    first: bool
    last: bool
    data: int
    window_end: int = -1
    full_rate: bool = True
    mark: int = 0


@dataclass
class Alternatives:
    options: list


@dataclass
class OutputMark:
    ordinal: int


@dataclass
class Segment:
    items: list = field(default_factory=list)


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Channel memory rows
# -----------------------------------------------------------------------------

@dataclass
class Row:
    options: list
    poisoned: bool = False


# -----------------------------------------------------------------------------
# Burst in progress
# -----------------------------------------------------------------------------

@dataclass
class Burst:
    start: int
    source: int
    windows: int
    cached: list
    refined: list = None
    next_window: int = 0
    outputs: list = None

    @property
    def end(self):
        return self.start + burst_length(self.windows) - 1


# -----------------------------------------------------------------------------
# Detector
# -----------------------------------------------------------------------------

class Detector:
    """Runs a stimulus event list and collects the expected words per core reset segment."""

    def __init__(self):
        self.rows = [None] * ROWS
        self.segments = [Segment()]
        self.pending = []
        self.deferred = []
        self.sync_open = False
        self.sync_remaining = None
        self.output_waits = 0
        self.event_index = -1
        self.reset_core()

    # Core domain reset
    def reset_core(self):
        self.payload_windows = RESET_PAYLOAD_WINDOWS
        self.stream = []
        self.stream_events = []
        self.gap_before = []
        self.burst = None
        self.last_end = None
        self.ignore_cycles = 0
        self.owner = None
        self.written_back = None
        self.cycles_since_write_back = 0

    def new_segment(self):
        if self.burst is not None:
            self.close_burst()
        if self.owner is not None:
            self.rows[self.owner].poisoned = True

        # A write-back shortly before the reset may not have reached the memory
        if self.written_back is not None and self.cycles_since_write_back < WRITE_BACK_GUARD:
            self.rows[self.written_back].poisoned = True
        if self.deferred:
            raise ModelError("row write deferred across a core reset")
        self.segments.append(Segment())
        self.reset_core()

    # Configuration
    def apply_packet(self, packet, cut=False):
        words = packet.words
        command = words[0] >> 24
        if command == COMMAND_PAYLOAD_WINDOWS:
            if cut:
                raise ModelError("payload_windows write cut by a reset")
            value = words[0] & 0x3FF
            if value:
                self.payload_windows = value
        elif command == COMMAND_LEVEL_ROW:
            source = (words[0] >> 16) & 0xFF
            levels = []
            for word in words[1:5]:
                levels += [signed(word >> (8 * b), 8) for b in range(4)]
            if cut:
                old = self.rows[source]
                if old is None or len(old.options) != 1 or old.poisoned:
                    raise ModelError("cut row write needs one known old row")
                self.rows[source] = Row([old.options[0], levels])
            elif self.owner == source:
                self.deferred.append((source, levels))
            else:
                self.rows[source] = Row([levels])

    def config_wait(self):
        for packet in self.pending:
            trigger = packet.trigger
            if trigger is None:
                self.apply_packet(packet)
                continue
            if self.burst is not None or self.owner is not None:
                raise ModelError("reset trigger while a burst is in progress")
            self.apply_packet(packet, cut=True)
            if trigger.domain == "core":
                self.new_segment()
        self.pending = []

    def partly_received(self):
        # A row packet whose header was taken before a core reset and whose
        # last word was not is handed to the crossing only after the reset
        if len(self.pending) != 1 or self.pending[0].trigger is not None:
            return False
        words = self.pending[0].words
        return (words[0] >> 24 == COMMAND_LEVEL_ROW and self.sync_remaining is not None
                and 0 < self.sync_remaining < len(words))

    # Stream
    def cycle(self, event):
        self.cycles_since_write_back += 1
        if self.ignore_cycles:
            self.ignore_cycles -= 1
            return
        opened = self.sync_open
        self.sync_open = False
        if not event.valid:
            self.idle(1)
            return
        base = len(self.stream)
        self.stream += [signed(s, SAMPLE_BITS) for s in event.samples]
        self.stream_events += [self.event_index] * LANES
        self.gap_before.append(False)
        self.advance()
        if event.slot and event.lane < LANES:
            self.marker(base + event.lane, event.source, opened)

    def idle(self, count):
        self.cycles_since_write_back += count
        if count and self.gap_before:
            self.gap_before[-1] = True

    def marker(self, start, source, opened):
        if self.last_end is not None and start <= self.last_end:
            return
        for packet in self.pending:
            command = packet.words[0] >> 24
            if command == COMMAND_PAYLOAD_WINDOWS:
                raise ModelError("payload_windows write pending at a marker")
            if command == COMMAND_LEVEL_ROW and (packet.words[0] >> 16) & 0xFF == source:
                if not opened:
                    raise ModelError("row write pending at its source's marker")
        row = self.rows[source]
        if row is None:
            raise ModelError(f"source {source} read before its row was written")
        if row.poisoned:
            raise ModelError(f"source {source} row is not known")
        self.burst = Burst(start, source, self.payload_windows,
                           [list(levels) for levels in row.options])
        self.last_end = self.burst.end
        self.owner = source
        self.advance()

    def advance(self):
        burst = self.burst
        if burst is None:
            return
        available = len(self.stream)

        # Estimation and write-back
        if burst.refined is None and burst.start + PREAMBLE_LENGTH <= available:
            preamble = self.stream[burst.start:burst.start + PREAMBLE_LENGTH]
            burst.refined = [refine_levels(cached, preamble) for cached in burst.cached]
            burst.outputs = [[] for _ in burst.refined]
            if len(burst.refined) == 1:
                self.rows[burst.source] = Row([burst.refined[0]])
            else:
                self.rows[burst.source] = Row(burst.refined, poisoned=True)
            self.owner = None
            self.written_back = burst.source
            self.cycles_since_write_back = 0
            for source, levels in self.deferred:
                self.rows[source] = Row([levels])
            self.deferred = []

        # Windows
        while burst.refined is not None and burst.next_window < burst.windows:
            first = burst.start + WINDOW_FIRST + WINDOW_CORE * burst.next_window
            if first + WINDOW_LENGTH > available:
                break
            samples = self.stream[first:first + WINDOW_LENGTH]
            cycles = range(first // LANES, (first + WINDOW_LENGTH - 1) // LANES)
            full_rate = not any(self.gap_before[c] for c in cycles)
            window_end = self.stream_events[first + WINDOW_LENGTH - 1]
            index = burst.next_window
            for option, levels in enumerate(burst.refined):
                words = window_words(decode_window(samples, levels))
                for j, data in enumerate(words):
                    mark = 0
                    if j == WORDS_PER_WINDOW - 1 and burst.windows > FIGURE_END_WINDOW:
                        if index == FIGURE_START_WINDOW:
                            mark = 1
                        elif index == FIGURE_END_WINDOW:
                            mark = 2
                    burst.outputs[option].append(Word(
                        burst.source,
                        index == 0 and j == 0,
                        index == burst.windows - 1 and j == WORDS_PER_WINDOW - 1,
                        data, window_end, full_rate, mark))
            burst.next_window += 1

        if burst.start + burst_length(burst.windows) <= available:
            self.close_burst()

    def close_burst(self):
        burst = self.burst
        self.burst = None
        if burst.outputs is None:
            return
        items = self.segments[-1].items
        if len(burst.outputs) == 1:
            items += burst.outputs[0]
        elif burst.outputs[0]:
            if burst.outputs[0] == burst.outputs[1]:
                raise ModelError("the two rows of a cut write decode alike")
            items.append(Alternatives(burst.outputs))

    # Events
    def run(self, events):
        for index, event in enumerate(events):
            self.event_index = index
            if isinstance(event, Cycle):
                self.cycle(event)
            elif isinstance(event, Idle):
                self.idle(event.count)
            elif isinstance(event, Packet):
                self.pending.append(event)
            elif isinstance(event, ConfigSync):
                self.idle(1)
                self.sync_open = True
                self.sync_remaining = event.remaining
            elif isinstance(event, ConfigWait):
                self.idle(event.margin)
                self.config_wait()
                self.sync_remaining = None
            elif isinstance(event, (CoreReset, BothReset)):
                if self.pending and not self.partly_received():
                    raise ModelError("configuration pending at a core reset")
                self.idle(8)
                self.new_segment()
                self.ignore_cycles = 5 - event.resume_edge
            elif isinstance(event, FabReset):
                if self.pending:
                    raise ModelError("configuration pending at a fabric reset")
            elif isinstance(event, OutputWait):
                self.idle(event.margin)
                if self.burst is not None:
                    raise ModelError("output wait inside a burst")
                self.output_waits += 1
                self.segments[-1].items.append(OutputMark(self.output_waits))
        if self.burst is not None:
            raise ModelError("stimulus ends inside a burst")
        self.output_waits += 1
        self.segments[-1].items.append(OutputMark(self.output_waits))
        return self.segments


def expected(events):
    return Detector().run(events)
