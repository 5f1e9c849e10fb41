#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Test-case generator for the pimc testbench
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pimc_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
TAPS = 2
FULL_SCALE = 32767
RESET_MINIMUM = 3

# Sample k of a 245.76 Msps stream lands in cycle floor(k / (245.76e6 * 889e-12))
RATE_NUMERATOR = 100000000
RATE_DENOMINATOR = 21848064


def line_rate(start, count, offset=0):
    return [start + offset + k * RATE_NUMERATOR // RATE_DENOMINATOR for k in range(count)]


def full_rate(start, count):
    return [start + 4 * k for k in range(count)]


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def tap_value(tap):
    return ((tap[0] & 0xFF) << 8) | (tap[1] & 0xFF)


def point_value(point):
    return ((point[0] & 0xFFF) << 12) | (point[1] & 0xFFF)


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

class Scene:
    """Reference and receive samples of one path.

    The reference is a sum of tones within +-0.18 of the sample rate under a
    slow level sweep, so its envelope crosses most segments. The receive
    stream is noise plus a third-order term of the reference delay samples
    earlier, with a weaker conjugate term and one sample of memory.
    """

    def __init__(self, rng, count, delay, level=0.55, sweep=320, overdrive=0.01,
                 gain=(0.22, 0.06), memory=0.25, noise=120.0, spikes=0.0015):
        tones = [(rng.uniform(-0.18, 0.18), rng.uniform(0, 2 * math.pi), rng.uniform(0.4, 1.0))
                 for _ in range(6)]
        norm = sum(tone[2] for tone in tones)
        phase = rng.uniform(0, 2 * math.pi)
        self.ref = []
        for k in range(count):
            value = sum(amplitude * cmath.exp(1j * (2 * math.pi * frequency * k + start))
                        for frequency, start, amplitude in tones) / norm
            sweep_level = 0.2 + 0.8 * (0.5 - 0.5 * math.cos(2 * math.pi * k / sweep + phase))
            value *= 2.2 * level * sweep_level * FULL_SCALE
            if rng.random() < overdrive:
                value = complex(rng.choice((-1, 1)) * rng.uniform(30000, 32767),
                                rng.choice((-1, 1)) * rng.uniform(30000, 32767))
            self.ref.append((clip16(value.real), clip16(value.imag)))

        self.rx = []
        for n in range(count):
            value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            if n >= delay:
                value += self.distortion(self.ref[n - delay], gain)
            if n > delay:
                value += memory * self.distortion(self.ref[n - delay - 1], gain)
            if rng.random() < spikes:
                value = complex(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            self.rx.append((clip16(value.real), clip16(value.imag)))

    @staticmethod
    def distortion(sample, gain):
        x = complex(sample[0], sample[1]) / FULL_SCALE
        power = abs(x) ** 2
        return FULL_SCALE * power * (gain[0] * x + gain[1] * x.conjugate())


def constant_envelope(rng, count, amplitude):
    samples = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi)
        samples.append((clip16(amplitude * math.cos(angle)), clip16(amplitude * math.sin(angle))))
    return samples


def segment_amplitude(segment, fraction=64):
    """Envelope whose amplitude a = (env + 4) >> 3 is segment * 128 + fraction."""
    return 8 * (segment * 128 + fraction)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.seed = seed
        self.rng = random.Random(seed)
        self.rows = {}
        self.ready = None
        self.end = 0
        self.window = None
        self.disabled_at = {}

    def _row(self, cycle):
        return self.rows.setdefault(cycle, [1, 0, 0, 0, 0, 0])

    def reset(self, first, length=RESET_MINIMUM):
        """rst_n low from cycle first on. The testbench holds rst_n low in
        cycle -1, before the first edge, so a reset from there lists only
        its later cycles."""
        for cycle in range(max(first, 0), first + length):
            self._row(cycle)[0] = 0
        self.ready = first + length + model.READY_AFTER_RESET
        self.disabled_at = {}
        return self.ready

    def slot(self, cycle):
        return (cycle - self.ready) & 3

    def next_slot(self, cycle, path):
        return cycle + ((path - self.slot(cycle)) & 3)

    def free(self, cycle, field, path):
        row = self.rows.get(cycle)
        return row is None or not row[field] >> path & 1

    def busy(self, cycle):
        row = self.rows.get(cycle)
        return row is not None and (row[1] & 1 or row[2])

    def ref(self, cycle, path, sample):
        row = self._row(cycle)
        if row[1] >> path & 1 or (path == 0 and row[2]):
            raise ValueError("%s: reference bus of path %d busy in cycle %d"
                             % (self.name, path, cycle))
        row[1] |= 1 << path
        row[3] |= model.join_sample(*sample) << (32 * path)

    def rx(self, cycle, path, sample):
        row = self._row(cycle)
        if row[4] >> path & 1:
            raise ValueError("%s: receive bus of path %d busy in cycle %d"
                             % (self.name, path, cycle))
        row[4] |= 1 << path
        row[5] |= model.join_sample(*sample) << (32 * path)

    def word(self, cycle, path, address, value, exact=False):
        """Places a configuration word in the first free cycle of path 0's bus."""
        while self.busy(cycle):
            if exact:
                raise ValueError("%s: no free cycle %d for a word" % (self.name, cycle))
            cycle += 1
        row = self._row(cycle)
        row[1] |= 1
        row[2] = 1
        row[3] |= (path << 30) | (address << 24) | (value & 0xFFFFFF)
        return cycle

    def stray_tag(self, cycle, path, address, value):
        """Drives ref_tag and a word on lane 0 with ref_valid[0] low, which is no word."""
        if self.busy(cycle):
            raise ValueError("%s: path 0's bus busy in cycle %d" % (self.name, cycle))
        row = self._row(cycle)
        row[2] = 1
        row[3] |= (path << 30) | (address << 24) | (value & 0xFFFFFF)
        return cycle

    def words(self, cycle, path, items):
        for address, value in items:
            cycle = self.word(cycle, path, address, value) + 1
        return cycle

    def setup(self, cycle, path, delay, step, adapt, direct_taps, conj_taps):
        items = [(model.REG_STEP, step | (adapt << 4))]
        if delay is not None:
            items.insert(0, (model.REG_DELAY, delay))
        for index, tap in enumerate(direct_taps):
            items.append((model.REG_TAP_DIRECT + index, tap_value(tap)))
        for index, tap in enumerate(conj_taps):
            items.append((model.REG_TAP_CONJ + index, tap_value(tap)))
        items.append((model.REG_APPLY, 0))
        return self.words(cycle, path, items)

    def enable(self, cycle, path):
        """Returns the enabling cycle."""
        return self.word(cycle, path, model.REG_ENABLE, 1) + 2

    def disable(self, cycle, path):
        cycle = self.word(cycle, path, model.REG_ENABLE, 0) + 2
        self.disabled_at[path] = cycle
        return cycle

    def load(self, cycle, path, point, direct, conj, energy, staged=None):
        """Stages and loads one word, and returns the cycle of its bank write.

        With staged, a dictionary of the staged fields, a field that already
        holds its value is not written again.
        """
        items = []
        for address, value in ((model.REG_STAGE_DIRECT, point_value(direct)),
                               (model.REG_STAGE_CONJ, point_value(conj)),
                               (model.REG_STAGE_ENERGY, energy)):
            if staged is None or staged.get(address) != value:
                items.append((address, value))
                if staged is not None:
                    staged[address] = value
        cycle = self.words(cycle, path, items)
        cycle = self.word(cycle, path, model.REG_LOAD, point)
        earliest = cycle + 2
        if path in self.disabled_at:
            earliest = max(earliest, self.next_slot(self.disabled_at[path], path)
                           + model.LOAD_AFTER_DISABLE_SLOT)
        return self.next_slot(earliest, (path + 3) & 3)

    def drive(self, path, scene, ref_cycles, rx_cycles):
        for k, cycle in enumerate(ref_cycles):
            self.ref(cycle, path, scene.ref[k])
        for n, cycle in enumerate(rx_cycles):
            self.rx(cycle, path, scene.rx[n])

    def finish(self, cycle):
        self.end = max(cycle, max(self.rows) + 40)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def rows_for_model(self):
        return {cycle: tuple(row) for cycle, row in self.rows.items()}

    def header(self):
        return ["# Generated by model/gen_cases.py. Do not edit.",
                "# %s: %s" % (self.name, self.title),
                "# TAPS %d, seed %d, cycles 0 to %d" % (TAPS, self.seed, self.end)]

    def stimulus_text(self):
        lines = self.header()
        for cycle in sorted(self.rows):
            rst_n, ref_valid, ref_tag, ref_data, rx_valid, rx_data = self.rows[cycle]
            lines.append("C %d %d %x %d %032x %x %032x"
                         % (cycle, rst_n, ref_valid, ref_tag, ref_data, rx_valid, rx_data))
        lines.append("E %d" % self.end)
        return "\n".join(lines) + "\n"

    def expected_text(self, trace):
        rows = self.rows_for_model()
        lines = self.header()
        command = "python3 model/pimc_model.py --stim tests/cases/%s.stim" % self.name
        if self.window:
            command += " --window %d %d" % self.window
        lines.append("# rerun: " + command)
        lines += model.figure_lines(rows, trace, self.window)
        lines += model.expected_lines(trace)
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Checks on the model run of a case
# ----------------------------------------------------------------------------

def alarms_seen(trace):
    seen = 0
    for _, _, alarm, _ in trace:
        seen |= alarm or 0
    return seen


def residual_values(trace):
    return [(cycle, residual) for cycle, residuals, _, _ in trace for residual in residuals]


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def clean_boundaries(stats, name):
    for key in ("decode_in_load_write_cycle", "disable_while_load_pending",
                "fourth_tap_register"):
        require(stats[key] == 0, "%s: vector hits an unspecified boundary (%s)" % (name, key))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

DIRECT_TAPS = [(32, -6), (-8, 4), (0, 0)]
CONJ_TAPS = [(10, 3), (0, -5), (0, 0)]


def drive_line(case, path, scene, start, count, ref_offset, rx_offset):
    refs = line_rate(start, count, ref_offset)
    rxs = line_rate(start, count, rx_offset)
    case.drive(path, scene, refs, rxs)
    return refs, rxs


def spline_points(direct_gain, conj_gain):
    """Control points that follow a third-order term, so cancellation starts converged."""
    points = []
    for point in range(model.POINTS):
        amplitude = 128 * max(point - 1, 0)
        level = (8 * amplitude / FULL_SCALE) ** 2
        direct = (model.saturate(round(2048 * direct_gain * level), 12), 0)
        conj = (model.saturate(round(2048 * conj_gain * level), 12), 0)
        energy = min(255, (amplitude * amplitude) >> 16)
        points.append((direct, conj, energy))
    return points


def load_points(case, cycle, path, points, staged=None):
    """Each load after the first starts in the write cycle of the one before,
    the first cycle in which a STAGE or LOAD word is taken again."""
    for point, (direct, conj, energy) in enumerate(points):
        cycle = case.load(cycle, path, point, direct, conj, energy, staged)
    return cycle + 1


def rx_slots(case, path, rx_cycles):
    return [case.next_slot(cycle + 1, path) for cycle in rx_cycles]


# ----------------------------------------------------------------------------
# reset
# ----------------------------------------------------------------------------

def case_reset():
    case = Case("reset", "minimum resets alone, in mid-traffic and back to back, "
                "first-cycle accesses", 1)
    rng = case.rng

    # Minimum reset alone, with words ignored until stat_ready
    ready = case.reset(-1)
    for cycle in sorted(rng.sample(range(4, ready - 1), 12)) + [ready - 1]:
        path = rng.randrange(4)
        case.ref(cycle, path, (rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)))
        case.rx(cycle, (path + 1) & 3, (rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)))
    case.word(ready - 3, 1, model.REG_ENABLE, 1, exact=True)
    case.word(ready - 2, 2, 0x3F, 0, exact=True)

    # First ready cycle: an enable word and samples on two streams
    case.word(ready, 1, model.REG_ENABLE, 1, exact=True)
    case.rx(ready, 0, (1111, -2222))
    case.rx(ready, 3, (-3333, 4444))
    case.rx(ready, 1, (5555, 666))
    case.ref(ready, 2, (7777, -888))

    # Adapting traffic on all paths
    cycle = case.setup(ready + 1, 1, None, 3, 1, DIRECT_TAPS, CONJ_TAPS)
    delays = [8, 6, 11, 14]
    for path in (0, 2, 3):
        cycle = case.setup(cycle, path, delays[path], 2, 1, DIRECT_TAPS, CONJ_TAPS)
        cycle = case.enable(cycle, path)
    start = cycle + 2
    for path in range(4):
        count = 305 if path == 0 else 330
        scene = Scene(rng, count, delays[path])
        drive_line(case, path, scene, start, count, path, path + 3)

    # Minimum reset in mid-traffic, with a word in each cycle around its
    # start. The first two low cycles still take inputs, so the DELAY word
    # on enabled path 3 is refused and its alarm shows in the third, the
    # last cycle before the clear. The streams of paths 1 to 3 run on into
    # the first ready cycle.
    middle = start + 300 * RATE_NUMERATOR // RATE_DENOMINATOR + 2
    while (any(case.busy(cycle) for cycle in range(middle - 1, middle + RESET_MINIMUM))
           or case.busy(middle + RESET_MINIMUM + model.READY_AFTER_RESET)):
        middle += 1
    case.word(middle - 1, 2, model.REG_ENABLE, 0, exact=True)
    case.word(middle, 3, model.REG_DELAY, 40, exact=True)
    case.word(middle + 1, 1, 0x3F, 0, exact=True)
    case.word(middle + 2, 0, 0x3F, 0, exact=True)
    ready = middle_ready = case.reset(middle)

    # First ready cycle: a word and samples on every free lane
    case.word(ready, 0, model.REG_ENABLE, 1, exact=True)
    window = range(ready - 3, ready + 4)
    for path in range(4):
        sample = (rng.randrange(-9000, 9000), rng.randrange(-9000, 9000))
        if path and all(case.free(cycle, 1, path) for cycle in window):
            case.ref(ready, path, sample)
        if all(case.free(cycle, 4, path) for cycle in window):
            case.rx(ready, path, sample)
    cycle = case.setup(ready + 1, 0, None, 2, 1, DIRECT_TAPS, CONJ_TAPS)
    start = max(cycle + 3, max(case.rows) + 5)
    drive_line(case, 0, Scene(rng, 110, 6), start, 110, 0, 2)
    for path in (1, 2):
        drive_line(case, path, Scene(rng, 110, 6), start, 110, 1, 4)

    # Two resets with one high cycle between them
    first = line_rate(start, 110)[-1] - 60
    case.reset(first)
    ready = case.reset(first + RESET_MINIMUM + 1)
    case.word(ready - 1, 0, model.REG_ENABLE, 1, exact=True)
    case.word(ready, 0, model.REG_ALARM_CLEAR, 0, exact=True)
    case.ref(ready, 1, (-12345, 23456))
    case.rx(ready, 1, (-1, 1))
    case.rx(ready - 1, 2, (500, 500))
    case.rx(ready, 2, (-600, 600))
    case.rx(ready, 0, (32767, -32768))

    # A reset alone, a second one while its clear engine runs, then a clean
    # restart with adaptation
    ready = case.reset(ready + 20)
    ready = case.reset(ready - 36)
    case.word(ready, 3, model.REG_DELAY, 9, exact=True)
    case.rx(ready, 3, (123, -456))
    case.ref(ready, 3, (-789, 1011))
    cycle = case.setup(ready + 1, 3, 9, 2, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.setup(cycle, 2, 7, 3, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.enable(cycle, 3)
    cycle = case.enable(cycle, 2)
    start = cycle + 1
    drive_line(case, 3, Scene(rng, 260, 9), start, 260, 0, 3)
    drive_line(case, 2, Scene(rng, 260, 7), start, 260, 2, 4)
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        clear = middle + RESET_MINIMUM
        alarms = {cycle: alarm for cycle, _, alarm, _ in trace if alarm}
        require(alarms == {clear - 1: 1 << 3}, "reset: alarms other than the refused DELAY")
        require(trace[clear - 1][3] and not trace[clear][3], "reset: stat_ready not low after the clear")
        late = [cycle for cycle, residuals, _, _ in trace[middle:clear] if residuals]
        require(late and not any(residuals for _, residuals, _, _ in trace[clear:middle_ready]),
                "reset: no residual in the first low cycles, or one after the clear")
        require(stats["dropped_ref"] + stats["dropped_rx"] == 0, "reset: sample dropped")
        _, direct = model.run(case.rows_for_model(), case.end, taps=TAPS, reset_synchronized=False)
        require(model.expected_lines(direct) != model.expected_lines(trace),
                "reset: the outputs do not show the synchronized reset assertion")
        require(stats["cancelled"] > 1200, "reset: too little cancelled traffic")
        require(stats["disabled_pass"] > 20, "reset: no pass-through traffic")
    return case, check


# ----------------------------------------------------------------------------
# config
# ----------------------------------------------------------------------------

def case_config():
    case = Case("config", "every register of every path, apply words at every loop offset, "
                "each followed at once by tap words", 2)
    rng = case.rng
    cycle = case.reset(0, 3)

    # No-effect words on disabled paths, then a loaded spline on every path
    for path in range(4):
        cycle = case.word(cycle, path, model.REG_ENABLE, 0) + 1
    gains = [(0.22, 0.06), (0.18, -0.05), (0.25, 0.03), (0.2, 0.08)]
    for path in range(4):
        cycle = load_points(case, cycle, path, spline_points(*gains[path]))

    # Every register; DELAY and tap values carry bits above their fields,
    # and the third tap register lies beyond TAPS
    delays = [9, 7, 12, 20]
    for path in range(4):
        items = [(model.REG_DELAY, 0xABC000 | delays[path]),
                 (model.REG_STEP, 0xFFFFE0 | (2 + path % 2)),
                 (model.REG_STEP, 0x10 | (2 + path % 2)),
                 (model.REG_TAP_DIRECT, 0xFF0000 | tap_value((32, -4 + path))),
                 (model.REG_TAP_DIRECT + 1, tap_value((-6, 3))),
                 (model.REG_TAP_DIRECT + 2, tap_value((127, -128))),
                 (model.REG_TAP_CONJ, tap_value((8 - path, 2))),
                 (model.REG_TAP_CONJ + 1, tap_value((0, -7))),
                 (model.REG_TAP_CONJ + 2, tap_value((-128, 127))),
                 (model.REG_APPLY, 0xFFFFFF)]
        cycle = case.words(cycle, path, items)
        cycle = case.enable(cycle, path)
        cycle = case.word(cycle, path, model.REG_ENABLE, 0xFFFF01) + 1
        cycle = case.word(cycle, path, model.REG_ALARM_CLEAR, 0) + 1

    # Traffic on all paths
    start = cycle + 4
    count = 620
    scenes = []
    for path in range(4):
        scene = Scene(rng, count, delays[path], gain=gains[path])
        scenes.append(scene)
    cycles = {}
    for path in range(4):
        cycles[path] = drive_line(case, path, scenes[path], start, count, path, path + 2)

    # Apply words for path 1 at offsets 0 to 15 of a sample's loop, cycling
    # through three settings so that every apply changes step, enable or
    # taps. The direct tap and step of the next setting follow each apply in
    # the next free cycles, while samples of the path are in flight. The
    # conjugate tap is written once, before the first apply, and must stay
    # in force through all later ones.
    settings = [(2, 1, (32, -3)), (5, 1, (-20, 9)), (1, 0, (60, 0))]
    slots = rx_slots(case, 1, cycles[1][1])
    cycle = case.word(start + 200, 1, model.REG_TAP_CONJ, tap_value((-9, 5))) + 1
    step, adapt, tap = settings[0]
    cycle = case.words(cycle, 1, [(model.REG_STEP, step | (adapt << 4)),
                                  (model.REG_TAP_DIRECT, tap_value(tap))])
    applies = []
    for offset in range(16):
        candidates = [slot for slot in slots if slot > cycle + 12]
        for slot in candidates:
            apply = slot + offset - 2
            if not case.busy(apply):
                break
        case.word(apply, 1, model.REG_APPLY, 0, exact=True)
        applied = tap
        step, adapt, tap = settings[(offset + 1) % 3]
        tap_word = case.word(apply + 1, 1, model.REG_TAP_DIRECT, tap_value(tap))
        cycle = case.word(tap_word + 1, 1, model.REG_STEP, step | (adapt << 4)) + 1
        applies.append((apply, tap_word, applied != tap))

    # Refused words and alarm clears on every path
    cycle += 20
    for path, address in zip(range(4), (0x05, 0x07, 0x14, 0x3F)):
        cycle = case.word(cycle, path, address, 0) + 8
        cycle = case.word(cycle, path, model.REG_ALARM_CLEAR, 0) + 8
    case.finish(cycle)

    def check(run, trace):
        stats = run.stats
        require(stats["refused"] == 4, "config: expected four refused words")
        require(stats["loads"] == 4 * model.POINTS, "config: loads refused")
        require(alarms_seen(trace) == 0xF, "config: alarms not raised")
        require(trace[-1][2] == 0, "config: alarm left set")

        # Tap words right after each apply, with cancelled samples of path 1
        # between their slot and their write when the word lands
        pairs = [event[1] for event in run.events if event[0] == "pair" and event[2] == 1]
        for apply, tap_word, changed in applies:
            effect = tap_word + 2
            require(tap_word - apply <= 3 and changed, "config: no new tap after the apply in %d" % apply)
            require(any(effect - model.WRITE_AFTER_SLOT <= cycle < effect for cycle in pairs),
                    "config: no sample in flight at the tap word in %d" % tap_word)

        # An apply that swapped the sets would bring back older taps
        _, swapped = model.run(case.rows_for_model(), case.end, taps=TAPS, apply_copies=False)
        require(residual_values(swapped) != residual_values(trace),
                "config: residuals do not show that the shadow keeps its values")
    return case, check


# ----------------------------------------------------------------------------
# paths
# ----------------------------------------------------------------------------

def case_paths():
    case = Case("paths", "each path alone with adaptation, one after another", 3)
    cycle = case.reset(0, 4)
    delays = [6, 11, 23, 64]
    steps = [2, 1, 3, 2]
    for path in range(4):
        count = 190 + delays[path]
        scene = Scene(case.rng, count, delays[path])
        cycle = case.setup(cycle, path, delays[path], steps[path], 1, DIRECT_TAPS, CONJ_TAPS)
        enabled = case.enable(cycle, path)
        start = enabled + case.rng.randrange(1, 6)
        refs, rxs = drive_line(case, path, scene, start, count, 0, 3)
        cycle = case.disable(rxs[-1] + 20, path)
    case.finish(cycle)

    def check(run, trace):
        stats = run.stats
        require(alarms_seen(trace) == 0, "paths: unexpected alarm")
        require(stats["updates"] > 700, "paths: too few updates")
    return case, check


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

WORKLOAD_SAMPLES = 2080


def case_workload():
    """Sustained four-path workload at 245.76 Msps on every stream.

    The testbench recomputes the figures from the ports, as in
    pimc_model.workload_figures: the residual rate of each path over the
    window W, (N - 1) * 1000 / (0.889 * (last - first residual cycle)), lowest of the
    four; the receive samples presented while stat_ready is high, less the
    residuals of the case; and the largest distance from the k-th such
    receive sample of a path to the k-th residual of that path.
    """
    case = Case("workload", "sustained four-path workload at 245.76 Msps", 4)
    rng = case.rng
    cycle = case.reset(0, 4)
    delays = [7, 10, 13, 24]
    steps = [3, 3, 2, 3]
    ref_offsets = [0, 1, 3, 2]
    rx_offsets = [3, 5, 6, 4]
    for path in range(4):
        cycle = case.setup(cycle, path, delays[path], steps[path], 1, DIRECT_TAPS, CONJ_TAPS)
    for path in range(4):
        cycle = case.enable(cycle, path)
    start = cycle + 2
    first_rx = []
    last_rx = []
    for path in range(4):
        scene = Scene(rng, WORKLOAD_SAMPLES, delays[path])
        refs, rxs = drive_line(case, path, scene, start, WORKLOAD_SAMPLES,
                               ref_offsets[path], rx_offsets[path])
        first_rx.append(rxs[30])
        last_rx.append(rxs[-10])
    case.window = (max(first_rx), min(last_rx))
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        figures = dict(model.workload_figures(case.rows_for_model(), trace, *case.window))
        require(alarms_seen(trace) == 0, "workload: unexpected alarm")
        require(float(figures["workload_msps"]) >= 245.5, "workload: rate below 245.5 Msps")
        require(figures["dropped_samples"] == "0", "workload: dropped samples")
        inside = [cycle for cycle, _ in residual_values(trace)
                  if case.window[0] <= cycle <= case.window[1]]
        require(len(inside) >= 4 * 2000, "workload: window holds too few residuals")
    return case, check


# ----------------------------------------------------------------------------
# errors
# ----------------------------------------------------------------------------

def case_errors():
    case = Case("errors", "dropped samples, lagging reference, refused words, a STAGE word "
                "during a pending load, alarm clears", 5)
    rng = case.rng
    cycle = case.reset(0, 3)
    delays = [8, 9, 10, 12]
    for path in range(4):
        cycle = case.setup(cycle, path, delays[path], 2, 1, DIRECT_TAPS, CONJ_TAPS)
    for path in range(3):
        cycle = case.enable(cycle, path)
    start = cycle + 3
    count = 640

    # Path 2's reference stalls at sample 200 by 70 cycles and path 1's at
    # sample 330 by 60 cycles. Each then runs one sample every four cycles
    # until it is back on its schedule.
    cycles = {}
    for path in (0, 3):
        scene = Scene(rng, count, delays[path])
        cycles[path] = drive_line(case, path, scene, start, count, 0, 3)
    for path, stall, length, ref_offset in ((1, 330, 60, 0), (2, 200, 70, 1)):
        scene = Scene(rng, count, delays[path])
        refs = line_rate(start, count, ref_offset)
        rxs = line_rate(start, count, 3)
        late = refs[stall] + length
        for k in range(stall, count):
            refs[k] = max(refs[k], late + 4 * (k - stall))
        case.drive(path, scene, refs, rxs)
        cycles[path] = (refs, rxs)

    # Second samples inside the four-cycle window on both streams, the one
    # on path 1's receive stream in a cycle that is free for a word
    clear_index = 64
    while case.busy(cycles[1][1][clear_index] + 2):
        clear_index += 1
    extras = [(0, 60, 1), (1, clear_index, 2), (2, 68, 3), (3, 72, 2)]
    for path, k, gap in extras:
        for stream in (0, 1):
            cycle = cycles[path][stream][k] + gap
            sample = (rng.randrange(-30000, 30000), rng.randrange(-30000, 30000))
            if stream == 0:
                if path == 0 and case.busy(cycle):
                    continue
                case.ref(cycle, path, sample)
            else:
                case.rx(cycle, path, sample)

    # Clear of path 1 in the cycle of its drop, where the set wins
    drop = cycles[1][1][clear_index] + 2
    case.word(drop, 1, model.REG_ALARM_CLEAR, 0, exact=True)
    cycle = cycles[3][1][90]
    for path in range(4):
        cycle = case.word(cycle, path, model.REG_ALARM_CLEAR, 0) + 6
    cycle = case.word(cycles[2][1][330], 2, model.REG_ALARM_CLEAR, 0) + 6
    case.word(cycles[1][1][470], 1, model.REG_ALARM_CLEAR, 0)

    # Refused configuration words, each followed by a clear
    def refused(cycle, path, address, value):
        cycle = case.word(cycle, path, address, value) + 6
        return case.word(cycle, path, model.REG_ALARM_CLEAR, 0) + 6

    cycle = refused(cycle, 3, model.REG_DELAY, 5)
    cycle = refused(cycle, 3, model.REG_DELAY, 513)
    cycle = refused(cycle, 0, model.REG_DELAY, 20)
    cycle = refused(cycle, 1, model.REG_LOAD, 4)
    cycle = refused(cycle, 3, model.REG_LOAD, 35)
    cycle = refused(cycle, 1, 0x05, 0)
    cycle = refused(cycle, 2, 0x1F, 0x123456)
    cycle = refused(cycle, 3, 0x3F, 0)

    # Path 3 runs enabled for a while, then a load right after its disable
    # is pending long enough to refuse a second load, a STAGE word carrying
    # path 0 in its path field, and an enable. A second load of path 3 in
    # the write cycle of the first is taken, and both write the word staged
    # before the first.
    cycle = case.enable(cycle, 3)
    cycle = case.words(cycle + 200, 3, [(model.REG_STAGE_DIRECT, point_value((900, -300))),
                                        (model.REG_STAGE_CONJ, point_value((-200, 150))),
                                        (model.REG_STAGE_ENERGY, 40)])
    disabled = case.disable(cycle, 3)
    cycle = case.word(disabled - 1, 3, model.REG_LOAD, 14, exact=True)
    earliest = max(cycle + 2, case.next_slot(disabled, 3) + model.LOAD_AFTER_DISABLE_SLOT)
    write = case.next_slot(earliest, 2)
    case.word(cycle + 1, 2, model.REG_LOAD, 3, exact=True)
    stage = case.word(cycle + 2, 0, model.REG_STAGE_DIRECT, point_value((-1500, 1200)))
    case.word(stage + 1, 3, model.REG_ENABLE, 1)
    require(stage + 2 < write, "errors: load not pending long enough")
    second = case.word(write, 3, model.REG_LOAD, 15)
    second_write = case.next_slot(second + 2, 2)
    cycle = case.word(second_write + 1, 3, model.REG_ALARM_CLEAR, 0) + 1
    cycle = case.word(cycle, 2, model.REG_ALARM_CLEAR, 0) + 1
    cycle = case.word(cycle, 0, model.REG_ALARM_CLEAR, 0) + 1
    cycle = case.enable(cycle, 3)

    # ref_tag without ref_valid[0] carries no word, whatever lane 0 holds.
    # Each word below would disable a path or be refused if it were taken,
    # and the first one shares its cycle with samples of other paths.
    strays = []
    for index, path, address, value in ((450, 0, model.REG_ENABLE, 0),
                                        (500, 1, model.REG_DELAY, 40),
                                        (540, 2, model.REG_ENABLE, 0)):
        stray = max(cycles[0][0][index] + 2, cycle + 4)
        while case.busy(stray) or (not strays and not case.rows.get(stray, [0, 0])[1]):
            stray += 1
        strays.append(case.stray_tag(stray, path, address, value))
    case.finish(cycle)

    def check(run, trace):
        stats = run.stats
        rows = case.rows_for_model()
        for stray in strays:
            taken = dict(rows)
            taken[stray] = (rows[stray][0], rows[stray][1] | 1) + rows[stray][2:]
            _, other = model.run(taken, case.end, taps=TAPS)
            require(residual_values(other) != residual_values(trace)
                    or [entry[2] for entry in other] != [entry[2] for entry in trace],
                    "errors: a tagged cycle without ref_valid[0] in cycle %d shows nothing"
                    % stray)
        require(stats["dropped_ref"] >= 3 and stats["dropped_rx"] == 4, "errors: drops missing")
        require(stats["missing_entry"] > 3 and stats["discards"] > 3, "errors: no missing entries")
        require(stats["refused"] == 11 and stats["stage_refused"] == 1,
                "errors: expected eleven refused words, one of them a STAGE word")
        require(stats["loads"] == 2 and stats["loads_written"] == 2, "errors: load not accepted")
        require(second == write, "errors: second load not in the write cycle of the first")
        require(not trace[stage + 1][2] & 0x1 and trace[stage + 2][2] & 0x1,
                "errors: the alarm of path 0 does not rise two cycles after the STAGE word")
        _, staged = model.run(case.rows_for_model(), case.end, taps=TAPS, stage_refusal=False)
        require(residual_values(staged) != residual_values(trace),
                "errors: residuals do not show the staged word that the loads wrote")
        require(trace[-1][2] == 0, "errors: alarm left set")
        require(stats["last_missing_entry_path2"] < cycles[2][1][400],
                "errors: path 2 did not recover")
        require(stats["last_missing_entry_path1"] < cycles[1][1][460],
                "errors: path 1 did not recover")
    return case, check


# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

def case_modes():
    case = Case("modes", "enable, disable and apply in mid-traffic, disable then load, "
                "line-rate enables in each cycle of a sample period, quick disable and enable", 6)
    rng = case.rng
    cycle = case.reset(0, 2)
    delays = [9, 6, 10, 20]
    cycle = case.setup(cycle, 0, 9, 2, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.setup(cycle, 1, 6, 2, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.setup(cycle, 2, 10, 2, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.setup(cycle, 3, 20, 3, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.enable(cycle, 0)
    cycle = case.enable(cycle, 2)
    start = cycle + 2
    count = 700

    # Path 2's reference holds segment 9 from sample hold - 20 on, so the
    # writes still in flight at its disable land on points 9 to 12
    scenes = [Scene(rng, count, delays[path]) for path in range(4)]
    hold = 330
    scenes[2].ref[hold - 20:hold + 50] = constant_envelope(rng, 70, segment_amplitude(9))
    cycles = {}
    for path in range(4):
        cycles[path] = drive_line(case, path, scenes[path], start, count, path % 2, 3 + path % 2)

    # Path 1 enabled in mid-stream at D = 6
    cycle = case.enable(cycles[1][0][120], 1)

    # Path 0 disabled and enabled again, path 2 step changed twice
    cycle = case.disable(cycles[0][0][180], 0)
    cycle = case.enable(cycle + 40, 0)
    cycle = case.words(cycles[2][0][220], 2, [(model.REG_STEP, 0x15), (model.REG_APPLY, 0)])
    cycle = case.words(cycle + 61, 2, [(model.REG_STEP, 0x03), (model.REG_APPLY, 0)])
    cycle = case.words(cycle + 77, 2, [(model.REG_STEP, 0x12), (model.REG_APPLY, 0)])

    # Disable of path 2 followed at once by a load of point 10
    cycle = case.words(cycles[2][1][hold], 2,
                       [(model.REG_STAGE_DIRECT, point_value((1500, -700))),
                        (model.REG_STAGE_CONJ, point_value((-400, 900))),
                        (model.REG_STAGE_ENERGY, 30)])
    while case.busy(cycle) or case.busy(cycle + 1):
        cycle += 1
    disabled = case.disable(cycle, 2)
    case.word(disabled - 1, 2, model.REG_LOAD, 10, exact=True)
    earliest = max(disabled + 1, case.next_slot(disabled, 2) + model.LOAD_AFTER_DISABLE_SLOT)
    write = case.next_slot(earliest, 1)

    # Enabled again while its reference stays in segment 9
    cycle = case.enable(write + 1, 2)
    require(cycle < cycles[2][0][hold + 30], "modes: path 2 enabled too late")

    # Path 3 only passes through until it is enabled late in the case
    cycle = case.enable(cycles[3][0][520], 3)
    cycle = case.disable(cycles[1][0][600], 1)

    # Path 0 step left in the shadow for 160 samples while the path adapts.
    # The tap word after it must not move the step into force either.
    shadow_step = case.word(cycles[0][0][400], 0, model.REG_STEP, 0x16)
    shadow_tap = case.word(shadow_step + 1, 0, model.REG_TAP_DIRECT, tap_value((24, -10)))
    case.word(cycles[0][0][560], 0, model.REG_APPLY, 0)

    # Second part: paths 1 to 3 at the line rate, receive 0 to 3 cycles
    # late, enabled with the word in each cycle of a sample period, while
    # path 0 is disabled and enabled again at every spacing from 1 to 20
    # cycles
    begin = cycles[0][0][-1] + 30
    for path in (2, 3):
        cycle = case.disable(begin, path)
        begin = case.word(cycle, path, model.REG_DELAY, SWEEP_DELAY) + 1
    toggles = quick_toggles(case, begin + 40)
    sweeps = enable_sweeps(case, begin + 20)
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        rows = case.rows_for_model()
        applied_rows = dict(rows)
        tap_row = rows[shadow_tap]
        applied_rows[shadow_tap] = tap_row[:3] + ((model.REG_APPLY << 24) | (
            tap_row[3] & ~0xFFFFFFFF),) + tap_row[4:]
        later = shadow_tap + 1
        while later in rows and (rows[later][1] & 1 or rows[later][2]):
            later += 1
        row = rows.get(later, model.IDLE)
        applied_rows[later] = (row[0], row[1] | 1, 1, row[3] | (tap_row[3] & 0xFFFFFFFF)) + row[4:]
        _, applied = model.run(applied_rows, case.end, taps=TAPS)
        require(residual_values(applied) != residual_values(trace),
                "modes: residuals do not show the unapplied step")
        require(stats["loads"] == 1 and stats["refused"] == 0, "modes: load refused")
        _, early = model.run(case.rows_for_model(), case.end, taps=TAPS, load_hold=False)
        require(residual_values(early) != residual_values(trace),
                "modes: residuals do not show the load hold")
        require(stats["missing_entry"] == 0, "modes: entry missing after a mid-stream enable")
        require(alarms_seen(trace) == 0, "modes: unexpected alarm")
        require(stats["before_reference"] > 0, "modes: no receive sample before the first reference")
        check_toggles(run, toggles)
        check_sweeps(case, run, trace, sweeps)
    return case, check


SWEEP_DELAY = 6
SWEEP_OFFSETS = 6
SWEEP_ROUNDS = [((1, 1, 0), (2, 2, 1), (3, 3, 2)), ((1, 3, 3), (2, 0, 2), (3, 2, 0))]


def enable_sweeps(case, begin):
    """Enables of paths 1 to 3 at the line rate, the word in each of six
    consecutive cycles from a reference sample on.

    Each entry of a round gives the path, the lag of its receive stream
    behind the reference and the offset of its first sample. A line-rate
    stream moves against the slot counter, so every sweep meets other slot
    phases.
    """
    samples = SWEEP_OFFSETS * (SWEEP_DELAY + 6) + 60
    sweeps = []
    start = begin
    for sweep_round in SWEEP_ROUNDS:
        round_end = start
        for path, lag, offset in sweep_round:
            scene = Scene(case.rng, samples, SWEEP_DELAY, overdrive=0, spikes=0)
            refs, rxs = drive_line(case, path, scene, start, samples, offset, offset + lag)
            sweep = {"path": path, "lag": lag, "scene": scene, "refs": refs, "rxs": rxs,
                     "enables": []}
            target = 2
            for word_offset in range(SWEEP_OFFSETS):
                while case.busy(refs[target] + word_offset):
                    target += 1
                word = case.word(refs[target] + word_offset, path, model.REG_ENABLE, 1, exact=True)
                disabled = case.disable(refs[target + SWEEP_DELAY + 4], path)
                sweep["enables"].append((word_offset, word + 2, disabled))
                target += SWEEP_DELAY + 6
            require(target < samples, "modes: sweep longer than its stream")
            sweeps.append(sweep)
            round_end = max(round_end, rxs[-1])
        start = round_end + 40
    return sweeps


def quick_toggles(case, begin):
    """Path 0 disabled, given a new delay and enabled again, at every
    disable-to-enable spacing from 1 to 20 cycles, with both streams in the
    same cycle at the line rate."""
    count = 470
    scene = Scene(case.rng, count, 9)
    drive_line(case, 0, scene, begin, count, 0, 0)
    toggles = []
    cycle = begin + 60
    for spacing in range(1, 21):
        while True:
            between = [c for c in range(cycle + 1, cycle + spacing) if not case.busy(c)]
            if not (case.busy(cycle) or case.busy(cycle + spacing)) and (spacing == 1 or between):
                break
            cycle += 1
        case.disable(cycle, 0)
        if spacing > 1:
            case.word(between[0], 0, model.REG_DELAY, (7, 9)[spacing & 1], exact=True)
        case.word(cycle + spacing, 0, model.REG_ENABLE, 1, exact=True)
        toggles.append((cycle + 2, cycle + spacing + 2))
        cycle += spacing + 60
    require(cycle < line_rate(begin, count)[-1], "modes: toggles longer than the stream")
    return toggles


def check_toggles(run, toggles):
    disables = {event[1]: event[3] for event in run.events
                if event[0] == "disable" and event[2] == 0}
    enables = {event[1] for event in run.events if event[0] == "enable" and event[2] == 0}
    pairs = [event[1] for event in run.events if event[0] == "pair" and event[2] == 0]
    in_flight = 0
    previous = 0
    for disabled, enabled in toggles:
        require(disabled in disables and enabled in enables, "modes: toggle at %d lost" % disabled)
        require(disables[disabled] > 0, "modes: no entry pending at the disable in %d" % disabled)
        require(any(previous < cycle < disabled for cycle in pairs),
                "modes: path 0 not cancelling before the disable in %d" % disabled)
        in_flight += any(enabled - model.WRITE_AFTER_SLOT <= cycle < enabled for cycle in pairs)
        previous = enabled
    require(sorted(enabled - disabled for disabled, enabled in toggles) == list(range(1, 21)),
            "modes: disable-to-enable spacings are not 1 to 20")
    require(in_flight >= 8, "modes: too few enables with a cancelled sample in flight")


def sweep_offsets(events, sweep):
    """Receive less reference sample number of the pairs of each enable."""
    path = sweep["path"]
    scene = sweep["scene"]
    reference = {sample: index for index, sample in enumerate(scene.ref)}
    receive = {sample: index for index, sample in enumerate(scene.rx)}
    require(len(reference) == len(scene.ref) and len(receive) == len(scene.rx),
            "modes: sweep samples are not unique")
    offsets = []
    for _, enabled, disabled in sweep["enables"]:
        pairs = {receive[event[4]] - reference[event[3]] for event in events
                 if event[0] == "pair" and event[2] == path and enabled <= event[1] < disabled}
        require(pairs, "modes: no pair after the enable in %d" % enabled)
        offsets.append(pairs)
    return offsets


def predicted_offset(case, sweep, enabled, rule):
    """Pairing offset of one enable under each receive index rule.

    Reference index 0 is the first reference sample with its slot at or
    after the enabling cycle. Receive index 0 is the first receive sample
    accepted in or after its cycle ("accept"), with its slot at or after
    its slot ("slot"), or with its slot at or after the enabling cycle
    ("enable").
    """
    path = sweep["path"]
    refs = sweep["refs"]
    rxs = sweep["rxs"]
    slots = [case.next_slot(cycle + 1, path) for cycle in rxs]
    first = next(k for k, cycle in enumerate(refs) if case.next_slot(cycle + 1, path) >= enabled)
    if rule == "accept":
        receive = next(n for n, cycle in enumerate(rxs) if cycle >= refs[first])
    elif rule == "slot":
        receive = next(n for n, slot in enumerate(slots)
                       if slot >= case.next_slot(refs[first] + 1, path))
    else:
        receive = next(n for n, slot in enumerate(slots) if slot >= enabled)
    return receive - first + SWEEP_DELAY


def check_sweeps(case, run, trace, sweeps):
    lags = set()
    for sweep in sweeps:
        offsets = [entry[0] for entry in sweep["enables"]]
        require(offsets == list(range(SWEEP_OFFSETS)), "modes: enable offsets missing")
        require(sweep_offsets(run.events, sweep) == [{SWEEP_DELAY}] * SWEEP_OFFSETS,
                "modes: path %d pairs other samples after some enables" % sweep["path"])
        require(all(predicted_offset(case, sweep, enabled, "accept") == SWEEP_DELAY
                    for _, enabled, _ in sweep["enables"]),
                "modes: path %d does not keep its pairing by prediction" % sweep["path"])
        lags.add(sweep["lag"])
    require(lags == {0, 1, 2, 3}, "modes: sweeps do not cover receive lags 0 to 3")

    # Both wrong rules move the pairing with the enabling cycle in some
    # sweeps, exactly where the rule predicts
    for rule in ("slot", "enable"):
        other, other_trace = model.run(case.rows_for_model(), case.end, taps=TAPS,
                                       receive_index=rule)
        moved = 0
        for sweep in sweeps:
            found = sweep_offsets(other.events, sweep)
            predicted = [{predicted_offset(case, sweep, enabled, rule)}
                         for _, enabled, _ in sweep["enables"]]
            require(found == predicted,
                    "modes: path %d, lag %d: the %s rule pairs at %s, predicted %s"
                    % (sweep["path"], sweep["lag"], rule, found, predicted))
            moved += len(set.union(*found)) > 1
        require(moved >= 2, "modes: the %s rule moves the pairing in only %d sweeps" % (rule, moved))
        require(residual_values(other_trace) != residual_values(trace),
                "modes: residuals do not tell the %s rule apart" % rule)


# ----------------------------------------------------------------------------
# load
# ----------------------------------------------------------------------------

def case_load():
    case = Case("load", "full control-point load of path 1 beside the path 0 workload, "
                "loads of path 3 at the smallest spacing", 7)
    rng = case.rng
    cycle = case.reset(0, 3)
    delays = [8, 8, 11, 9]
    gains = (0.22, 0.06)
    for path in (0, 2, 3):
        cycle = case.setup(cycle, path, delays[path], 3, 1, DIRECT_TAPS, CONJ_TAPS)
    for path in (0, 2):
        cycle = case.enable(cycle, path)

    # Path 3's points at the smallest spacing that the pending load allows.
    # Each word after a load, a STAGE, LOAD or the final ENABLE, stands in
    # the load's write cycle, and a staged field that already holds its
    # value is not written again.
    stream_gains = (0.2, 0.08)
    staged = {model.REG_STAGE_DIRECT: 0, model.REG_STAGE_CONJ: 0, model.REG_STAGE_ENERGY: 0}
    stream_start = cycle
    cycle = load_points(case, cycle, 3, spline_points(*stream_gains), staged) - 1
    case.word(cycle, 3, model.REG_ENABLE, 1, exact=True)
    stream_end = cycle
    start = cycle + 4
    count = 620
    cycles = {}
    for path in (0, 2, 3):
        scene = Scene(rng, count, delays[path], gain=stream_gains if path == 3 else gains)
        cycles[path] = drive_line(case, path, scene, start, count, path % 3, 3 + path % 2)

    # Path 1 passes through while its points are loaded in the free cycles
    # of path 0's reference bus, then cancels with the loaded spline and a
    # tap that matches the memory of its receive term
    before = 60
    pass_scene = Scene(rng, before, 0, gain=(0, 0))
    drive_line(case, 1, pass_scene, start, before, 2, 4)
    cycle = load_points(case, start + 20, 1, spline_points(*gains))
    cycle = case.setup(cycle, 1, 8, 4, 1, [(32, 0), (0, 0), (0, 0)], [(8, 0), (0, 0), (0, 0)])
    enabled = case.enable(cycle, 1)
    scene = Scene(rng, count - 200, 8, gain=gains)
    begin = max(enabled + 1, line_rate(start, before, 4)[-1] + 5)
    drive_line(case, 1, scene, begin, count - 200, 0, 3)
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        require(stats["loads"] == 2 * model.POINTS and stats["loads_written"] == 2 * model.POINTS,
                "load: not every point loaded")
        require(alarms_seen(trace) == 0, "load: unexpected alarm")

        # Every word that follows a load of the stream stands in its write
        # cycle, and each of them is refused one cycle earlier
        rows = case.rows_for_model()
        stream = {cycle: row for cycle, row in rows.items() if cycle <= stream_end}
        words = [(cycle, (rows[cycle][3] >> 24) & 0x3F) for cycle in range(stream_start, stream_end + 1)
                 if cycle in rows and rows[cycle][2]]
        moved = 0
        for (cycle, address), (following, _) in zip(words, words[1:]):
            if address != model.REG_LOAD:
                continue
            require(following == case.next_slot(cycle + 2, 2),
                    "load: the word after the load in %d is not in its write cycle" % cycle)
            early = dict(stream)
            early[following - 1] = early.pop(following)
            refused, _ = model.run(early, stream_end + 4, taps=TAPS)
            require(refused.stats["refused"] == 1,
                    "load: the word after the load in %d is taken one cycle early" % cycle)
            moved += 1
        require(moved == model.POINTS, "load: stream has fewer loads than points")
    return case, check


# ----------------------------------------------------------------------------
# burst
# ----------------------------------------------------------------------------

def segment_walk(rng, count, low, high):
    """Constant-envelope runs in one segment and in its neighbours."""
    samples = []
    segment = (low + high) // 2
    while len(samples) < count:
        run = rng.choice((1, 1, 2, 3, 6))
        fraction = rng.randrange(128)
        samples += constant_envelope(rng, run, segment_amplitude(segment, fraction))
        segment = min(high, max(low, segment + rng.choice((-3, -2, -1, 0, 0, 1, 2, 3))))
    return samples[:count]


def case_burst():
    case = Case("burst", "back-to-back slots of one path at D = 6, every merge tap", 8)
    rng = case.rng
    cycle = case.reset(0, 3)
    cycle = case.setup(cycle, 2, 6, 2, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.setup(cycle, 0, 9, 3, 1, DIRECT_TAPS, CONJ_TAPS)
    cycle = case.enable(cycle, 2)
    cycle = case.enable(cycle, 0)
    start = cycle + 2
    count = 560

    # Path 2 at one sample every four cycles on both streams, reference and
    # receive in the same cycle; the second half walks between segments
    scene = Scene(rng, count, 6, level=0.6)
    scene.ref[count // 2:] = segment_walk(rng, count - count // 2, 8, 16)
    for n in range(count // 2, count):
        value = Scene.distortion(scene.ref[n - 6], (0.22, 0.06))
        value += complex(rng.gauss(0, 120), rng.gauss(0, 120))
        scene.rx[n] = (clip16(value.real), clip16(value.imag))
    case.drive(2, scene, full_rate(start, count), full_rate(start, count))

    # Path 0 at the line rate beside it
    other = int(count * 4 * RATE_DENOMINATOR / RATE_NUMERATOR)
    drive_line(case, 0, Scene(rng, other, 9), start, other, 1, 3)
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        require(alarms_seen(trace) == 0, "burst: entry missing in back-to-back slots")
        for tap in (1, 5, 9):
            for bank in range(4):
                require(stats["merge_%d_bank%d" % (tap, bank)] > 0,
                        "burst: merge tap %d of bank %d never used" % (tap, bank))
        _, unmerged = model.run(case.rows_for_model(), case.end, taps=TAPS, merge=False)
        require(residual_values(unmerged) != residual_values(trace),
                "burst: residuals do not depend on the merge")
    return case, check


# ----------------------------------------------------------------------------
# loop
# ----------------------------------------------------------------------------

def case_loop():
    """Loop latency: a read sees the update of its path four slots back.

    Every reference sample of path 1 sits in segment 12 with t = 0 and every
    receive sample is large, so each update moves the same four words by
    tens of steps. The generator runs the model with the write one slot
    earlier and one slot later and requires most residuals to differ from
    both, in back-to-back and in gapped traffic.
    """
    case = Case("loop", "a read sees the update four slots back and none three slots back", 9)
    rng = case.rng
    cycle = case.reset(0, 2)
    cycle = case.setup(cycle, 1, 6, 1, 1, [(0, 0)] * 3, [(0, 0)] * 3)
    cycle = case.enable(cycle, 1)
    start = cycle + 2

    # Back-to-back run, then gaps of one to three empty slots, then a mix
    spacing = [4] * 80 + [rng.choice((8, 12, 16)) for _ in range(80)]
    spacing += [rng.choice((4, 4, 8, 16)) for _ in range(100)]
    refs = [start]
    for gap in spacing[:-1]:
        refs.append(refs[-1] + gap)
    count = len(refs)
    references = constant_envelope(rng, count, segment_amplitude(12, 0))
    for k, cycle in enumerate(refs):
        case.ref(cycle, 1, references[k])
        angle = rng.uniform(0, 2 * math.pi)
        level = rng.uniform(6000, 14000)
        case.rx(cycle, 1, (clip16(level * math.cos(angle)), clip16(level * math.sin(angle))))
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        require(alarms_seen(trace) == 0, "loop: unexpected alarm")
        correct = residual_values(trace)
        for delay in (model.WRITE_AFTER_SLOT - 4, model.WRITE_AFTER_SLOT + 4):
            _, other = model.run(case.rows_for_model(), case.end, taps=TAPS, write_delay=delay)
            differ = sum(a != b for a, b in zip(correct, residual_values(other)))
            require(differ > 0.7 * (count - 6),
                    "loop: only %d residuals tell the write at %d apart" % (differ, delay))
    return case, check


# ----------------------------------------------------------------------------
# depth
# ----------------------------------------------------------------------------

def case_depth():
    case = Case("depth", "D = 511 and 512 with aligned streams across several wraps", 10)
    rng = case.rng
    cycle = case.reset(0, 2)
    delays = [511, 512, 512, 511]
    for path in range(4):
        cycle = case.setup(cycle, path, delays[path], 3, 1, DIRECT_TAPS, CONJ_TAPS)
    for path in range(4):
        cycle = case.enable(cycle, path)
    start = cycle + 2
    count = 1200
    for path in range(4):
        scene = Scene(rng, count, delays[path])
        schedule = full_rate(start, count)
        case.drive(path, scene, schedule, schedule)
    case.finish(0)

    def check(run, trace):
        stats = run.stats
        require(alarms_seen(trace) == 0, "depth: unexpected alarm")
        require(stats["cancelled"] == sum(count - delay for delay in delays),
                "depth: not every paired sample cancelled")
    return case, check


# ----------------------------------------------------------------------------
# random
# ----------------------------------------------------------------------------

def random_stream(rng, start, stop):
    cycles = []
    cycle = start + rng.randrange(4)
    while cycle < stop:
        cycles.append(cycle)
        cycle += rng.choice((4, 4, 4, 5, 5, 5, 5, 5, 6, 9, 17))
    return cycles


def case_random():
    case = Case("random", "random mix of traffic, configuration, errors and a reset", 11)
    rng = case.rng
    ready = case.reset(0, 3)
    stop = 4300
    reset_cycle = 2500

    # Streams with random gaps, some samples doubled inside the window
    for path in range(4):
        refs = random_stream(rng, ready + 40, stop)
        lag = rng.randrange(1, 7)
        rxs = [cycle + lag for cycle in refs if rng.random() > 0.02]
        stall = rng.randrange(len(refs) // 4, len(refs) // 2)
        late = refs[stall] + rng.randrange(30, 90)
        refs = refs[:stall] + [max(cycle, late + 4 * k) for k, cycle in enumerate(refs[stall:])]
        scene = Scene(rng, max(len(refs), len(rxs)), rng.randrange(6, 16))
        for k, cycle in enumerate(refs):
            case.ref(cycle, path, scene.ref[k])
        for n, cycle in enumerate(rxs):
            case.rx(cycle, path, scene.rx[n])
        for cycle in rng.sample(rxs[:-1], 3):
            if case.free(cycle + 2, 4, path):
                case.rx(cycle + 2, path, scene.rx[0])
        for cycle in rng.sample(refs[:-1], 2):
            if case.free(cycle + 1, 1, path):
                case.ref(cycle + 1, path, scene.ref[0])
    for cycle in range(reset_cycle, reset_cycle + RESET_MINIMUM):
        case._row(cycle)[0] = 0

    # Configuration actions in the free cycles of path 0's bus
    enabled = [False] * 4
    cycle = ready + 4
    phase_ready = ready
    while cycle < stop - 60:
        if cycle >= reset_cycle and phase_ready == ready:
            phase_ready = reset_cycle + RESET_MINIMUM + model.READY_AFTER_RESET
            case.ready = phase_ready
            case.disabled_at = {}
            enabled = [False] * 4
            cycle = phase_ready + rng.randrange(4)
        path = rng.randrange(4)
        action = rng.choice(("toggle", "toggle", "step", "taps", "delay", "load",
                             "refuse", "clear", "clear"))
        if action == "toggle":
            if enabled[path]:
                case.disable(cycle, path)
            else:
                case.enable(cycle, path)
            enabled[path] = not enabled[path]
            cycle += 3
        elif action == "step":
            adapt = 0x10 if rng.random() < 0.8 else 0
            cycle = case.words(cycle, path, [(model.REG_STEP, adapt | rng.randrange(1, 6)),
                                             (model.REG_APPLY, 0)])
        elif action == "taps":
            items = [(address, tap_value((rng.randrange(-40, 40), rng.randrange(-40, 40))))
                     for address in (model.REG_TAP_DIRECT, model.REG_TAP_DIRECT + 1,
                                     model.REG_TAP_CONJ, model.REG_TAP_CONJ + 1)]
            cycle = case.words(cycle, path, rng.sample(items, 2) + [(model.REG_APPLY, 0)])
        elif action == "delay":
            cycle = case.word(cycle, path, model.REG_DELAY, rng.choice((6, 7, 9, 12, 16, 5, 513)))
            cycle += 1
        elif action == "load" and not enabled[path]:
            write = case.load(cycle, path, rng.randrange(model.POINTS),
                              (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)),
                              (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)),
                              rng.randrange(256))
            cycle = write + 1
        elif action == "refuse":
            address = rng.choice((0x05, 0x20, 0x3E))
            cycle = case.word(cycle, path, address, rng.randrange(1 << 24)) + 1
        elif action == "clear":
            cycle = case.word(cycle, path, model.REG_ALARM_CLEAR, 0) + 1
        cycle += rng.randrange(5, 60)
    case.finish(stop)

    def check(run, trace):
        stats = run.stats
        for key in ("refused", "loads", "missing_entry", "dropped_ref", "dropped_rx",
                    "cancelled", "disabled_pass", "updates"):
            require(stats[key] > 0, "random: nothing of kind %s" % key)
    return case, check


CASES = [case_reset, case_config, case_paths, case_workload, case_errors, case_modes,
         case_load, case_burst, case_loop, case_depth, case_random]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate(folder, names=None):
    os.makedirs(folder, exist_ok=True)
    summary = []
    for build in CASES:
        case, check = build()
        if names and case.name not in names:
            continue
        rows = case.rows_for_model()
        run, trace = model.run(rows, case.end, taps=TAPS)
        clean_boundaries(run.stats, case.name)
        check(run, trace)
        stimulus = case.stimulus_text()
        expected = case.expected_text(trace)
        for suffix, text in (("stim", stimulus), ("exp", expected)):
            with open(os.path.join(folder, "%s.%s" % (case.name, suffix)), "w") as handle:
                handle.write(text)
        summary.append((case.name, case.end + 1, len(stimulus), len(expected), run.stats))
    return summary


def main():
    parser = argparse.ArgumentParser(description="generate the pimc test cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--stats", action="store_true",
                        help="print the model counters of each case")
    parser.add_argument("names", nargs="*", help="cases to generate, all if none")
    args = parser.parse_args()

    if not args.check:
        for name, cycles, stim, exp, stats in generate(CASES_DIR, args.names):
            print("%-10s %6d cycles  stim %8d bytes  exp %8d bytes" % (name, cycles, stim, exp))
            if args.stats:
                print("    " + ", ".join("%s=%d" % item for item in sorted(stats.items())))
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, args.names)
        differ = []
        for entry in sorted(os.listdir(folder)):
            committed = os.path.join(CASES_DIR, entry)
            with open(os.path.join(folder, entry)) as handle:
                fresh = handle.read()
            if not os.path.exists(committed):
                differ.append(entry + " (missing)")
                continue
            with open(committed) as handle:
                if handle.read() != fresh:
                    differ.append(entry)
        if not args.names:
            produced = set(os.listdir(folder))
            for entry in sorted(os.listdir(CASES_DIR)):
                if entry.endswith((".stim", ".exp")) and entry not in produced:
                    differ.append(entry + " (not generated)")
    for entry in differ:
        print("differs: tests/cases/" + entry)
    print("check: %s" % ("FAIL" if differ else "PASS"))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
