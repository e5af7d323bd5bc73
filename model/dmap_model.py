"""Bit-exact reference model of the Sanetsch-DMAP demapper."""

from collections import defaultdict, deque
from dataclasses import dataclass, field

# Sizing
SLICES = 4
DIMS_PER_SLICE = 16
DIMENSIONS = SLICES * DIMS_PER_SLICE
FRAME_BEATS = 64
WINDOW_SLOTS = 4
QUEUE_DEPTH = 4
RESET_SLOT = WINDOW_SLOTS - 1

# Arithmetic
AMPLITUDES = (1, 3, 5, 7)
GRAY_BITS = {7: (0, 0), 5: (0, 1), 3: (1, 1), 1: (1, 0)}
LLR_LIMIT = 31

# Top-level timing in clk edges
AMP_LATENCY = 7
FEC_DELAY = 96
LATE_MARGIN = 22
FRAME_DEADLINE = LATE_MARGIN + FRAME_BEATS - 1
DUE_OFFSET = AMP_LATENCY + FEC_DELAY
POST_WRITE_DELAY = 3
READ_START_DELAY = 4
SCALE_LOAD_DELAY = 6
SIGN_LATENCY = 12

# The window write edge is not fixed by the interface. We take the macro write
# from the slice input register, one edge after it loads (west port edge + 2),
# and the window read address clock one edge after the reorder read.
WINDOW_WRITE_DELAY = 2
WINDOW_READ_DELAY = 5


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_llr(difference):
    return (difference + 32) >> 6


def saturate(value, limit=LLR_LIMIT):
    return max(-limit, min(limit, value))


# First pass

def c_terms(noise_code, priors):
    return {a: -8 * (q + a * a * noise_code) for a, q in zip(AMPLITUDES, priors)}


def amplitude_metrics(sample, noise_code, priors):
    product = noise_code * abs(sample)
    terms = c_terms(noise_code, priors)
    return {a: a * product + terms[a] for a in AMPLITUDES}


def amplitude_differences(sample, noise_code, priors):
    metric = amplitude_metrics(sample, noise_code, priors)
    upper = max(metric[7], metric[5]) - max(metric[3], metric[1])
    lower = max(metric[7], metric[1]) - max(metric[5], metric[3])
    return upper, lower


def amplitude_llrs(sample, noise_code, priors):
    upper, lower = amplitude_differences(sample, noise_code, priors)
    return saturate(round_llr(upper)), saturate(round_llr(lower))


# Sign re-demap

def posterior_metrics(upper, lower):
    return {a: -64 * (GRAY_BITS[a][0] * upper + GRAY_BITS[a][1] * lower) for a in AMPLITUDES}


def sign_difference(sample, noise_code, upper, lower):
    product = noise_code * abs(sample)
    prior = posterior_metrics(upper, lower)
    return max(prior.values()) - max(prior[a] - 2 * a * product for a in AMPLITUDES)


def sign_llr(sample, noise_code, upper, lower):
    magnitude = min(LLR_LIMIT, round_llr(sign_difference(sample, noise_code, upper, lower)))
    if sample > 0:
        return magnitude
    if sample < 0:
        return -magnitude
    return 0


# Configuration

@dataclass(frozen=True)
class Config:
    noise_x: int = 0
    noise_y: int = 0
    priors: tuple = (0, 0, 0, 0)

    def noise(self, dimension):
        return self.noise_x if dimension % 4 < 2 else self.noise_y

    @property
    def prior_word(self):
        return pack_fields(self.priors, 8)

    @classmethod
    def from_prior_word(cls, noise_x, noise_y, word):
        return cls(noise_x, noise_y, tuple(unpack_fields(word, 8, 4, signed=False)))


def noise_for(dimension, noise_x, noise_y):
    return noise_x if dimension % 4 < 2 else noise_y


# Whole beats (any number of dimensions, dimension d uses polarization d mod 4)

def demap_beat(samples, config):
    return [amplitude_llrs(y, config.noise(d), config.priors) for d, y in enumerate(samples)]


def redemap_beat(samples, posteriors, noise_x, noise_y):
    return [sign_llr(y, noise_for(d, noise_x, noise_y), upper, lower)
            for d, (y, (upper, lower)) in enumerate(zip(samples, posteriors))]


# Bus packing

def pack_fields(values, width):
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (value & mask) << (width * index)
    return word


def unpack_fields(word, width, count, signed=True):
    mask = (1 << width) - 1
    fields = [(word >> (width * index)) & mask for index in range(count)]
    return [to_signed(value, width) for value in fields] if signed else fields


def pack_samples(samples):
    return pack_fields(samples, 8)


def unpack_samples(word, count=DIMS_PER_SLICE):
    return unpack_fields(word, 8, count)


def pack_llr_pairs(pairs):
    return pack_fields([((upper & 63) << 6) | (lower & 63) for upper, lower in pairs], 12)


