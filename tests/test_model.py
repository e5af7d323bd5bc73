"""Unit tests of the reference model."""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dmap_model as model
import gen_vectors


# Hand-worked first pass

def test_amplitude_channel_only():
    # s_code = 32 (s = 1/128), y = 48, q = 0.
    # Nats: s x^2 = 2a^2 and 2 x s |y| = 12a, so M(a) = -2a^2 + 12a:
    #   M(7) = -14, M(5) = 10, M(3) = 18, M(1) = 10.
    #   upper = max(-14, 10) - max(18, 10) = -8 nats = -16 half nats
    #   lower = max(-14, 10) - max(10, 18) = -8 nats = -16 half nats
    # Fixed point: P = 32 * 48 = 1536, c(a) = -256 a^2:
    #   M(7) = 10752 - 12544 = -1792, M(5) = 7680 - 6400 = 1280,
    #   M(3) = 4608 - 2304 = 2304, M(1) = 1536 - 256 = 1280 (all 128 x nats)
    #   D_upper = D_lower = -1024, (-1024 + 32) >> 6 = -16
    assert model.amplitude_metrics(48, 32, (0, 0, 0, 0)) == {7: -1792, 5: 1280, 3: 2304, 1: 1280}
    assert model.amplitude_differences(48, 32, (0, 0, 0, 0)) == (-1024, -1024)
    assert model.amplitude_llrs(48, 32, (0, 0, 0, 0)) == (-16, -16)


def test_amplitude_with_priors_negative_sample():
    # s_code = 16 (s = 1/256), y = -100, q = (0, 16, 32, 64) for a = 1, 3, 5, 7.
    # Nats: lambda = 0, -1, -2, -4, s x^2 = a^2, 2 x s |y| = 12.5a:
    #   M(1) = 11.5, M(3) = 27.5, M(5) = 35.5, M(7) = 34.5
    #   upper = 35.5 - 27.5 = 8 nats = 16 half nats
    #   lower = 34.5 - 35.5 = -1 nat = -2 half nats
    # Fixed point: P = 1600, c(a) = -8 (q + 16 a^2) = -128, -1280, -3456, -6784:
    #   M = 1472, 3520, 4544, 4416, D_upper = 1024 -> 1056 >> 6 = 16,
    #   D_lower = -128 -> -96 >> 6 = -2
    priors = (0, 16, 32, 64)
    assert model.c_terms(16, priors) == {1: -128, 3: -1280, 5: -3456, 7: -6784}
    assert model.amplitude_metrics(-100, 16, priors) == {1: 1472, 3: 3520, 5: 4544, 7: 4416}
    assert model.amplitude_llrs(-100, 16, priors) == (16, -2)


def test_amplitude_saturates_and_rounds_half_up():
    assert model.amplitude_llrs(127, 255, (0, 0, 0, 0))[0] == 31
    assert model.amplitude_llrs(0, 255, (0, 0, 0, 0))[0] == -31
    assert model.round_llr(32) == 1
    assert model.round_llr(-32) == 0
    assert model.round_llr(-33) == -1


# Hand-worked sign pass

def test_sign_review_case_not_double_counted():
    # s = 1/128, y = 48, posteriors from the first pass alone (L1 = L0 = -16,
    # see test_amplitude_channel_only), so the decoder adds nothing.
    # pi(7), pi(5), pi(3), pi(1) = 0, 1024, 2048, 1024 (0, 8, 16, 8 nats),
    # 2aP = 3072a (24a nats, which is 4 x s |y|).
    #   max pi = 16 nats, max (pi - 24a) = 8 - 24 = -16 nats (a = 1), D = 32 nats
    # Channel alone, max-log: max(-2a^2 + 12a) - max(-2a^2 - 12a) = 18 - (-14) = 32 nats.
    # Counting the channel twice, max(pi + 12a) - max(pi - 12a) = 84 - (-4) = 88 nats.
    # D = 4096 gives 64 half nats, so the LLR saturates at 31.
    upper, lower = model.amplitude_llrs(48, 32, (0, 0, 0, 0))
    assert (upper, lower) == (-16, -16)
    assert model.sign_difference(48, 32, upper, lower) == 32 * 128
    assert model.sign_llr(48, 32, upper, lower) == 31
    prior = model.posterior_metrics(upper, lower)
    double = (max(prior[a] + 1536 * a for a in model.AMPLITUDES)
              - max(prior[a] - 1536 * a for a in model.AMPLITUDES))
    assert double == 88 * 128


