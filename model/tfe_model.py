#!/usr/bin/env python3
"""Jubail-TFE reference model"""

import argparse
import math
import random
import sys

LINES = 32
PAIRS = 16
SLICES = 4

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
MAG_MAX = 65535
BASE_MAX = (1 << 20) - 1
COEF_MIN = -2048
COEF_MAX = 2047

KIND_TOUCH = 0
KIND_BEACON = 1
KIND_LISTEN = 2


def sat(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beats_per_set(channels):
    return (channels + 3) // 4


# Sine and cosine table

QUARTER_WAVE = [round(511 * math.sin(2 * math.pi * (j + 0.5) / 256)) for j in range(64)]


def sine_value(index):
    index &= 255
    quadrant, j = index >> 6, index & 63
    if quadrant == 0:
        return QUARTER_WAVE[j]
    if quadrant == 1:
        return QUARTER_WAVE[63 - j]
    if quadrant == 2:
        return -QUARTER_WAVE[j]
    return -QUARTER_WAVE[63 - j]


def cosine_value(index):
    return sine_value((index + 64) & 255)


def table_index(set_number, step):
    return ((set_number * step) & 0xFFFF) >> 8


class Config:
    """Register settings that the slices and the centroid use."""

    def __init__(self, **fields):
        self.touch_freq = 0
        self.pen_freq = 0
        self.mag_shift = 0
        self.iir_shift = 4
        self.xtalk_shift = 12
        self.touch_threshold = 0xFFFF
        self.lms_threshold = 0xFFFF
        self.pen_threshold = 0
        self.pen_detected_only = 0
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def copy(self):
        return Config(**vars(self))

    def write(self, address, data):
        """Apply a register write; returns False for addresses that are not configuration."""
        if address == 0x0001:
            self.pen_detected_only = (data >> 2) & 1
        elif address == 0x0009:
            self.pen_threshold = data & 0xFFFF
        elif address == 0x0010:
            self.touch_freq = data & 0xFFFF
        elif address == 0x0011:
            self.pen_freq = data & 0xFFFF
        elif address == 0x0012:
            self.mag_shift = data & 0xF
        elif address == 0x0013:
            self.iir_shift = data & 0xF
            self.xtalk_shift = (data >> 8) & 0xF
        elif address == 0x0014:
            self.touch_threshold = data & 0xFFFF
        elif address == 0x0015:
            self.lms_threshold = data & 0xFFFF
        else:
            return False
        return True


# Mixer, accumulators and magnitude

def accumulate(sets, touch_step, pen_step):
    """Touch and pen I/Q sums per channel; sets[n][c] is the sample of channel c in set n."""
    channels = len(sets[0]) if sets else 0
    touch_i = [0] * channels
    touch_q = [0] * channels
    pen_i = [0] * channels
    pen_q = [0] * channels
    for number, samples in enumerate(sets):
        touch_index = table_index(number, touch_step)
        pen_index = table_index(number, pen_step)
        touch_cos, touch_sin = cosine_value(touch_index), sine_value(touch_index)
        pen_cos, pen_sin = cosine_value(pen_index), sine_value(pen_index)
        for channel, sample in enumerate(samples):
            touch_i[channel] += sample * touch_cos
            touch_q[channel] += sample * touch_sin
            pen_i[channel] += sample * pen_cos
            pen_q[channel] += sample * pen_sin
    return touch_i, touch_q, pen_i, pen_q


def magnitude(in_phase, quadrature, shift):
    def folded(value):
        return (~value if value < 0 else value) >> shift

    high = max(folded(in_phase), folded(quadrature))
    low = min(folded(in_phase), folded(quadrature))
    return sat(high + (low >> 2) + (low >> 3), 0, MAG_MAX)


def slot_magnitudes(sets, config):
    """Touch and pen magnitude of every channel of one slice for one slot."""
    touch_i, touch_q, pen_i, pen_q = accumulate(sets, config.touch_freq, config.pen_freq)
    touch = [magnitude(i, q, config.mag_shift) for i, q in zip(touch_i, touch_q)]
    pen = [magnitude(i, q, config.mag_shift) for i, q in zip(pen_i, pen_q)]
    return touch, pen


# Node update

def node_word(coefficient, baseline):
    return ((coefficient & 0xFFF) << 20) | (baseline & BASE_MAX)


def node_fields(word):
    return signed(word >> 20, 12), word & BASE_MAX


def node_limits(word, raw, pen, config):
    """Clamps that one node update meets: the corrected value at 0 or 65535, the delta at either end."""
    coefficient, baseline = node_fields(word)
    value = raw - ((coefficient * pen) >> config.xtalk_shift)
    residual = sat(value, 0, MAG_MAX) - ((baseline + 8) >> 4)
    found = set()
    if value < 0:
        found.add("corrected floor")
    if value > MAG_MAX:
        found.add("corrected ceiling")
    if residual > 32767:
        found.add("delta high")
    if residual < -32768:
        found.add("delta low")
    return found


def node_update(word, raw, pen, config, seed):
    """Returns (new node word, delta) for one node."""
    coefficient, baseline = node_fields(word)
    crosstalk = (coefficient * pen) >> config.xtalk_shift
    corrected = sat(raw - crosstalk, 0, MAG_MAX)
    level = (baseline + 8) >> 4
    residual = corrected - level
    delta = sat(residual, -32768, 32767)
    touched = (level - corrected) > config.touch_threshold
    if seed:
        return node_word(0, raw << 4), 0
    if not touched:
        rounding = ((1 << (config.iir_shift - 1)) - 1) if config.iir_shift else 0
        step = ((corrected << 4) - baseline + rounding) >> config.iir_shift
        baseline = sat(baseline + step, 0, BASE_MAX)
        if pen > config.lms_threshold:
            direction = (residual > 0) - (residual < 0)
            coefficient = sat(coefficient + direction, COEF_MIN, COEF_MAX)
    return node_word(coefficient, baseline), delta


# Peak search and centroid

def peak_search(pen):
    peak = max(pen)
    channel = pen.index(peak)
    return {
        "peak": peak,
        "channel": channel,
        "left": pen[channel - 1] if channel > 0 else 0,
        "right": pen[channel + 1] if channel < len(pen) - 1 else 0,
        "first": pen[0],
        "last": pen[-1],
    }


def centroid(peaks, channels, threshold):
    """Global peak of the four local peaks; returns (position, peak, channel, detected)."""
    best = 0
    for index in range(1, SLICES):
        if peaks[index]["peak"] > peaks[best]["peak"]:
            best = index
    local = peaks[best]
    peak = local["peak"]
    channel = local["channel"]
    if channel > 0:
        left = local["left"]
    else:
        left = peaks[best - 1]["last"] if best > 0 else 0
    if channel < channels - 1:
        right = local["right"]
    else:
        right = peaks[best + 1]["first"] if best < SLICES - 1 else 0
    numerator = right - left
    denominator = left + peak + right
    fraction = 0 if denominator == 0 else (abs(numerator) * 256) // denominator
    glob = channels * best + channel
    position = 256 * glob + (-fraction if numerator < 0 else fraction)
    return position, peak, glob, peak > threshold


def report_given(detected, detected_only):
    """A listen slot gives a report unless only detections are wanted and the peak is not above the threshold."""
    return detected or not detected_only


def pen_report(position, peak, channel, entry, detected, frame):
    return ((frame & 0xFFFF) << 48) | (int(detected) << 44) | ((entry & 0xF) << 40) \
        | ((channel & 0xFF) << 32) | ((peak & 0xFFFF) << 16) | (position & 0xFFFF)


# Delta frame stream

def frame_header(frame, channels, seed):
    return ((frame & 0xFFFF) << 16) | ((channels & 0xF) << 12) | int(seed)


def stream_words(deltas, frame, channels, seed):
    """deltas[line][slice][channel]; returns the header and the 64C words of the stream."""
    words = [frame_header(frame, channels, seed)]
    for line in range(LINES):
        for channel in range(channels):
            row = [deltas[line][s][channel] & 0xFFFF for s in range(SLICES)]
            words.append((row[1] << 16) | row[0])
            words.append((row[3] << 16) | row[2])
    return words


class FrameBuffers:
    """Completeness and drop rules of the two delta frame buffers."""

    def __init__(self):
        self.streaming = False
        self.busy = 0
        self.bad = 0
        self.streamed = 0
        self.seed_pending = True

    def frame_start(self):
        return self.seed_pending

    def frame_end(self, complete, seed):
        """Returns 'streamed', 'busy' or 'bad' for a frame that ends now."""
        if not complete:
            self.bad += 1
            return "bad"
        if seed:
            self.seed_pending = False
        if self.streaming:
            self.busy += 1
            return "busy"
        self.streaming = True
        self.streamed += 1
        return "streamed"

    def stream_done(self):
        self.streaming = False


# Sample FIFO and slot receive

def pack_beat(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * lane)
    return word


def unpack_beat(word):
    return [signed(word >> (12 * lane), 12) for lane in range(4)]


def bus_beats(sample_set, channels, filler=0):
    """Beat words of one set; unused lanes of the last beat carry filler."""
    beats = []
    for beat in range(beats_per_set(channels)):
        lanes = []
        for lane in range(4):
            channel = 4 * beat + lane
            lanes.append(sample_set[channel] if channel < channels else filler)
        beats.append(pack_beat(lanes))
    return beats


class FifoWriter:
    """Write side: beat index and first flag of each valid word."""

    def __init__(self, channels):
        self.beats = beats_per_set(channels)
        self.index = 0
        self.previous_valid = False

    def reset(self):
        # A word that follows the release without a gap is not a set start, since the cycles in reset show no gap.
        self.index = 0
        self.previous_valid = True

    def cycle(self, valid, data, in_reset=False):
        if in_reset:
            self.reset()
            return None
        if not valid:
            self.previous_valid = False
            return None
        first = not self.previous_valid
        if first:
            self.index = 0
        word = (data, self.index, first)
        self.index = (self.index + 1) % self.beats
        self.previous_valid = True
        return word


def receive_slot(words, channels, length):
    """Read side of one slot: returns (sets, error) from the FIFO words after the slot start."""
    beats = beats_per_set(channels)
    sets = []
    current = [0] * channels
    started = False
    expected = 0
    for data, index, first in words:
        if len(sets) == length:
            break
        if not started:
            if not first:
                continue
            started = True
            expected = 0
        if first and expected != 0:
            return sets, True
        if index != expected:
            return sets, True
        for lane, sample in enumerate(unpack_beat(data)):
            channel = 4 * index + lane
            if channel < channels:
                current[channel] = sample
        expected += 1
        if expected == beats:
            sets.append(list(current))
            expected = 0
    return sets, False


# Scheduler-level model of the front end

class Frontend:
    """Node state, raw frame, pen register sets and delta buffer of all four slices."""

    def __init__(self, channels, rng=None):
        self.channels = channels
        filler = (lambda: rng.getrandbits(32)) if rng else (lambda: 0)
        self.node = [[[filler() for _ in range(256)] for _ in range(2)] for _ in range(SLICES)]
        self.raw = [[filler() & 0xFFFF for _ in range(512)] for _ in range(SLICES)]
        self.pen_set = [[[0] * channels for _ in range(2)] for _ in range(SLICES)]
        self.deltas = [[[0] * channels for _ in range(SLICES)] for _ in range(LINES)]
        self.limits = None

    def touch_slot(self, line, slice_sets, config):
        """Commit a touch slot; slice_sets[s] are the sets of slice s."""
        for s in range(SLICES):
            touch, pen = slot_magnitudes(slice_sets[s], config)
            for channel in range(self.channels):
                self.raw[s][line * 16 + channel] = touch[channel]
            self.pen_set[s][line & 1] = pen

    def pair_update(self, pair, config, seed):
        for channel in range(self.channels):
            for parity in range(2):
                line = 2 * pair + parity
                for s in range(SLICES):
                    address = pair * 16 + channel
                    inputs = (self.node[s][parity][address], self.raw[s][line * 16 + channel], self.pen_set[s][parity][channel])
                    if self.limits is not None and not seed:
                        self.limits.update(node_limits(*inputs, config))
                    word, delta = node_update(*inputs, config, seed)
                    self.node[s][parity][address] = word
                    self.deltas[line][s][channel] = delta

    def listen_slot(self, slice_sets, config, threshold):
        """Pen report fields of a listen slot; config as latched at the slot start."""
        peaks = [peak_search(slot_magnitudes(slice_sets[s], config)[1]) for s in range(SLICES)]
        return centroid(peaks, self.channels, threshold)

    def readback(self, address):
        """Word of the readback window at register address 0x8000 and up."""
        offset = address - 0x8000
        s, bank, word = offset >> 11, (offset >> 9) & 3, offset & 0x1FF
        if bank < 2:
            return self.node[s][bank][word] if word < 256 else 0
        if bank == 2:
            return self.raw[s][word]
        return 0


def touch_lines(first_pair, pairs):
    pairs = pairs or 16
    lines = []
    for step in range(pairs):
        pair = (first_pair + step) % PAIRS
        lines += [2 * pair, 2 * pair + 1]
    return lines


def decode_entry(word):
    length = word & 0xFF
    kind = (word >> 8) & 3
    return {
        "length": length or 256,
        "kind": KIND_BEACON if kind == 3 else kind,
        "first_pair": (word >> 10) & 0xF,
        "pairs": ((word >> 14) & 0x1F) or 16,
    }


def encode_entry(length, kind, first_pair=0, pairs=0):
    return (length & 0xFF) | ((kind & 3) << 8) | ((first_pair & 0xF) << 10) | ((pairs & 0x1F) << 14)


def table_length(value):
    value &= 0x1F
    return 16 if value == 0 or value > 16 else value


# Self-test of the design review cases

def bus_sets(channels, sets, seed):
    rng = random.Random(seed)
    return [[rng.randint(-1800, 1800) for _ in range(channels)] for _ in range(sets)]


def tone_sets(amplitudes, sets, step):
    out = []
    for number in range(sets):
        wave = cosine_value(table_index(number, step))
        out.append([(amplitude * wave) >> 9 for amplitude in amplitudes])
    return out


def case_alignment(channels):
    """DR3: a reset released in each beat phase, then a slot start and a gap, keeps the channel map."""
    beats = beats_per_set(channels)
    length = 3
    failures = []
    for phase in range(beats):
        for gap in (1, 2):
            writer = FifoWriter(channels)
            before = bus_sets(channels, 4, 100 + phase)
            wanted = bus_sets(channels, length, 200 + phase)
            stream = []
            for sample_set in before:
                stream += [(True, word) for word in bus_beats(sample_set, channels, 0xABC)]
            released = phase + beats
            slot_words = []
            for cycle, (valid, data) in enumerate(stream):
                slot_words.append(writer.cycle(valid, data, in_reset=cycle < released))
            for _ in range(gap):
                writer.cycle(False, 0)
            for number, sample_set in enumerate(wanted):
                for data in bus_beats(sample_set, channels, 0x5A5):
                    slot_words.append(writer.cycle(True, data))
                if number == 0:
                    writer.cycle(False, 0)
            for sample_set in bus_sets(channels, 2, 300):
                for data in bus_beats(sample_set, channels):
                    slot_words.append(writer.cycle(True, data))
            sets, error = receive_slot([word for word in slot_words if word], channels, length)
            if error or sets != wanted:
                failures.append(f"phase {phase} gap {gap}")
    broken = FifoWriter(channels)
    words = []
    sample_set = bus_sets(channels, 1, 7)[0]
    beats_out = bus_beats(sample_set, channels)
    words.append(broken.cycle(True, beats_out[0]))
    broken.cycle(False, 0)
    for data in beats_out[1:]:
        words.append(broken.cycle(True, data))
    _, error = receive_slot(words, channels, 1)
    if not error:
        failures.append("gap in a set not detected")
    return failures


def pen_touch_sets(touch, pen, coupling, config):
    """Four-set slot with a pen tone that also couples into the touch tone."""
    amplitudes = [t + (p * coupling >> 8) for t, p in zip(touch, pen)]
    touch_part = tone_sets(amplitudes, 4, config.touch_freq)
    pen_part = tone_sets(pen, 4, config.pen_freq)
    return [[a + b for a, b in zip(x, y)] for x, y in zip(touch_part, pen_part)]


def case_finger_and_pen(channels):
    """DR2: a finger and the pen on one node; the delta holds and the coefficient stays within one step."""
    config = Config(touch_freq=0x4000, pen_freq=0x8000, mag_shift=6, touch_threshold=800, lms_threshold=500, xtalk_shift=8)
    node = channels // 2
    base = [1400 + 37 * c for c in range(channels)]
    raw0, _ = slot_magnitudes(pen_touch_sets(base, [0] * channels, 0, config), config)
    words = [node_update(0, raw0[c], 0, config, True)[0] for c in range(channels)]
    start = node_fields(words[node])[0]
    finger = list(base)
    finger[node] -= 400
    pen_amplitude = [300 if abs(c - node) <= 1 else 0 for c in range(channels)]
    failures = []
    first_delta = None
    for frame in range(24):
        raw, pen = slot_magnitudes(pen_touch_sets(finger, pen_amplitude, 24, config), config)
        if pen[node] <= config.lms_threshold:
            failures.append("pen below the LMS threshold")
        words[node], delta = node_update(words[node], raw[node], pen[node], config, False)
        coefficient = node_fields(words[node])[0]
        first_delta = delta if first_delta is None else first_delta
        if delta != first_delta or delta >= 0:
            failures.append(f"frame {frame}: delta {delta}, first {first_delta}")
        if abs(coefficient - start) > 1:
            failures.append(f"frame {frame}: coefficient {coefficient}")
    return failures


def case_decay(channels):
    """DR4: at the default iir_shift 4 an untouched node 12 LSB off its baseline decays to a delta of exactly 0."""
    config = Config(touch_threshold=200)
    failures = []
    if config.iir_shift != 4:
        failures.append(f"default iir_shift {config.iir_shift}")
    raw0 = 9000 + channels
    for offset in [12, -12] + [value for value in range(-40, 41) if value not in (0, 12, -12)]:
        word = node_update(0, raw0, 0, config, True)[0]
        corrected = raw0 + offset
        deltas = []
        for _ in range(160):
            word, delta = node_update(word, corrected, 0, config, False)
            deltas.append(delta)
        settled = next((frame for frame in range(len(deltas)) if not any(deltas[frame:])), None)
        error = corrected * 16 - node_fields(word)[1]
        if deltas[0] != offset:
            failures.append(f"offset {offset}: first delta {deltas[0]}")
        if any(abs(later) > abs(earlier) or later * offset < 0 for earlier, later in zip(deltas, deltas[1:])):
            failures.append(f"offset {offset}: delta does not fall steadily")
        if settled is None or settled > 120:
            failures.append(f"offset {offset}: delta {deltas[-1]} after {len(deltas)} frames")
        if not -7 <= error <= 8:
            failures.append(f"offset {offset}: baseline {error}/16 LSB off")
    return failures


def case_seed(channels):
    """DR6: seeding from random node state leaves every untouched delta within noise."""
    rng = random.Random(channels)
    frontend = Frontend(channels, rng)
    config = Config(touch_freq=0x4000, pen_freq=0x8000, mag_shift=6, touch_threshold=600)
    base = [[1200 + ((37 * line + 53 * c) % 400) for c in range(4 * channels)] for line in range(LINES)]
    failures = []
    raws = []
    for frame in range(2):
        for line in range(LINES):
            slice_sets = []
            for s in range(SLICES):
                amplitudes = base[line][s * channels:(s + 1) * channels]
                sets = tone_sets(amplitudes, 4, config.touch_freq)
                sets = [[x + rng.randint(-1, 1) for x in row] for row in sets]
                slice_sets.append(sets)
            frontend.touch_slot(line, slice_sets, config)
            if line & 1:
                frontend.pair_update(line >> 1, config, frame == 0)
        raws.append([list(bank) for bank in frontend.raw])
        worst = max(abs(d) for line in frontend.deltas for row in line for d in row)
        if frame == 0 and worst != 0:
            failures.append("seed frame deltas not 0")
    noise = max(abs(a - b) for s in range(SLICES) for a, b in zip(raws[0][s], raws[1][s]))
    if worst > noise:
        failures.append(f"delta {worst} after the seed frame, raw noise {noise}")
    return failures


def case_crosstalk(channels):
    """Constant pen crosstalk on untouched nodes: the coefficient rises and the delta goes towards 0."""
    config = Config(touch_freq=0x4000, pen_freq=0x8000, mag_shift=6, touch_threshold=2000,
                    lms_threshold=1000, xtalk_shift=8, iir_shift=12)
    base = [1300 + 41 * c for c in range(channels)]
    raw0, _ = slot_magnitudes(pen_touch_sets(base, [0] * channels, 0, config), config)
    words = [node_update(0, r, 0, config, True)[0] for r in raw0]
    raw, pen = slot_magnitudes(pen_touch_sets(base, [300] * channels, 16, config), config)
    history = []
    for frame in range(16):
        deltas = []
        for c in range(channels):
            words[c], delta = node_update(words[c], raw[c], pen[c], config, False)
            deltas.append(delta)
        history.append(max(abs(d) for d in deltas))
    failures = []
    step = max(pen) >> config.xtalk_shift
    if history[0] < 4 * step:
        failures.append(f"crosstalk {history[0]} too small against a step of {step}")
    if history[-1] > step:
        failures.append(f"delta {history[-1]} left of {history[0]}, step {step}")
    if min(node_fields(w)[0] for w in words) <= 0:
        failures.append("coefficient did not rise")
    return failures


def case_centroid(channels):
    """Pen centroid across a slice edge and its limits."""
    failures = []
    rng = random.Random(channels)
    for trial in range(200):
        pen = [[rng.randint(0, 5000) for _ in range(channels)] for _ in range(SLICES)]
        peaks = [peak_search(values) for values in pen]
        position, peak, glob, _ = centroid(peaks, channels, 0)
        flat = [v for values in pen for v in values]
        if peak != max(flat) or glob != flat.index(peak):
            failures.append(f"trial {trial}: wrong global peak")
        if position < 0 or abs(position - 256 * glob) > 128:
            failures.append(f"trial {trial}: position {position}")
    return failures


def case_detected_only(channels):
    """CONTROL[2] resets to 0, follows writes, and drops exactly the reports that are not detected."""
    failures = []
    config = Config()
    if config.pen_detected_only != 0:
        failures.append(f"reset value {config.pen_detected_only}")
    for data, wanted in ((0x4, 1), (0x3, 0), (0x7, 1), (0xFFFFFFFB, 0), (0x5, 1), (0x0, 0)):
        config.write(0x0001, data)
        if config.pen_detected_only != wanted:
            failures.append(f"CONTROL write {data:#x} gives {config.pen_detected_only}")
    rng = random.Random(channels)
    for trial in range(200):
        pen = [[rng.randint(0, 3000) for _ in range(channels)] for _ in range(SLICES)]
        peaks = [peak_search(values) for values in pen]
        threshold = rng.choice([0, 1500, 2999, 3000, max(max(values) for values in pen)])
        position, peak, glob, detected = centroid(peaks, channels, threshold)
        if not report_given(detected, 0):
            failures.append(f"trial {trial}: report dropped with the field at 0")
        if report_given(detected, 1) != (peak > threshold):
            failures.append(f"trial {trial}: peak {peak}, threshold {threshold}, report given {report_given(detected, 1)}")
    return failures


def case_drop_rules(channels):
    """frame_ready held low: the first complete frame waits, later ones are dropped, incomplete ones are bad."""
    buffers = FrameBuffers()
    outcomes = []
    seeds = []
    for complete in (False, True, True, False, True, True):
        seed = buffers.frame_start()
        seeds.append(seed)
        outcomes.append(buffers.frame_end(complete, seed))
    buffers.stream_done()
    outcomes.append(buffers.frame_end(True, buffers.frame_start()))
    failures = []
    if outcomes != ["bad", "streamed", "busy", "bad", "busy", "busy", "streamed"]:
        failures.append(f"outcomes {outcomes}")
    if seeds != [True, True, False, False, False, False]:
        failures.append(f"seed frames {seeds}")
    if (buffers.bad, buffers.busy, buffers.streamed) != (2, 3, 2):
        failures.append("counts")
    if len(stream_words([[[0] * channels] * SLICES] * LINES, 0, channels, True)) != 64 * channels + 1:
        failures.append("stream length")
    return failures


CASES = [
    ("DR2 finger and pen on one node", case_finger_and_pen),
    ("DR3 alignment by beat index after a gap", case_alignment),
    ("DR4 12 LSB offset decays to delta 0 at iir_shift 4", case_decay),
    ("DR6 seeding from random node state", case_seed),
    ("constant pen crosstalk learnt by sign-LMS", case_crosstalk),
    ("pen centroid across slices", case_centroid),
    ("frame completeness and drop rules", case_drop_rules),
    ("pen reports with pen_detected_only", case_detected_only),
]


def self_test():
    failed = 0
    for channels in (10, 12, 14):
        for name, case in CASES:
            failures = case(channels)
            verdict = "FAIL" if failures else "PASS"
            print(f"C={channels:2d}  {name:54s} {verdict}")
            for failure in failures[:5]:
                print(f"      {failure}")
            failed += bool(failures)
    print("SELF-TEST FAIL" if failed else "SELF-TEST PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Jubail-TFE reference model")
    parser.add_argument("--self-test", action="store_true", help="run the design review cases at C = 10, 12 and 14")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    parser.print_help()


if __name__ == "__main__":
    main()