def unpack_llr_pairs(word, count=DIMS_PER_SLICE):
    return [(to_signed(value >> 6, 6), to_signed(value, 6))
            for value in unpack_fields(word, 12, count, signed=False)]


def pack_sign(llrs):
    return pack_fields(llrs, 6)


def unpack_sign(word, count=DIMS_PER_SLICE):
    return unpack_fields(word, 6, count)


def slice_amp_word(sym_data, config):
    return pack_llr_pairs(demap_beat(unpack_samples(sym_data), config))


def slice_sign_word(sym_data, post_llr, noise_x, noise_y):
    samples = unpack_samples(sym_data)
    return pack_sign(redemap_beat(samples, unpack_llr_pairs(post_llr), noise_x, noise_y))


# Reorder permutation

def permutation_address(beat, stride, offset):
    return (stride * beat + offset) % FRAME_BEATS


def decoder_order(symbol_beats, stride=1, offset=0):
    """Beats as the decoder sends them: decoder beat k carries symbol p(k)."""
    return [symbol_beats[permutation_address(k, stride, offset)] for k in range(FRAME_BEATS)]


# Cycle-level model of the top

@dataclass
class EdgeInput:
    sym_valid: bool = False
    sym_frame_start: bool = False
    samples: list = None
    config: Config = None
    post_valid: bool = False
    post_frame_start: bool = False
    posteriors: list = None
    permutation: tuple = None


@dataclass
class EdgeOutput:
    amp_valid: bool = False
    amp_frame_start: bool = False
    amp_llrs: list = None
    sign_valid: bool = False
    sign_frame_start: bool = False
    sign_llrs: list = None


@dataclass
class QueueEntry:
    slot: int
    due: int
    stride: int
    offset: int


@dataclass
class PosteriorFrame:
    entry: QueueEntry
    buffer: int
    beats: int = 0
    samples: list = field(default_factory=lambda: [None] * FRAME_BEATS)
    posteriors: list = field(default_factory=lambda: [None] * FRAME_BEATS)
    scales: tuple = None


class Stimulus:
    """Per-edge input list built frame by frame."""

    def __init__(self):
        self.edges = []

    def edge(self, index):
        while len(self.edges) <= index:
            self.edges.append(EdgeInput())
        return self.edges[index]

    def input_frame(self, start, beats, config=None):
        for index, samples in enumerate(beats):
            edge = self.edge(start + index)
            edge.sym_valid = True
            edge.sym_frame_start = index == 0
            edge.samples = samples
            if index == 0:
                edge.config = config

    def posterior_frame(self, start, beats):
        for index, posteriors in enumerate(beats):
            edge = self.edge(start + index)
            edge.post_valid = True
            edge.post_frame_start = index == 0
            edge.posteriors = posteriors

    def permutation(self, index, stride, offset):
        self.edge(index).permutation = (stride, offset)