def test_sign_review_case_below_saturation():
    # Same check at s_code = 4 (s = 1/1024), y = 48.
    # First pass in nats: M(a) = -a^2/4 + 1.5a = -1.75, 1.25, 2.25, 1.25 (a = 7, 5, 3, 1),
    #   upper = lower = -1 nat, so L1 = L0 = -2 (P = 192, D = -128 -> -2).
    # pi = 0, 1, 2, 1 nats, 4 x s |y| = 3a nats:
    #   max pi = 2, max (pi - 3a) = 1 - 3 = -2, D = 4 nats = 512 -> (544 >> 6) = 8
    # Channel alone: max(-a^2/4 + 1.5a) - max(-a^2/4 - 1.5a) = 2.25 - (-1.75) = 4 nats.
    assert model.amplitude_llrs(48, 4, (0, 0, 0, 0)) == (-2, -2)
    assert model.sign_difference(48, 4, -2, -2) == 512
    assert model.sign_llr(48, 4, -2, -2) == 8
    assert model.sign_llr(-48, 4, -2, -2) == -8


def test_sign_without_posterior_information():
    # L1 = L0 = 0, s_code = 32, y = -3: pi = 0 for every a, P = 96, 2aP = 192a.
    #   D = 0 - max(-192a) = 192 -> (224 >> 6) = 3, negative sample gives -3.
    # Nats: 4 x s |y| for a = 1 is 4 * 16 * 3 / 128 = 1.5 nats = 3 half nats.
    assert model.sign_difference(-3, 32, 0, 0) == 192
    assert model.sign_llr(-3, 32, 0, 0) == -3


def test_sign_with_confident_amplitude():
    # a = 5 (bits 01) asserted: L1 = +31, L0 = -31.
    #   pi(7) = 0, pi(5) = 1984, pi(3) = 0, pi(1) = -1984
    # s_code = 8 (s = 1/512), y = 5: P = 40, 2aP = 80a.
    #   pi - 2aP = -560, 1584, -240, -2064, D = 1984 - 1584 = 400 -> (432 >> 6) = 6
    # Nats: 4 x s |y| at a = 5 is 4 * 80 * 5 / 512 = 3.125 nats = 6.25 half nats.
    assert model.posterior_metrics(31, -31) == {1: -1984, 3: 0, 5: 1984, 7: 0}
    assert model.sign_llr(5, 8, 31, -31) == 6


def test_sign_competing_amplitude():
    # L1 = 10, L0 = 0: pi = 0, 0, -640, -640 (a = 7, 5, 3, 1), i.e. 0, 0, -5, -5 nats.
    # s_code = 64 (s = 1/64), y = 2: P = 128, 2aP = 256a (2a nats).
    #   pi - 2aP = -1792, -1280, -1408, -896, so the flipped sign prefers a = 1
    #   D = 0 - (-896) = 896 -> (928 >> 6) = 14, in nats 0 - (-5 - 2) = 7
    assert model.sign_difference(2, 64, 10, 0) == 896
    assert model.sign_llr(2, 64, 10, 0) == 14


def test_sign_corners():
    # y = 0 carries no sign. L = -32 and the largest product saturate.
    assert model.sign_llr(0, 255, -32, -32) == 0
    # pi(3) = 4096, P = 32640: D = 4096 - (2048 - 65280) = 67328
    assert model.sign_difference(-128, 255, -32, -32) == 67328
    assert model.sign_llr(-128, 255, -32, -32) == -31


# Model against itself

def nats_metrics(sample, noise_code, priors):
    scale = noise_code / 4096
    return {a: -q / 16 - scale * (16 * a) ** 2 + 2 * 16 * a * scale * abs(sample)
            for a, q in zip(model.AMPLITUDES, priors)}


