"""Bit-exact sample-level model of yellowhammer_ssp.

python3 model/ssp_model.py --selftest runs the hand-computed checks.
python3 model/ssp_model.py --check tests/cases/NAME replays a case folder and compares every output file.
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

CHANNELS = 512
WINDOW_LENGTH = 20
TEMPLATE_LENGTH = 16
SLOTS = 8
NO_TEMPLATE_DISTANCE = 1023

# REGISTER MAP
ADDRESS_CTRL = 0x004
ADDRESS_HP_SHIFT = 0x010
ADDRESS_LP_COEF = 0x014
ADDRESS_NOISE_SHIFT = 0x018
ADDRESS_THR_MULT = 0x01C
ADDRESS_REFRACTORY = 0x020
ADDRESS_WIN_SHIFT = 0x024
ADDRESS_TMPL_PEAK = 0x028
ADDRESS_DIST_LIMIT = 0x02C
ADDRESS_AVG_SHIFT = 0x030
ADDRESS_FRAME_COUNT = 0x040
ADDRESS_TMPL_CMD = 0x080
ADDRESS_TMPL_DATA0 = 0x090

CONFIG_FIELDS = {
    ADDRESS_CTRL: ("enable", 1, 0),
    ADDRESS_HP_SHIFT: ("hp_shift", 4, 6),
    ADDRESS_LP_COEF: ("lp_coef", 12, 2048),
    ADDRESS_NOISE_SHIFT: ("noise_shift", 4, 8),
    ADDRESS_THR_MULT: ("thr_mult", 8, 0x40),
    ADDRESS_REFRACTORY: ("refractory", 4, 10),
    ADDRESS_WIN_SHIFT: ("win_shift", 4, 6),
    ADDRESS_TMPL_PEAK: ("tmpl_peak", 3, 3),
    ADDRESS_DIST_LIMIT: ("dist_limit", 10, 200),
    ADDRESS_AVG_SHIFT: ("avg_shift", 3, 3),
}

COUNTERS = (
    ("frame_count", 24),
    ("sample_count", 32),
    ("detect_count", 16),
    ("event_count", 16),
    ("event_drop_count", 16),
    ("missed_capture_count", 16),
    ("clamp_count", 16),
    ("abort_count", 16),
    ("word_drop_count", 16),
    ("overflow_count", 16),
)


# ARITHMETIC
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    # value / 2 ** shift rounded to nearest, ties up
    return (value + ((1 << shift) >> 1)) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def offset_range(offsets):
    below = (offsets - 1) // 2
    above = offsets - 1 - below
    return below, above


def template_to_bits(samples):
    bits = 0
    for j, value in enumerate(samples):
        bits |= (value & 0x3F) << (6 * j)
    return bits


def bits_to_template(bits):
    return [to_signed(bits >> (6 * j), 6) for j in range(TEMPLATE_LENGTH)]


# LANE
@dataclass
class ChannelState:
    base: int = 0
    lowpass: int = 0
    noise: int = 0
    refractory: int = 0
    slot: int = 0
    open: bool = False
    older: int = 0
    valid: list = field(default_factory=lambda: [False, False])


@dataclass
class LaneResult:
    base: int
    lowpass: int
    noise: int
    refractory: int
    highpass: int
    magnitude: int
    window: int
    threshold: int
    detected: bool


def lane_step(config, base, lowpass, noise, refractory, x):
    diff = (x << 6) - base
    highpass = sat(diff, 16)
    base_next = base + round_shift(diff, config["hp_shift"])
    delta = sat(highpass - lowpass, 16)
    lowpass_next = lowpass + round_shift(delta * config["lp_coef"], 12)
    magnitude = abs(lowpass_next)
    window = sat(lowpass_next >> config["win_shift"], 6)
    threshold = (noise * config["thr_mult"]) >> 4
    noise_next = noise + round_shift(magnitude - noise, config["noise_shift"])

    # Detection and refractory count
    detected = False
    if refractory != 0:
        refractory_next = refractory - 1
    elif config["enable"] and magnitude > threshold:
        detected = True
        refractory_next = config["refractory"]
    else:
        refractory_next = 0

    assert 0 <= base_next <= 0xFFFF
    assert -0x8000 <= lowpass_next <= 0x7FFF
    assert 0 <= noise_next <= 0xFFFF
    return LaneResult(base_next, lowpass_next, noise_next, refractory_next,
                      highpass, magnitude, window, threshold, detected)


# MATCHER
def peak_index(samples):
    best = 0
    for i, value in enumerate(samples):
        if abs(value) > abs(samples[best]):
            best = i
    return best


def align(samples, tmpl_peak, offsets):
    below, above = offset_range(offsets)
    peak = peak_index(samples)
    start = min(peak - tmpl_peak, 4 - above)
    clamped = peak - tmpl_peak > 4 - above
    segments = {}
    for offset in range(-below, above + 1):
        segment = []
        for j in range(TEMPLATE_LENGTH):
            i = start + offset + j
            segment.append(samples[i] if i >= 0 else 0)
        segments[offset] = segment
    return peak, start, clamped, segments


def distance(segment, template):
    return sum(abs(s - t) for s, t in zip(segment, template))


@dataclass
class MatchResult:
    channel: int
    frame: int
    slot: int
    samples: list
    peak: int
    start: int
    clamped: bool
    distances: dict
    decision: str
    template: int
    new: bool
    event_distance: int
    offset: int


def match_window(config, offsets, samples, templates, valid, older):
    """Returns (result fields, new templates, new valid, new older)."""
    peak, start, clamped, segments = align(samples, config["tmpl_peak"], offsets)
    below, above = offset_range(offsets)
    distances = {}
    nearest = {}
    for t in (0, 1):
        if not valid[t]:
            continue
        table = {o: distance(segments[o], templates[t]) for o in range(-below, above + 1)}
        distances[t] = table
        best = min(table.values())
        nearest[t] = (best, min(o for o in table if table[o] == best))

    templates = [None if t is None else list(t) for t in templates]
    valid = list(valid)
    offset = 0
    if not nearest:
        decision = "fill"
        templates[0] = list(segments[0])
        valid[0] = True
        older = 0
        template = 0
        new = True
        event_distance = NO_TEMPLATE_DISTANCE
    else:
        if len(nearest) == 2 and nearest[1][0] < nearest[0][0]:
            near = 1
        else:
            near = min(nearest)
        near_distance, offset = nearest[near]
        event_distance = near_distance
        if near_distance <= config["dist_limit"]:
            decision = "update"
            segment = segments[offset]
            shift = config["avg_shift"]
            templates[near] = [t + round_shift(s - t, shift) for s, t in zip(segment, templates[near])]
            template = near
            new = False
        elif len(nearest) == 1:
            decision = "fill"
            empty = 1 - near
            templates[empty] = list(segments[0])
            valid[empty] = True
            older = near
            template = empty
            new = True
        else:
            decision = "replace"
            replaced = older
            templates[replaced] = list(segments[0])
            older = 1 - replaced
            template = replaced
            new = True
    return (peak, start, clamped, distances, decision, template, new, event_distance, offset,
            templates, valid, older)


# BLOCK
class Window:
    def __init__(self, channel, first_sample):
        self.channel = channel
        self.samples = [first_sample]
        self.seen = True


@dataclass
class SampleRecord:
    channel: int
    x: int
    frame: int
    lane: LaneResult
    slot: int = -1
    missed: bool = False
    appended: bool = False
    closed: MatchResult = None


class SspModel:
    def __init__(self, offsets=3):
        assert 2 <= offsets <= 4
        self.offsets = offsets
        self.config = {name: reset for name, _, reset in CONFIG_FIELDS.values()}
        self.state = [ChannelState() for _ in range(CHANNELS)]
        self.templates = [[None, None] for _ in range(CHANNELS)]
        self.windows = [None] * SLOTS
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.staging = [0, 0, 0]
        self.tmpl_status = 0
        self.resync = True
        self.abort_pending = False
        self.channel_next = 0
        self.detects = []
        self.events = []
        self.matches = []
        self.last_word = []

    # Register access
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address in CONFIG_FIELDS:
            name, width, _ = CONFIG_FIELDS[address]
            merged = (self.config[name] & ~mask) | (data & mask)
            self.config[name] = merged & ((1 << width) - 1)
        elif ADDRESS_FRAME_COUNT <= address < ADDRESS_FRAME_COUNT + 4 * len(COUNTERS):
            name, _ = COUNTERS[(address - ADDRESS_FRAME_COUNT) // 4]
            self.counters[name] = 0
        elif ADDRESS_TMPL_DATA0 <= address <= ADDRESS_TMPL_DATA0 + 8:
            index = (address - ADDRESS_TMPL_DATA0) // 4
            if self.staging[index] is None:
                self.staging[index] = 0
            self.staging[index] = (self.staging[index] & ~mask) | (data & mask)
        elif address == ADDRESS_TMPL_CMD:
            self._template_command(data)

    def _status_bits(self, channel):
        state = self.state[channel]
        return (state.valid[1] << 2) | (state.valid[0] << 1) | state.older

    def _template_command(self, data):
        channel = data & 0x1FF
        template = data >> 12 & 1
        load = data >> 16 & 1
        valid = bool(data >> 20 & 1)
        state = self.state[channel]
        self.tmpl_status = self._status_bits(channel)
        if load:
            if None in self.staging:
                raise ValueError("template load from staging registers that hold undefined data")
            bits = self.staging[0] | self.staging[1] << 32 | self.staging[2] << 64
            self.templates[channel][template] = bits_to_template(bits)
            state.valid[template] = valid
            state.older = 1 - template
        else:
            stored = self.templates[channel][template]
            if stored is None:
                self.staging = [None, None, None]
            else:
                bits = template_to_bits(stored)
                self.staging = [bits & 0xFFFFFFFF, bits >> 32 & 0xFFFFFFFF, bits >> 64]

    # Ingress
    def word(self, value):
        marker = value >> 40 & 1
        self.last_word = []
        if self.resync:
            if not marker:
                self._count("word_drop_count")
                return
            self.resync = False
            self.abort_pending = True
        if marker:
            self.channel_next = 0
            self._count("frame_count")
        elif self.channel_next >= CHANNELS:
            self._count("word_drop_count")
            return
        for k in range(4):
            x = value >> (10 * k) & 0x3FF
            abort = self.abort_pending
            self.abort_pending = False
            self.last_word.append(self._sample(self.channel_next + k, x, abort))
        self.channel_next += 4

    def _count(self, name, amount=1):
        width = dict(COUNTERS)[name]
        self.counters[name] = (self.counters[name] + amount) & ((1 << width) - 1)

    # Lane and capture, in sample order
    def _sample(self, channel, x, abort):
        state = self.state[channel]
        frame = self.counters["frame_count"]
        lane = lane_step(self.config, state.base, state.lowpass, state.noise, state.refractory, x)
        state.base = lane.base
        state.lowpass = lane.lowpass
        state.noise = lane.noise
        state.refractory = lane.refractory
        record = SampleRecord(channel, x, frame, lane)
        self._count("sample_count")
        if lane.detected:
            self.detects.append(channel)
            self._count("detect_count")

        # Abort and frame-start discard
        if channel == 0:
            discarded = [slot for slot, window in enumerate(self.windows)
                         if window is not None and (abort or not window.seen)]
            for slot in discarded:
                self.windows[slot] = None
            self._count("abort_count", len(discarded))
            for window in self.windows:
                if window is not None:
                    window.seen = False

        # Stale check
        window = self.windows[state.slot]
        is_open = state.open and window is not None and window.channel == channel

        # Append and close
        if is_open:
            window.samples.append(lane.window)
            window.seen = True
            record.appended = True
            record.slot = state.slot
            if len(window.samples) == WINDOW_LENGTH:
                self.windows[state.slot] = None
                is_open = False
                record.closed = self._match(channel, frame, state.slot, window.samples)

        # Allocation
        if lane.detected and not is_open:
            free = [slot for slot in range(SLOTS) if self.windows[slot] is None]
            if free:
                self.windows[free[0]] = Window(channel, lane.window)
                state.slot = free[0]
                record.slot = free[0]
                is_open = True
            else:
                record.missed = True
                self._count("missed_capture_count")
        state.open = is_open
        return record

    def _match(self, channel, frame, slot, samples):
        state = self.state[channel]
        for t in (0, 1):
            if state.valid[t] and self.templates[channel][t] is None:
                raise ValueError(f"channel {channel} template {t} is valid but was never written")
        (peak, start, clamped, distances, decision, template, new, event_distance, offset,
         templates, valid, older) = match_window(self.config, self.offsets, samples,
                                                 self.templates[channel], state.valid, state.older)
        self.templates[channel] = templates
        state.valid = valid
        state.older = older
        if clamped:
            self._count("clamp_count")
        header = (1 << 31) | (channel << 22) | (template << 21) | (int(new) << 20) | (event_distance << 10)
        self.events.extend([header, frame & 0xFFFFFF])
        self._count("event_count")
        result = MatchResult(channel, frame, slot, list(samples), peak, start, clamped, distances,
                             decision, template, new, event_distance, offset)
        self.matches.append(result)
        return result

    # Outputs
    def counter_values(self):
        return [self.counters[name] for name, _ in COUNTERS]

    def template_record(self, channel):
        state = self.state[channel]
        bits = [0, 0]
        for t in (0, 1):
            if state.valid[t]:
                bits[t] = template_to_bits(self.templates[channel][t])
        return (channel << 195) | (self._status_bits(channel) << 192) | (bits[1] << 96) | bits[0]


# VECTOR FILES
WIDTHS = {"commands": 15, "words": 11, "detects": 3, "events": 8, "counters": 8, "templates": 54}


def write_hex(path, digits, entries):
    entries = list(entries)
    assert len(entries) < 16 ** digits
    lines = [f"{len(entries):0{digits}x}"]
    for entry in entries:
        assert 0 <= entry < 16 ** digits
        lines.append(f"{entry:0{digits}x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    lines = Path(path).read_text().split()
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    assert len(entries) == count, f"{path}: count {count}, entries {len(entries)}"
    return entries


def run_vectors(commands, words, offsets=3):
    model = SspModel(offsets)
    pending = sorted(range(len(commands)), key=lambda i: (commands[i] >> 44, i))
    position = 0
    for index in range(len(words) + 1):
        while position < len(pending) and commands[pending[position]] >> 44 == index:
            command = commands[pending[position]]
            model.write(command >> 32 & 0xFFF, command & 0xFFFFFFFF)
            position += 1
        if index < len(words):
            model.word(words[index])
    assert position == len(pending), "command beyond the last word"
    return model


def check_case(folder, offsets=3):
    folder = Path(folder)
    model = run_vectors(read_hex(folder / "commands.hex"), read_hex(folder / "words.hex"), offsets)
    expected = {
        "detects": model.detects,
        "events": model.events,
        "counters": model.counter_values(),
    }
    listed = read_hex(folder / "templates.hex")
    expected["templates"] = [model.template_record(entry >> 195 & 0x1FF) for entry in listed]
    failures = 0
    for name, values in expected.items():
        stored = read_hex(folder / f"{name}.hex")
        if stored != values:
            failures += 1
            first = next((i for i, (a, b) in enumerate(zip(stored, values)) if a != b),
                         min(len(stored), len(values)))
            print(f"{folder.name}: {name}.hex differs at entry {first} "
                  f"(file {len(stored)} entries, model {len(values)})")
    return failures == 0


# SELF-TEST
def selftest():
    config = {name: reset for name, _, reset in CONFIG_FIELDS.values()}
    config["enable"] = 1

    # Rounding to nearest, ties up
    assert [round_shift(value, 2) for value in (-6, -5, -3, -2, 1, 2)] == [-1, -1, -1, 0, 0, 1]
    assert round_shift(-7, 0) == -7

    # One sample from reset state
    # diff = 600*64 - 0 = 38400, highpass saturates to 32767, base' = (38400 + 32) >> 6 = 600,
    # delta = 32767, y' = (32767*2048 + 2048) >> 12 = 16384, window = 16384 >> 6 = 256 -> 31,
    # threshold 0, noise' = (16384 + 128) >> 8 = 64
    lane = lane_step(config, 0, 0, 0, 0, 600)
    assert (lane.highpass, lane.base, lane.lowpass) == (32767, 600, 16384)
    assert (lane.magnitude, lane.window, lane.threshold, lane.noise) == (16384, 31, 0, 64)
    assert lane.detected and lane.refractory == 10

    # Negative steps
    # diff = 100*64 - 6500 = -100, base' = 6500 + ((-100 + 32) >> 6) = 6498,
    # delta = -100 - 40 = -140, y' = 40 + ((-140*2048 + 2048) >> 12) = -30, window = -30 >> 6 = -1,
    # threshold = 200*64 >> 4 = 800, noise' = 200 + ((30 - 200 + 128) >> 8) = 199
    lane = lane_step(config, 6500, 40, 200, 0, 100)
    assert (lane.base, lane.lowpass, lane.window) == (6498, -30, -1)
    assert (lane.threshold, lane.noise, lane.detected, lane.refractory) == (800, 199, False, 0)

    # A steady input leaves the high-pass within half a step of zero
    # HP_SHIFT 10 and x = 500 stop the baseline at diff 511, just below 2 ** 9
    steady = dict(config, hp_shift=10, lp_coef=0, enable=0)
    base = 0
    for _ in range(20000):
        base = lane_step(steady, base, 0, 0, 0, 500).base
    assert (500 << 6) - base == 511

    # Refractory count
    lane = lane_step(config, 6500, 40, 0, 3, 1000)
    assert not lane.detected and lane.refractory == 2

    # Alignment, peak at index 0, template peak 3
    samples = [-26, 24, 15, 6] + [0] * 16
    peak, start, clamped, segments = align(samples, 3, 3)
    assert (peak, start, clamped) == (0, -3, False)
    assert segments[-1][:8] == [0, 0, 0, 0, -26, 24, 15, 6]
    assert segments[0][:5] == [0, 0, 0, -26, 24]
    assert segments[1][:4] == [0, 0, -26, 24]

    # Late peak clamps at 4 - b
    samples = [10] + [0] * 9 + [-30] + [0] * 9
    peak, start, clamped, segments = align(samples, 3, 3)
    assert (peak, start, clamped) == (10, 3, True)
    assert segments[1][15] == samples[19]
    assert align(samples, 3, 2)[1] == 3
    assert align(samples, 3, 4)[1] == 2

    # First of equal magnitudes is the peak
    assert peak_index([3, -8, 8, 1]) == 1

    # Decision: nearer template, ties to template 0 and to the most negative offset
    config["dist_limit"] = 20
    config["avg_shift"] = 1
    samples = [0, 0, 0, 20] + [0] * 16
    template = [0] * TEMPLATE_LENGTH
    result = match_window(config, 3, samples, [template, template], [True, True], 1)
    assert result[4:9] == ("update", 0, False, 20, -1)
    assert result[9][0] == [0, 0, 0, 0, 10] + [0] * 11
    config["dist_limit"] = 19
    result = match_window(config, 3, samples, [template, template], [True, True], 1)
    assert result[4:9] == ("replace", 1, True, 20, -1)
    assert result[9][1] == samples[:16] and result[11] == 0
    template = [0, 0, 0, 20] + [0] * 12
    result = match_window(config, 3, samples, [template, None], [True, False], 0)
    assert result[3][0] == {-1: 40, 0: 0, 1: 40}
    assert result[4:9] == ("update", 0, False, 0, 0)
    result = match_window(config, 3, [0] * 3 + [-31] + [0] * 16, [template, None], [True, False], 0)
    assert result[4:9] == ("fill", 1, True, 51, -1)
    assert result[10] == [True, True] and result[11] == 0

    # The running average settles on the mean, here 11.5 from 14, 9, 14, 9 and so on
    template = [10] * TEMPLATE_LENGTH
    config["dist_limit"] = 1000
    config["avg_shift"] = 3
    for value in [14, 9] * 20:
        samples = [0, 0, 0, 31] + [value] * 16
        template = match_window(config, 3, samples, [template, None], [True, False], 0)[9][0]
    assert template[4:16] == [11] * 12

    # Template bit packing
    assert template_to_bits([-1] + [0] * 15) == 0x3F
    assert bits_to_template(template_to_bits(list(range(-8, 8)))) == list(range(-8, 8))

    print("selftest passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--check", nargs="*", default=[])
    parser.add_argument("--offsets", type=int, default=3)
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
    passed = True
    for folder in arguments.check:
        matches = check_case(folder, arguments.offsets)
        print(f"{Path(folder).name}: {'matches' if matches else 'differs'}")
        passed = passed and matches
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