class TopModel:
    """Frame handling of dmap: first pass, outstanding queue, reorder and sign pass.

    The ports are taken as open from edge 0 (configured, no reset in the run).
    A sign beat whose window read collided with a write has sign_llrs None.
    """

    def __init__(self):
        self.counters = dict(unmatched=0, missed=0, overrun=0, short=0, collision=0)
        self.active = Config()
        self.stride, self.offset = 1, 0
        self.pending_permutation = None
        self.slot = RESET_SLOT
        self.input_beat = None
        self.queue = deque()
        self.writing = None
        self.write_buffer = 0
        self.last_read = [-1, -1]
        self.window = {}
        self.slot_scales = {}
        self.buffers = [{}, {}]
        self.reads = defaultdict(list)
        self.writes = defaultdict(list)
        self.outputs = defaultdict(EdgeOutput)

    def run(self, edges):
        for index, edge in enumerate(edges):
            self.step(index, edge)
        index = len(edges)
        while self.reads or self.writes or self.queue:
            self.step(index, EdgeInput())
            index += 1
        last = max(list(self.outputs) + [index - 1])
        return [self.outputs.get(edge, EdgeOutput()) for edge in range(last + 1)]

    def step(self, edge, stimulus):
        self.memory_access(edge)
        self.east_port(edge, stimulus)
        self.west_port(edge, stimulus)
        if stimulus.permutation is not None:
            stride, offset = stimulus.permutation
            self.pending_permutation = (stride | 1, offset % FRAME_BEATS)
        if self.pending_permutation is not None and self.idle():
            self.stride, self.offset = self.pending_permutation
            self.pending_permutation = None

    def idle(self):
        in_frame = self.input_beat is not None and self.input_beat < FRAME_BEATS
        return not in_frame and not self.queue and self.writing is None

    # Reads see memory before the writes of the same edge
    def memory_access(self, edge):
        writes = self.writes.pop(edge, [])
        written = {address for address, _ in writes if address is not None}
        collided = False
        for address, action in self.reads.pop(edge, []):
            hit = address is not None and address in written
            collided |= hit
            action(hit)
        if collided:
            self.counters["collision"] += 1
        for _, action in writes:
            action()

    def east_port(self, edge, stimulus):
        while self.queue and self.queue[0].due + LATE_MARGIN < edge:
            self.queue.popleft()
            self.counters["missed"] += 1

        # A frame later than this would read window words that frame f+4 has
        # already overwritten at the full input rate.
        if self.writing is not None and edge > self.writing.entry.due + FRAME_DEADLINE:
            self.counters["short"] += 1
            self.writing = None

        if stimulus.post_valid and stimulus.post_frame_start:
            if self.writing is not None:
                self.counters["short"] += 1
                self.writing = None
            self.accept(edge)

        if stimulus.post_valid and self.writing is not None:
            self.write_posterior(edge, stimulus.posteriors)

    def accept(self, edge):
        if not self.queue or self.queue[0].due > edge:
            self.counters["unmatched"] += 1
            return
        entry = self.queue.popleft()
        buffer = self.write_buffer
        if edge + POST_WRITE_DELAY <= self.last_read[buffer]:
            self.counters["overrun"] += 1
            return
        # Every frame that writes toggles the buffer, a short one included, so a
        # frame after a short one can overrun the buffer still being read.
        self.writing = PosteriorFrame(entry, buffer)
        self.write_buffer ^= 1

    def write_posterior(self, edge, posteriors):
        frame = self.writing
        entry = frame.entry
        address = permutation_address(frame.beats, entry.stride, entry.offset)
        memory = self.buffers[frame.buffer]
        self.writes[edge + POST_WRITE_DELAY].append(
            (None, lambda: memory.__setitem__(address, list(posteriors))))
        frame.beats += 1
        if frame.beats == FRAME_BEATS:
            self.schedule_sign_pass(edge, frame)
            self.writing = None

    def schedule_sign_pass(self, last_edge, frame):
        self.last_read[frame.buffer] = last_edge + READ_START_DELAY + FRAME_BEATS - 1
        memory = self.buffers[frame.buffer]
        slot = frame.entry.slot

        def load_scales(hit):
            frame.scales = self.slot_scales.get(slot)
        self.reads[last_edge + SCALE_LOAD_DELAY].append((None, load_scales))

        for beat in range(FRAME_BEATS):
            def read_posterior(hit, beat=beat):
                frame.posteriors[beat] = memory.get(beat)

            def read_window(hit, beat=beat):
                frame.samples[beat] = None if hit else self.window.get((slot, beat))

            def emit(hit, beat=beat):
                output = self.outputs[last_edge + SIGN_LATENCY + beat]
                output.sign_valid = True
                output.sign_frame_start = beat == 0
                output.sign_llrs = self.sign_beat(frame, beat)

            self.reads[last_edge + READ_START_DELAY + beat].append((None, read_posterior))
            self.reads[last_edge + WINDOW_READ_DELAY + beat].append(((slot, beat), read_window))
            self.reads[last_edge + SIGN_LATENCY + beat].append((None, emit))

    @staticmethod
    def sign_beat(frame, beat):
        samples = frame.samples[beat]
        posteriors = frame.posteriors[beat]
        if samples is None or posteriors is None or frame.scales is None:
            return None
        return redemap_beat(samples, posteriors, *frame.scales)

    def west_port(self, edge, stimulus):
        output = self.outputs[edge + AMP_LATENCY]
        output.amp_valid = stimulus.sym_valid
        output.amp_frame_start = stimulus.sym_frame_start
        if not stimulus.sym_valid:
            return

        if stimulus.sym_frame_start:
            if stimulus.config is not None:
                self.active = stimulus.config
            # A frame cut short leaves its slot to the next one
            if self.input_beat is None or self.input_beat >= FRAME_BEATS:
                self.slot = (self.slot + 1) % WINDOW_SLOTS
            self.input_beat = 0

        output.amp_llrs = demap_beat(stimulus.samples, self.active)

        if self.input_beat is None or self.input_beat >= FRAME_BEATS:
            return
        self.write_window(edge, stimulus.samples)
        self.input_beat += 1
        if self.input_beat == FRAME_BEATS:
            if len(self.queue) == QUEUE_DEPTH:
                self.queue.popleft()
                self.counters["missed"] += 1
            self.queue.append(QueueEntry(self.slot, edge + DUE_OFFSET, self.stride, self.offset))

    def write_window(self, edge, samples):
        address = (self.slot, self.input_beat)
        samples = list(samples)
        write_edge = edge + WINDOW_WRITE_DELAY
        self.writes[write_edge].append((address, lambda: self.window.__setitem__(address, samples)))
        if self.input_beat == 0:
            slot = self.slot
            scales = (self.active.noise_x, self.active.noise_y)
            self.writes[write_edge].append((None, lambda: self.slot_scales.__setitem__(slot, scales)))