def test_amplitude_against_floating_max_log():
    generator = random.Random(1)
    for _ in range(20000):
        sample = generator.randrange(-128, 128)
        noise_code = generator.randrange(256)
        priors = tuple(generator.randrange(256) for _ in range(4))
        metric = nats_metrics(sample, noise_code, priors)
        upper = max(metric[7], metric[5]) - max(metric[3], metric[1])
        lower = max(metric[7], metric[1]) - max(metric[5], metric[3])
        fixed = model.amplitude_differences(sample, noise_code, priors)
        assert fixed[0] == pytest.approx(128 * upper, abs=1e-6)
        assert fixed[1] == pytest.approx(128 * lower, abs=1e-6)
        expected = tuple(max(-31, min(31, math.floor(2 * value + 0.5))) for value in (upper, lower))
        assert model.amplitude_llrs(sample, noise_code, priors) == expected


def plan_sign_difference(sample, noise_code, upper, lower):
    scale = Fraction(noise_code, 4096)
    prior = {a: Fraction(value, 128) for a, value in model.posterior_metrics(upper, lower).items()}
    adjusted = {a: prior[a] - 2 * 16 * a * scale * abs(sample) for a in model.AMPLITUDES}
    positive = max(adjusted[a] + 2 * 16 * a * scale * sample for a in model.AMPLITUDES)
    negative = max(adjusted[a] - 2 * 16 * a * scale * sample for a in model.AMPLITUDES)
    return positive - negative


def test_sign_against_plan_form():
    generator = random.Random(2)
    cases = [(y, s, u, l) for y in (-128, -1, 0, 1, 127) for s in (0, 1, 255)
             for u in (-32, -31, 0, 31) for l in (-32, -31, 0, 31)]
    cases += [(generator.randrange(-128, 128), generator.randrange(256),
               generator.randrange(-32, 32), generator.randrange(-32, 32)) for _ in range(20000)]
    for sample, noise_code, upper, lower in cases:
        plan = plan_sign_difference(sample, noise_code, upper, lower)
        difference = model.sign_difference(sample, noise_code, upper, lower)
        assert difference >= 0
        sign = (sample > 0) - (sample < 0)
        if sign:
            assert plan * 128 == sign * difference
        magnitude = min(31, math.floor(abs(plan) * 2 + Fraction(1, 2)))
        assert model.sign_llr(sample, noise_code, upper, lower) == sign * magnitude


# Bus layout

def test_slice_bus_layout():
    samples = [-128, -1, 0, 1, 127, 5, -5, 64] * 2
    word = model.pack_samples(samples)
    assert word & 0xFF == 0x80
    assert (word >> 8) & 0xFF == 0xFF
    assert model.unpack_samples(word) == samples
    pairs = [(-32, 31)] + [(0, 0)] * 14 + [(1, -1)]
    word = model.pack_llr_pairs(pairs)
    assert word & 0xFFF == 0x81F
    assert word >> 180 == 0x07F
    assert model.unpack_llr_pairs(word) == pairs
    assert model.unpack_sign(model.pack_sign([-31] + [0] * 14 + [31])) == [-31] + [0] * 14 + [31]
    config = model.Config(1, 2, (3, 4, 5, 6))
    assert config.prior_word == 0x06050403
    assert [config.noise(d) for d in range(8)] == [1, 1, 2, 2, 1, 1, 2, 2]


def test_vectors_file_is_current():
    path = ROOT / "tests" / "cases" / "arith_vectors.hex"
    text = path.read_text()
    assert text == gen_vectors.vector_text()
    lines = [line for line in text.splitlines() if not line.startswith("//")]
    assert text.splitlines()[0].startswith("// Generated by model/gen_vectors.py")
    assert len(lines) == 256
    for line in lines:
        fields = line.split(" ")
        assert [len(value) for value in fields] == [2, 2, 8, 32, 48, 48, 24]
        noise_x, noise_y, prior, sym_data, post_llr, amp_llr, sign_llr = (int(v, 16) for v in fields)
        config = model.Config.from_prior_word(noise_x, noise_y, prior)
        assert model.slice_amp_word(sym_data, config) == amp_llr
        assert model.slice_sign_word(sym_data, post_llr, noise_x, noise_y) == sign_llr


def test_vectors_cover_corners():
    lines = [line.split(" ") for line in gen_vectors.vector_text().splitlines()
             if not line.startswith("//")]
    samples = {y for fields in lines for y in model.unpack_samples(int(fields[3], 16))}
    posteriors = {value for fields in lines
                  for pair in model.unpack_llr_pairs(int(fields[4], 16)) for value in pair}
    noises = {int(fields[0], 16) for fields in lines} | {int(fields[1], 16) for fields in lines}
    priors = {q for fields in lines for q in model.Config.from_prior_word(0, 0, int(fields[2], 16)).priors}
    assert {-128, -1, 0, 1, 127} <= samples
    assert {-32, -31, 0, 31} <= posteriors
    assert {0, 1, 255} <= noises
    assert {0, 255} <= priors


# Frame handling at the top

CONFIG = model.Config(24, 40, (0, 8, 16, 32))


def input_beats(generator):
    return [[generator.randrange(-128, 128) for _ in range(model.DIMENSIONS)]
            for _ in range(model.FRAME_BEATS)]


def echo(beats, config, stride=1, offset=0):
    return model.decoder_order([model.demap_beat(samples, config) for samples in beats], stride, offset)


def sign_frames(outputs):
    frames = []
    for edge, output in enumerate(outputs):
        if output.sign_valid and output.sign_frame_start:
            frames.append((edge, [outputs[edge + j].sign_llrs for j in range(model.FRAME_BEATS)]))
            assert all(outputs[edge + j].sign_valid for j in range(model.FRAME_BEATS))
    return frames


def expected_signs(beats, config, stride=1, offset=0):
    posteriors = model.decoder_order(echo(beats, config, stride, offset), 1, 0)
    symbol = [None] * model.FRAME_BEATS
    for k in range(model.FRAME_BEATS):
        symbol[model.permutation_address(k, stride, offset)] = posteriors[k]
    return [model.redemap_beat(samples, symbol[j], config.noise_x, config.noise_y)
            for j, samples in enumerate(beats)]


def stream(frame_count, delays, seed=3, config=CONFIG, spacing=model.FRAME_BEATS):
    """Input frames every spacing edges, each answered by the decoder delays[f] edges after due."""
    generator = random.Random(seed)
    stimulus = model.Stimulus()
    frames = [input_beats(generator) for _ in range(frame_count)]
    for index, beats in enumerate(frames):
        start = 10 + index * spacing
        stimulus.input_frame(start, beats, config)
        delay = delays[index]
        if delay is not None:
            due = start + model.FRAME_BEATS - 1 + model.DUE_OFFSET
            stimulus.posterior_frame(due + delay, echo(beats, config))
    return stimulus, frames


def test_back_to_back_stream():
    stimulus, frames = stream(8, [0] * 8)
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert top.counters == dict(unmatched=0, missed=0, overrun=0, short=0, collision=0)

    first_amp = outputs[10 + model.AMP_LATENCY]
    assert first_amp.amp_valid and first_amp.amp_frame_start
    assert first_amp.amp_llrs == model.demap_beat(frames[0][0], CONFIG)

    signs = sign_frames(outputs)
    assert len(signs) == 8
    for index, (edge, llrs) in enumerate(signs):
        last_posterior = 10 + index * 64 + 63 + model.DUE_OFFSET + 63
        assert edge == last_posterior + 12
        assert llrs == expected_signs(frames[index], CONFIG)


def test_early_frame_is_unmatched():
    stimulus, frames = stream(3, [0, -1, 0], spacing=128)
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert top.counters == dict(unmatched=1, missed=1, overrun=0, short=0, collision=0)
    signs = sign_frames(outputs)
    assert [llrs for _, llrs in signs] == [expected_signs(frames[index], CONFIG) for index in (0, 2)]


def test_late_by_margin_is_accepted():
    stimulus, frames = stream(1, [model.LATE_MARGIN])
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert sum(top.counters.values()) == 0
    (edge, llrs), = sign_frames(outputs)
    assert edge == 10 + 63 + model.DUE_OFFSET + model.LATE_MARGIN + 63 + 12
    assert llrs == expected_signs(frames[0], CONFIG)


def test_late_past_margin_is_unmatched_and_missed():
    stimulus, _ = stream(1, [model.LATE_MARGIN + 1])
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert top.counters == dict(unmatched=1, missed=1, overrun=0, short=0, collision=0)
    assert sign_frames(outputs) == []


def test_short_posterior_frame():
    generator = random.Random(4)
    stimulus = model.Stimulus()
    frames = [input_beats(generator) for _ in range(2)]
    for index, beats in enumerate(frames):
        stimulus.input_frame(10 + index * 64, beats, CONFIG)
    due = 10 + 63 + model.DUE_OFFSET
    stimulus.posterior_frame(due, echo(frames[0], CONFIG)[:30])
    stimulus.posterior_frame(due + 64, echo(frames[1], CONFIG))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert top.counters == dict(unmatched=0, missed=0, overrun=0, short=1, collision=0)
    (edge, llrs), = sign_frames(outputs)
    assert llrs == expected_signs(frames[1], CONFIG)


def test_overrun():
    # Frame 0 arrives 22 late and fills buffer 0, read until t_last + 67.
    # Frame 1, also 22 late, is cut short by frame 2 on time, which would
    # write buffer 0 before its last read.
    generator = random.Random(5)
    stimulus = model.Stimulus()
    frames = [input_beats(generator) for _ in range(5)]
    dues = []
    for index, beats in enumerate(frames):
        start = 10 + index * 64
        stimulus.input_frame(start, beats, CONFIG)
        dues.append(start + 63 + model.DUE_OFFSET)
    stimulus.posterior_frame(dues[0] + 22, echo(frames[0], CONFIG))
    stimulus.posterior_frame(dues[1] + 22, echo(frames[1], CONFIG)[:20])
    stimulus.posterior_frame(dues[2], echo(frames[2], CONFIG))
    stimulus.posterior_frame(dues[3], echo(frames[3], CONFIG))
    stimulus.posterior_frame(dues[4], echo(frames[4], CONFIG))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert top.counters == dict(unmatched=0, missed=0, overrun=1, short=1, collision=0)
    signs = sign_frames(outputs)
    assert [llrs for _, llrs in signs] == [expected_signs(frames[index], CONFIG) for index in (0, 3, 4)]
    assert signs[1][0] == dues[3] + 63 + 12


# A complete frame ends before the next one starts, so with full frames the
# next write into a buffer always comes after its last read.
def test_full_frames_never_overrun():
    for delays in ([0, 10, 22, 22], [22, 22, 22, 22], [5, 5, 5, 5], [0, None, 22, 22]):
        stimulus, _ = stream(4, delays)
        top = model.TopModel()
        top.run(stimulus.edges)
        assert top.counters["overrun"] == 0
        assert top.counters["short"] == 0


# An entry lives 125 edges and a frame takes at least 64, so the queue holds
# two entries at most and never fills.
def test_entries_expire_as_missed():
    stimulus, _ = stream(5, [None] * 5)
    top = model.TopModel()
    top.run(stimulus.edges)
    assert top.counters["missed"] == 5
    assert top.counters["unmatched"] == 0


def test_permutation_stride_five():
    generator = random.Random(6)
    stimulus = model.Stimulus()
    stimulus.permutation(2, 5, 3)
    beats = input_beats(generator)
    stimulus.input_frame(10, beats, CONFIG)
    due = 10 + 63 + model.DUE_OFFSET
    stimulus.posterior_frame(due, echo(beats, CONFIG, 5, 3))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert sum(top.counters.values()) == 0
    (edge, llrs), = sign_frames(outputs)
    assert llrs == expected_signs(beats, CONFIG, 5, 3)
    assert sorted(model.permutation_address(k, 5, 3) for k in range(64)) == list(range(64))


def test_permutation_waits_for_pause():
    generator = random.Random(7)
    stimulus = model.Stimulus()
    beats = input_beats(generator)
    stimulus.input_frame(10, beats, CONFIG)
    stimulus.permutation(20, 5, 3)
    due = 10 + 63 + model.DUE_OFFSET
    stimulus.posterior_frame(due, echo(beats, CONFIG))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert sum(top.counters.values()) == 0
    (edge, llrs), = sign_frames(outputs)
    assert llrs == expected_signs(beats, CONFIG)
    assert (top.stride, top.offset) == (5, 3)


def test_frame_uses_first_pass_noise_of_its_slot():
    generator = random.Random(8)
    stimulus = model.Stimulus()
    other = model.Config(200, 3, (1, 2, 3, 4))
    frames = [input_beats(generator) for _ in range(2)]
    stimulus.input_frame(10, frames[0], CONFIG)
    stimulus.input_frame(74, frames[1], other)
    for index, (beats, config) in enumerate(zip(frames, (CONFIG, other))):
        stimulus.posterior_frame(10 + index * 64 + 63 + model.DUE_OFFSET, echo(beats, config))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    signs = sign_frames(outputs)
    assert signs[0][1] == expected_signs(frames[0], CONFIG)
    assert signs[1][1] == expected_signs(frames[1], other)


def slow_decoder_outputs(gap):
    """Frame 0 answered at the end of its window with its beats spaced out, so
    that frame 4 (same slot) is written around the time frame 0 is read."""
    generator = random.Random(9)
    stimulus = model.Stimulus()
    frames = [input_beats(generator) for _ in range(5)]
    for index, beats in enumerate(frames):
        stimulus.input_frame(10 + index * 64, beats, CONFIG)
    start = 10 + 63 + model.DUE_OFFSET + model.LATE_MARGIN
    posteriors = echo(frames[0], CONFIG)
    stimulus.posterior_frame(start, posteriors[:1])
    for k in range(1, 64):
        edge = stimulus.edge(start + gap + k)
        edge.post_valid = True
        edge.posteriors = posteriors[k]
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    return (top, outputs), frames, posteriors


def slow_decoder(gap):
    (top, outputs), frames, _ = slow_decoder_outputs(gap)
    (edge, llrs), = sign_frames(outputs)
    return top, frames, llrs


def test_window_margin_at_full_rate():
    top, frames, llrs = slow_decoder(0)
    assert top.counters["collision"] == 0
    assert llrs == expected_signs(frames[0], CONFIG)


def test_slow_decoder_past_deadline_is_dropped():
    # A frame that ends after due + 85 would read words of frame 4, so it is
    # abandoned as short and gives no sign frame.
    for gap in (1, 2, 3):
        stimulus_top, _, _ = slow_decoder_outputs(gap)
        top, outputs = stimulus_top
        assert top.counters["short"] == 1
        assert top.counters["collision"] == 0
        assert sign_frames(outputs) == []


def test_short_input_frames_leave_their_slot():
    # Frame f, three one-beat frames and frame f+4 back to back: the cut frames
    # share one slot with f+4, so f is read back from its own samples.
    generator = random.Random(12)
    stimulus = model.Stimulus()
    first, last = input_beats(generator), input_beats(generator)
    stimulus.input_frame(10, first, CONFIG)
    for index in range(3):
        stimulus.input_frame(74 + index, input_beats(generator)[:1], CONFIG)
    stimulus.input_frame(77, last, CONFIG)
    stimulus.posterior_frame(10 + 63 + model.DUE_OFFSET, echo(first, CONFIG))
    stimulus.posterior_frame(77 + 63 + model.DUE_OFFSET, echo(last, CONFIG))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert sum(top.counters.values()) == 0
    signs = sign_frames(outputs)
    assert [llrs for _, llrs in signs] == [expected_signs(first, CONFIG), expected_signs(last, CONFIG)]


def test_short_input_frames_keep_slot_scales():
    # As above, but f+4 runs on other noise scales, starts at f's last posterior
    # beat and pauses for 80 edges after its first beat.
    generator = random.Random(13)
    stimulus = model.Stimulus()
    other = model.Config(100, 200, (0, 8, 16, 32))
    first, last = input_beats(generator), input_beats(generator)
    stimulus.input_frame(10, first, CONFIG)
    for index in range(3):
        stimulus.input_frame(74 + index, input_beats(generator)[:1], other)
    due = 10 + 63 + model.DUE_OFFSET
    start = due + 63
    stimulus.input_frame(start, last[:1], other)
    stimulus.input_frame(start + 81, last[1:])
    stimulus.edge(start + 81).sym_frame_start = False
    stimulus.posterior_frame(due, echo(first, CONFIG))
    top = model.TopModel()
    outputs = top.run(stimulus.edges)
    assert top.counters["collision"] == 0
    (edge, llrs), = sign_frames(outputs)
    assert llrs == expected_signs(first, CONFIG)
