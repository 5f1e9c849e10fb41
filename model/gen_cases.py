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
from collections import Counter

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


def saturation_sets(run):
    """(cycle, path) from which each saturated residual holds the alarm high."""
    return {(event[1] + model.SATURATION_ALARM_AFTER_SLOT, event[2])
            for event in run.events if event[0] == "saturate"}


def alarm_rises(trace):
    rises = set()
    previous = 0
    for cycle, _, alarm, _ in trace:
        alarm = alarm or 0
        for path in range(model.PATHS):
            if (alarm & ~previous) >> path & 1:
                rises.add((cycle, path))
        previous = alarm
    return rises


def saturation_alarms_only(run, trace, name):
    """In a case that none of the other alarm causes may hit, every rise of
    an alarm is the set of a saturated residual."""
    for key in ("missing_entry", "dropped_ref", "dropped_rx", "refused"):
        require(run.stats[key] == 0, "%s: unexpected alarm (%s)" % (name, key))
    require(alarm_rises(trace) <= saturation_sets(run),
            "%s: alarm rises without a saturated residual" % name)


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
        _, other_causes = model.run(case.rows_for_model(), case.end, taps=TAPS, saturation_alarm=None)
        alarms = {cycle: alarm for cycle, _, alarm, _ in other_causes if alarm}
        require(alarms == {clear - 1: 1 << 3}, "reset: alarms other than the refused DELAY")
        require(alarm_rises(trace) <= saturation_sets(run) | {(clear - 1, 3)},
                "reset: alarm rises without a saturated residual")
        require(trace[clear - 1][2] & 1 << 3 and not trace[clear][2],
                "reset: alarm of path 3 not high before the clear, or not cleared")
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
        last_clear = case.word(cycle, path, model.REG_ALARM_CLEAR, 0)
        cycle = last_clear + 8
    case.finish(cycle)

    def check(run, trace):
        stats = run.stats
        require(stats["refused"] == 4, "config: expected four refused words")
        require(stats["loads"] == 4 * model.POINTS, "config: loads refused")
        require(alarms_seen(trace) == 0xF, "config: alarms not raised")
        require(trace[last_clear + 2][2] == 0, "config: alarm left set")
        require(alarm_rises(trace[last_clear + 2:]) <= saturation_sets(run),
                "config: alarm rises after the clears without a saturated residual")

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
        saturation_alarms_only(run, trace, "workload")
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
        saturation_alarms_only(run, trace, "modes")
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

HOLD_DELAYS = [6, 7, 8, 9]
HOLD_SEGMENTS = [10, 13, 16, 19]
HOLD_ROUNDS = 3
HOLD_ROUND_CYCLES = 150
HOLD_KINDS = ("stage", "load", "enable")

# The refused word stands at least 8 cycles after the DISABLE word, beyond
# the latest write of a load without the 12-cycle hold (t + 5), and at least
# 6 cycles before w, which leaves room for its clear and keeps a LOAD or
# ENABLE word off w - 1
HOLD_PROBE_AFTER_DISABLE = 8
HOLD_PROBE_BEFORE_WRITE = 6


def segment_scene(rng, count, segment, delay, gain=(0.22, 0.06), memory=0.25, noise=120.0):
    """Scene whose reference stays in one segment, so that every update of
    the path lands on points segment to segment + 3."""
    scene = Scene(rng, count, delay, overdrive=0, spikes=0)
    scene.ref = [constant_envelope(rng, 1, segment_amplitude(segment, rng.randrange(8, 120)))[0]
                 for _ in range(count)]
    for n in range(count):
        value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
        if n >= delay:
            value += Scene.distortion(scene.ref[n - delay], gain)
        if n > delay:
            value += memory * Scene.distortion(scene.ref[n - delay - 1], gain)
        scene.rx[n] = (clip16(value.real), clip16(value.imag))
    return scene


def random_point(rng, low, high):
    return tuple(rng.choice((-1, 1)) * rng.randrange(low, high) for _ in range(2))


def first_free(case, cycles):
    return next((cycle for cycle in cycles if not case.busy(cycle)), None)


def hold_round(case, cycle, path, kind, phase):
    """One disable, load and pair of probe words on one path.

    The DISABLE word is placed so that the first slot of the path after
    the disabling cycle comes phase cycles after it, which sets the write
    cycle w of the load 17 + phase cycles after the DISABLE word.
    """
    rng = case.rng
    point = HOLD_SEGMENTS[path] + 1
    staged = (random_point(rng, 600, 1800), random_point(rng, 200, 900), rng.randrange(20, 200))
    staged_direct = case.word(cycle, path, model.REG_STAGE_DIRECT, point_value(staged[0]))
    cycle = case.words(staged_direct + 1, path, [(model.REG_STAGE_CONJ, point_value(staged[1])),
                                                 (model.REG_STAGE_ENERGY, staged[2])])

    # DISABLE, LOAD in the next cycle, refused word, clear and the word in w
    disable = cycle + 4
    while True:
        settled = case.next_slot(disable + 2, path)
        write = case.next_slot(max(disable + 3, settled + model.LOAD_AFTER_DISABLE_SLOT), (path + 3) & 3)
        refused = first_free(case, range(write - HOLD_PROBE_BEFORE_WRITE,
                                         disable + HOLD_PROBE_AFTER_DISABLE - 1, -1))
        clear = None if refused is None else first_free(case, range(refused + 2, write))
        if (settled - disable - 2 == phase and clear is not None
                and not any(case.busy(c) for c in (disable, disable + 1, write))):
            break
        disable += 1
    require(write == settled + 15 and write - disable <= 20,
            "load: write cycle %d off the spacing table" % write)
    case.word(disable, path, model.REG_ENABLE, 0, exact=True)
    case.word(disable + 1, path, model.REG_LOAD, point, exact=True)
    case.word(clear, path, model.REG_ALARM_CLEAR, 0, exact=True)
    entry = {"path": path, "kind": kind, "disable": disable, "settled": settled, "write": write,
             "refused": refused, "clear": clear, "second_write": None}

    if kind == "stage":
        # The refused word carries another conjugate point, and the word in
        # w a new direct point, which a second load writes to the next point
        wrong = random_point(rng, 200, 900)
        fresh = random_point(rng, 600, 1800)
        case.word(refused, path, model.REG_STAGE_CONJ, point_value(wrong), exact=True)
        case.word(write, path, model.REG_STAGE_DIRECT, point_value(fresh), exact=True)
        second = case.word(write + 2, path, model.REG_LOAD, point + 1)
        entry["second_write"] = case.next_slot(
            max(second + 2, settled + model.LOAD_AFTER_DISABLE_SLOT), (path + 3) & 3)
        entry["stage_words"] = (refused, write)
        enable_word = case.word(entry["second_write"] + 1, path, model.REG_ENABLE, 1)
    elif kind == "load":
        case.word(refused, path, model.REG_LOAD, point + 1, exact=True)
        case.word(write, path, model.REG_LOAD, point + 1, exact=True)
        entry["second_write"] = case.next_slot(write + 2, (path + 3) & 3)
        enable_word = case.word(entry["second_write"] + 1, path, model.REG_ENABLE, 1)
    else:
        case.word(refused, path, model.REG_ENABLE, 1, exact=True)
        enable_word = case.word(write, path, model.REG_ENABLE, 1, exact=True)
    entry["enabled"] = enable_word + 2
    entry["staged_direct"] = staged_direct
    return entry


def hold_rounds(case, cycle):
    """Rounds of hold_round over adapting line-rate traffic on every path,
    each path in turn. Returns the rounds and the end of the traffic."""
    rng = case.rng
    for path in range(4):
        cycle = case.setup(cycle, path, HOLD_DELAYS[path], 2, 1, DIRECT_TAPS, CONJ_TAPS)
    for path in range(4):
        cycle = case.enable(cycle, path)
    start = cycle + 2

    # Line-rate traffic on every path through all rounds
    first = start + 160
    stop = first + HOLD_ROUND_CYCLES * 4 * HOLD_ROUNDS + 160
    count = (stop - start) * RATE_DENOMINATOR // RATE_NUMERATOR
    for path in range(4):
        scene = segment_scene(rng, count, HOLD_SEGMENTS[path], HOLD_DELAYS[path])
        drive_line(case, path, scene, start, count, path, path + 2)

    # Rounds one after another
    rounds = []
    for number in range(HOLD_ROUNDS):
        for path in range(4):
            kind = HOLD_KINDS[(path + number) % 3]
            phase = (3 * path + number) % 4
            rounds.append(hold_round(case, first + HOLD_ROUND_CYCLES * len(rounds), path, kind, phase))
    for entry in rounds:
        later = [other["disable"] for other in rounds
                 if other["path"] == entry["path"] and other["disable"] > entry["disable"]]
        entry["until"] = min(later) if later else stop
    return rounds, stop


def reworded(rows, cycles, value):
    """Rows with the value field of the words in cycles replaced."""
    changed = dict(rows)
    for cycle in cycles:
        row = rows[cycle]
        changed[cycle] = row[:3] + ((row[3] & ~0xFFFFFF) | value,) + row[4:]
    return changed


def path_residuals(trace, path, first, last):
    return [(cycle, residual) for cycle, residuals, _, _ in trace[first:last]
            for residual in residuals if residual[0] == path]


def check_hold_rounds(case, run, trace, rounds, begin, counts):
    """Checks of the hold rounds, which start after the reset in cycle
    begin. counts holds the model counters from begin on."""
    rows = case.rows_for_model()
    for key in ("missing_entry", "dropped_ref", "dropped_rx", "saturated"):
        require(counts[key] == 0, "load: unexpected %s in the hold rounds" % key)
    kinds = [entry["kind"] for entry in rounds]
    loads = len(rounds) + kinds.count("stage") + kinds.count("load")
    require(counts["loads"] == loads and counts["loads_written"] == loads,
            "load: %d loads taken and %d written in the hold rounds, not %d"
            % (counts["loads"], counts["loads_written"], loads))
    require(counts["refused"] == len(rounds) and counts["stage_refused"] == kinds.count("stage"),
            "load: expected one refused word a hold round")
    require({entry["write"] - entry["disable"] for entry in rounds} == {17, 18, 19, 20},
            "load: the write cycles do not cover 17 to 20 cycles after the DISABLE word")
    for path in range(4):
        require({entry["kind"] for entry in rounds if entry["path"] == path} == set(HOLD_KINDS),
                "load: path %d lacks a kind of probe word" % path)

    # Alarm of the refused word, its clear, and none from the word in w
    rises = {(cycle, path) for cycle, path in alarm_rises(trace) if cycle >= begin}
    require(rises == {(entry["refused"] + 2, entry["path"]) for entry in rounds},
            "load: alarm rises other than those of the refused words")
    for entry in rounds:
        path = entry["path"]
        alarm = [(trace[cycle][2] >> path) & 1
                 for cycle in range(entry["refused"] + 1, entry["write"] + 20)]
        high = entry["clear"] - entry["refused"]
        require(alarm == [0] + [1] * high + [0] * (len(alarm) - high - 1),
                "load: alarm of path %d around the refused word in %d" % (path, entry["refused"]))

    # Writes in flight at each disable that land after the write slot of
    # a load without the hold, and the path enabled again
    pairs = {(event[1], event[2]) for event in run.events if event[0] == "pair"}
    enables = {(event[1], event[2]) for event in run.events if event[0] == "enable"}
    for entry in rounds:
        path = entry["path"]
        in_flight = range(entry["disable"] - 8, entry["disable"] + 2)
        require(any((slot, path) in pairs for slot in in_flight),
                "load: no write of path %d in flight at the disable in %d" % (path, entry["disable"]))
        require((entry["enabled"], path) in enables,
                "load: path %d not enabled in %d" % (path, entry["enabled"]))
        if entry["kind"] == "enable":
            require(entry["enabled"] == entry["write"] + 2,
                    "load: ENABLE in the write cycle %d not taken" % entry["write"])
        cancelled = [slot for slot, other in pairs
                     if other == path and entry["enabled"] <= slot < entry["until"]]
        require(len(cancelled) >= 40, "load: too few samples after the enable in %d" % entry["enabled"])

    # The loaded points show in the residuals after each enable, the word
    # taken in w of a STAGE round as well, and its refused word not
    def rerun(changed):
        return model.run(changed, case.end, taps=TAPS)[1]

    stage_rounds = [entry for entry in rounds if entry["kind"] == "stage"]
    other_staged = rerun(reworded(rows, [entry["staged_direct"] for entry in rounds], 0))
    other_fresh = rerun(reworded(rows, [entry["stage_words"][1] for entry in stage_rounds], 0))
    other_wrong = rerun(reworded(rows, [entry["stage_words"][0] for entry in stage_rounds], 0))
    for entry in rounds:
        window = (entry["path"], entry["enabled"], entry["until"])
        require(path_residuals(other_staged, *window) != path_residuals(trace, *window),
                "load: residuals after the enable in %d do not show the load" % entry["enabled"])
        if entry["kind"] == "stage":
            require(path_residuals(other_fresh, *window) != path_residuals(trace, *window),
                    "load: residuals do not show the STAGE word in %d" % entry["write"])
    require(model.expected_lines(other_wrong) == model.expected_lines(trace),
            "load: a refused STAGE word changes the outputs")

    # Without the hold every probe inside it is taken, and without the
    # refusal of STAGE words the load writes the refused conjugate point
    def later_residuals(other):
        return [(cycle, residual) for cycle, residual in residual_values(other) if cycle >= begin]

    _, early = model.run(rows, case.end, taps=TAPS, load_hold=False)
    for entry in rounds:
        require(not (early[entry["refused"] + 2][2] >> entry["path"]) & 1,
                "load: the word in %d is refused without the hold" % entry["refused"])
    require(later_residuals(early) != later_residuals(trace),
            "load: residuals do not show the load hold")
    _, taken = model.run(rows, case.end, taps=TAPS, stage_refusal=False)
    for entry in stage_rounds:
        require(not (taken[entry["refused"] + 2][2] >> entry["path"]) & 1,
                "load: the STAGE word in %d is refused without the refusal" % entry["refused"])
    require(later_residuals(taken) != later_residuals(trace),
            "load: residuals do not show the refused STAGE words")


def case_load():
    """Loads of path 3 at the smallest spacing and of path 1 beside the
    workload, then, after a second reset, the load hold on every path.

    Each hold round disables a path that carries adapting traffic and loads
    one point in the next cycle. A STAGE, LOAD or ENABLE word of the path
    then stands inside the 12-cycle hold, where it must be refused, and the
    same kind of word stands in the write cycle w of the load, where it must
    be taken. Every reference sample of a path lies in one segment, so the
    writes still in flight at the disable land on the words that the load
    writes, and the samples after the path is enabled again read the loaded
    points.
    """
    case = Case("load", "full control-point load of path 1 beside the path 0 workload, "
                "loads of path 3 at the smallest spacing, then after a reset a load right "
                "after a disable on every path, with STAGE, LOAD and ENABLE words refused "
                "inside the hold and taken in the write cycle", 7)
    rng = case.rng
    cycle = case.reset(0, 3)
    ready = case.ready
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

    # Hold rounds from a second reset, which restarts the banks and the
    # slot counter
    split = case.end
    rounds, stop = hold_rounds(case, case.reset(split))
    case.finish(stop)

    def check(run, trace):
        # Counters and alarms of the first part come from a run of its own
        # rows, because the hold rounds refuse words on purpose
        rows = case.rows_for_model()
        first, first_trace = model.run({cycle: row for cycle, row in rows.items() if cycle < split},
                                       split - 1, taps=TAPS)
        require(first_trace == trace[:split], "load: the first part runs differently alone")
        stats = first.stats
        require(stats["loads"] == 2 * model.POINTS and stats["loads_written"] == 2 * model.POINTS,
                "load: not every point loaded")
        saturation_alarms_only(first, first_trace, "load")

        # Every word that follows a load of the stream stands in its write
        # cycle, and each of them is refused one cycle earlier. Slots count
        # from the first reset here.
        stream = {cycle: row for cycle, row in rows.items() if cycle <= stream_end}
        words = [(cycle, (rows[cycle][3] >> 24) & 0x3F) for cycle in range(stream_start, stream_end + 1)
                 if cycle in rows and rows[cycle][2]]
        moved = 0
        for (cycle, address), (following, _) in zip(words, words[1:]):
            if address != model.REG_LOAD:
                continue
            require(following == cycle + 2 + ((2 - (cycle + 2 - ready)) & 3),
                    "load: the word after the load in %d is not in its write cycle" % cycle)
            early = dict(stream)
            early[following - 1] = early.pop(following)
            refused, _ = model.run(early, stream_end + 4, taps=TAPS)
            require(refused.stats["refused"] == 1,
                    "load: the word after the load in %d is taken one cycle early" % cycle)
            moved += 1
        require(moved == model.POINTS, "load: stream has fewer loads than points")

        counts = run.stats.copy()
        counts.subtract(first.stats)
        check_hold_rounds(case, run, trace, rounds, split, counts)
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
        require(stats["missing_entry"] == 0, "burst: entry missing in back-to-back slots")
        saturation_alarms_only(run, trace, "burst")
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
        saturation_alarms_only(run, trace, "depth")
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


# ----------------------------------------------------------------------------
# saturate
# ----------------------------------------------------------------------------

SATURATE_DELAY = 6
SATURATE_SEGMENTS = [16, 15, 17, 14]
SATURATE_DIRECT = (1800, 150)
SATURATE_CONJ = (700, -120)
SATURATE_TAPS = ([(20, -9)], [(-6, 11)])
RESIDUAL_MAX = 32767
RESIDUAL_MIN = -32768

# Reference directions by the side on which the residual can leave the
# range ("I+" above 32767 in I), which is opposite to the prediction's sign
DIRECTIONS = {"I+": (-1, 0), "I-": (1, 0), "Q+": (0, -1), "Q-": (0, 1),
              "IQ+": (-1, -1), "IQ-": (1, 1)}

# Differences 4 r - p at the edges of the range, each with whether its
# rounded value lies outside
EDGES = [(4 * RESIDUAL_MAX, False), (4 * RESIDUAL_MAX + 1, False), (4 * RESIDUAL_MAX + 2, True),
         (4 * RESIDUAL_MAX + 4, True), (4 * RESIDUAL_MIN, False), (4 * RESIDUAL_MIN - 1, False),
         (4 * RESIDUAL_MIN - 2, True), (4 * RESIDUAL_MIN - 4, True)]
EDGE_CANDIDATES = 16


def reference_toward(rng, segment, direction):
    """Reference sample in the segment along one of DIRECTIONS."""
    sign_i, sign_q = DIRECTIONS[direction]
    while True:
        amplitude = segment_amplitude(segment, rng.randrange(128))
        if sign_i and sign_q:
            amplitude = int(amplitude / math.sqrt(2))
        sample = (sign_i * amplitude, sign_q * amplitude)
        if model.envelope(*sample)[0] == segment:
            return sample


class Sample:
    __slots__ = ("path", "cycle", "slot", "role", "direction", "fixed", "edge")

    def __init__(self, role, direction=None, fixed=None):
        self.role = role
        self.direction = direction
        self.fixed = fixed or {}
        self.edge = None


def passing(value_i, value_q):
    return Sample("pass", fixed={0: value_i, 1: value_q})


def quiet(direction):
    return Sample("quiet", direction)


def full(direction, **fixed):
    """A full-scale receive component against a large prediction."""
    return Sample("full", direction, fixed={("I", "Q").index(name): value
                                            for name, value in fixed.items()})


class SaturatePlan:
    """Receive samples of the saturate case whose values are chosen after a
    first model run, once the prediction of each sample is known.

    Adaptation is off on every path, so the prediction does not depend on
    the receive values and the second run sees the same prediction.
    """

    def __init__(self, case):
        self.case = case
        self.samples = []
        self.edge_blocks = []
        self.alarm_checks = []

    def stream(self, path, start, rx_roles, references=None):
        """Reference and receive sample k in the same cycle, one every four
        cycles. Receive sample n pairs with reference n - D, so reference k
        takes the direction of receive role k + D. Returns the samples."""
        case = self.case
        segment = SATURATE_SEGMENTS[path]
        count = len(rx_roles) if references is None else references
        placed = []
        for k, sample in enumerate(rx_roles):
            cycle = start + 4 * k
            sample.path = path
            sample.cycle = cycle
            sample.slot = case.next_slot(cycle + 1, path)
            if sample.role != "pass" and sample.direction is None:
                sample.direction = case.rng.choice(sorted(DIRECTIONS))
            case.rx(cycle, path, (0, 0))
            placed.append(sample)
        for k in range(count):
            later = k + SATURATE_DELAY
            direction = "I-"
            if later < len(rx_roles) and rx_roles[later].direction:
                direction = rx_roles[later].direction
            case.ref(start + 4 * k, path, reference_toward(case.rng, segment, direction))
        self.samples += placed
        return placed

    def edge_block(self, direction, component, difference, outside):
        """Candidates for one difference at the range edge. After the first
        run, the first candidate whose prediction modulo 4 is the one that
        the difference needs takes it, and the others stay quiet. Each
        candidate follows a sample in a random direction, whose FIR term
        spreads the residues."""
        samples = []
        for _ in range(EDGE_CANDIDATES):
            samples += [Sample("quiet", None), Sample("quiet", direction)]
        self.edge_blocks.append((samples[1::2], component, difference, outside))
        return samples

    def expect(self, cycle, path, high):
        self.alarm_checks.append((cycle, path, int(high)))

    # ------------------------------------------------------------------------
    # Receive values from the prediction
    # ------------------------------------------------------------------------

    def predictions(self):
        run, _ = model.run(self.case.rows_for_model(), self.case.end, taps=TAPS)
        found = {}
        for event in run.events:
            if event[0] == "residual":
                found[(event[1], event[2])] = event[3]
        return found

    def choose(self):
        """Sets every receive value from the predictions of a run with all
        chosen values still zero, where 4 r - p = -p."""
        rng = self.case.rng
        found = self.predictions()
        for block, component, difference, outside in self.edge_blocks:
            chosen = None
            for sample in block:
                prediction = -found[(sample.slot, sample.path)][component]
                if (difference + prediction) % 4 == 0:
                    chosen = sample
                    break
            require(chosen is not None, "saturate: no candidate for the difference %d" % difference)
            chosen.role = "edge"
            chosen.edge = (component, difference, outside)
        for sample in self.samples:
            value = [0, 0]
            cancelled = (sample.slot, sample.path) in found
            require(cancelled == (sample.role not in ("pass", "missing")),
                    "saturate: sample of path %d in slot %d %s" % (
                        sample.path, sample.slot, "cancelled" if cancelled else "passed through"))
            for component in range(2):
                if component in sample.fixed:
                    value[component] = sample.fixed[component]
                    continue
                prediction = -found[(sample.slot, sample.path)][component]
                if sample.role == "edge" and sample.edge[0] == component:
                    value[component] = (sample.edge[1] + prediction) // 4
                else:
                    value[component] = (4 * rng.randrange(-3000, 3000) + prediction) // 4
                require(RESIDUAL_MIN <= value[component] <= RESIDUAL_MAX,
                        "saturate: receive value out of range in slot %d" % sample.slot)
            self.set_rx(sample, value)

    def set_rx(self, sample, value):
        row = self.case.rows[sample.cycle]
        lane = 32 * sample.path
        row[5] = (row[5] & ~(0xFFFFFFFF << lane)) | (model.join_sample(*value) << lane)

    def saturating(self, sample):
        if sample.role == "full":
            return True
        return sample.role == "edge" and sample.edge[2]


def case_saturate():
    """Release 1.1 alarm of a rounded residual outside the 16-bit range.

    The control points of every path are loaded large while the paths are
    disabled, so that the prediction of each sample is a large part of full
    scale. A first model run gives the prediction of each receive
    sample, and each receive value is then chosen for the residual that the
    sample needs: small, at one edge of the range, or full scale against
    the prediction.
    """
    case = Case("saturate", "saturated residuals raise the alarm, clear words around the set, "
                "pass-through at full scale, disable with a sample in flight, reset", 12)
    plan = SaturatePlan(case)
    cycle = case.reset(0, 3)

    # Large points under each path's segment, loaded while disabled
    staged = {model.REG_STAGE_DIRECT: 0, model.REG_STAGE_CONJ: 0, model.REG_STAGE_ENERGY: 0}
    for path in range(4):
        segment = SATURATE_SEGMENTS[path]
        for point in range(segment, segment + 4):
            cycle = case.load(cycle, path, point, SATURATE_DIRECT, SATURATE_CONJ, model.CLEAR_ENERGY,
                              staged) + 1
    for path in range(4):
        cycle = case.setup(cycle, path, SATURATE_DELAY, 0, 0, *SATURATE_TAPS)

    # Path 0: every edge of the range in I, with disabled paths 1 to 3
    # passing full-scale samples in the slots around it
    start = case.enable(cycle, 0) + 2
    roles = [passing(RESIDUAL_MIN, RESIDUAL_MIN + (k & 1)) for k in range(SATURATE_DELAY)]
    roles += [quiet("I-") for _ in range(4)]
    roles += [full("I-", I=RESIDUAL_MIN)] + [quiet(None) for _ in range(5)]
    edge_blocks = []
    for difference, outside in EDGES:
        block = plan.edge_block("I+" if difference > 0 else "I-", 0, difference, outside)
        edge_blocks.append(block)
        roles += block + [quiet(None) for _ in range(3)]
    path0 = plan.stream(0, start, roles)
    for path in (1, 2, 3):
        for k in range(0, len(path0) - 2, 2):
            value = (RESIDUAL_MAX, RESIDUAL_MIN) if (k + path) & 2 else (RESIDUAL_MIN, RESIDUAL_MAX)
            plan.samples += plan.stream(path, start + 4 * k + path, [passing(*value)], references=0)
    cycle = case.disable(path0[-1].cycle + 12, 0)

    # Path 1: saturation in Q, clear word in the cycle of the set (s + 7)
    # with the alarm low and with it high, then a missing entry
    start = case.enable(cycle, 1) + 2
    roles = [passing(RESIDUAL_MAX - k, RESIDUAL_MIN) for k in range(SATURATE_DELAY)]
    roles += [quiet("Q-") for _ in range(4)]
    same_low = len(roles)
    roles += [full("Q-", Q=RESIDUAL_MIN)] + [quiet(None) for _ in range(7)]
    same_high = len(roles) + 2
    roles += [full("Q-", Q=RESIDUAL_MIN), quiet("Q+"), full("Q-", Q=RESIDUAL_MIN)]
    roles += [quiet(None) for _ in range(7 + (len(roles) + 1) % 2)]
    references = len(roles) - SATURATE_DELAY
    roles += [Sample("missing", fixed={0: RESIDUAL_MAX, 1: RESIDUAL_MIN})]
    path1 = plan.stream(1, start, roles, references=references)
    require(path1[-1].role == "missing", "saturate: path 1 has no sample without an entry")

    slot = path1[same_low].slot
    case.word(slot + 7, 1, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(slot + 8, 1, False)
    plan.expect(slot + 9, 1, True)
    plan.expect(slot + 12, 1, True)
    case.word(slot + 20, 1, model.REG_ALARM_CLEAR, 0, exact=True)
    slot = path1[same_high].slot
    plan.expect(slot, 1, False)
    plan.expect(slot + 1, 1, True)
    case.word(slot + 7, 1, model.REG_ALARM_CLEAR, 0, exact=True)
    for offset in (8, 9, 10):
        plan.expect(slot + offset, 1, True)
    case.word(slot + 14, 1, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(slot + 16, 1, False)

    # The missing entry sets the alarm at s + 1, a clear word at s lowers
    # it at s + 2, and nothing raises it at s + 9
    missing = path1[-1]
    case.word(missing.slot, 1, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(missing.slot, 1, False)
    plan.expect(missing.slot + 1, 1, True)
    for offset in (2, 8, 9, 10, 20):
        plan.expect(missing.slot + offset, 1, False)
    cycle = case.disable(missing.cycle + 30, 1)

    # Path 2: saturation in I at full scale, clear words one cycle after
    # the set (s + 8) and one before (s + 6), then every edge in Q
    start = case.enable(cycle, 2) + 2
    roles = [passing(RESIDUAL_MAX, RESIDUAL_MAX - k) for k in range(SATURATE_DELAY)]
    roles += [quiet("I+") for _ in range(4)]
    late = len(roles)
    roles += [full("I+", I=RESIDUAL_MAX)] + [quiet(None) for _ in range(5)]
    early = len(roles) + 2
    roles += [full("I+", I=RESIDUAL_MAX), quiet("I-"), full("I+", I=RESIDUAL_MAX)]
    roles += [quiet(None) for _ in range(5)]
    for difference, outside in EDGES:
        block = plan.edge_block("Q+" if difference > 0 else "Q-", 1, difference, outside)
        edge_blocks.append(block)
        roles += block + [quiet(None) for _ in range(3)]
    path2 = plan.stream(2, start, roles)

    slot = path2[late].slot
    case.word(slot + 8, 2, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(slot + 8, 2, False)
    plan.expect(slot + 9, 2, True)
    plan.expect(slot + 10, 2, False)
    slot = path2[early].slot
    plan.expect(slot, 2, False)
    plan.expect(slot + 1, 2, True)
    case.word(slot + 6, 2, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(slot + 7, 2, True)
    plan.expect(slot + 8, 2, False)
    plan.expect(slot + 9, 2, True)
    case.word(slot + 14, 2, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(slot + 16, 2, False)
    cycle = case.disable(path2[-1].cycle + 12, 2)

    # Path 3: saturation in I and Q. A DISABLE word in cycle t one cycle
    # before a saturating sample's slot, ALARM_CLEAR at t + 1 and again at
    # t + 9, the first cycle from which no sample of the old enable can set
    # the alarm. Full-scale samples then pass through the disabled path.
    start = case.enable(cycle, 3) + 2
    roles = [passing(RESIDUAL_MIN + k, RESIDUAL_MIN) for k in range(SATURATE_DELAY)]
    roles += [quiet("IQ-") for _ in range(4)]
    flight = len(roles) + 2
    roles += [full("IQ-", I=RESIDUAL_MIN, Q=RESIDUAL_MIN), quiet("IQ+"),
              full("IQ-", I=RESIDUAL_MIN, Q=RESIDUAL_MIN)]
    roles += [passing(RESIDUAL_MIN, RESIDUAL_MIN) for _ in range(12)]
    path3 = plan.stream(3, start, roles)
    slot = path3[flight].slot
    disable = slot - 1
    case.word(disable, 3, model.REG_ENABLE, 0, exact=True)
    case.word(disable + 1, 3, model.REG_ALARM_CLEAR, 0, exact=True)
    case.word(disable + 9, 3, model.REG_ALARM_CLEAR, 0, exact=True)
    plan.expect(slot, 3, False)
    plan.expect(slot + 1, 3, True)
    plan.expect(disable + 2, 3, True)
    plan.expect(disable + 3, 3, False)
    plan.expect(disable + 9, 3, False)
    plan.expect(disable + 10, 3, True)
    for cycle in range(disable + 11, path3[-1].slot + 20):
        plan.expect(cycle, 3, False)

    # Enabled again, with full-scale samples below D, then DISABLE and
    # ENABLE one cycle apart around a saturating sample in flight
    start = case.enable(path3[-1].cycle + 4, 3) + 2
    roles = [passing(RESIDUAL_MIN, RESIDUAL_MIN + k) for k in range(SATURATE_DELAY)]
    roles += [quiet("IQ-") for _ in range(5)]
    toggle = len(roles)
    roles += [full("IQ-", I=RESIDUAL_MIN, Q=RESIDUAL_MIN)]
    roles += [passing(RESIDUAL_MIN, RESIDUAL_MIN) for _ in range(SATURATE_DELAY)]
    path3_again = plan.stream(3, start, roles, references=toggle + 1 - SATURATE_DELAY)
    for cycle in range(start, path3_again[toggle].slot + 9):
        plan.expect(cycle, 3, False)
    slot = path3_again[toggle].slot
    case.word(slot - 1, 3, model.REG_ENABLE, 0, exact=True)
    case.word(slot, 3, model.REG_ENABLE, 1, exact=True)
    plan.expect(slot + 9, 3, True)
    cycle = case.word(slot + 10, 3, model.REG_ALARM_CLEAR, 0, exact=True) + 1
    plan.expect(slot + 11, 3, True)
    plan.expect(slot + 12, 3, False)

    # Reset with saturating samples of paths 1 and 2 in flight: the set of
    # path 1 in cycle t0 + 1 shows in t0 + 2, the last cycle before the
    # clear, and that of path 2 in t0 + 2 never shows. A word refused in
    # t0 shows in t0 + 2 as well.
    cycle = case.disable(cycle + 4, 3)
    cycle = case.enable(cycle, 1)
    start = case.enable(cycle, 2) + 2
    streams = {}
    for path in (1, 2):
        roles = [passing(RESIDUAL_MAX, RESIDUAL_MIN) for _ in range(SATURATE_DELAY)]
        roles += [quiet("I-") for _ in range(5)]
        roles += [full("I-", I=RESIDUAL_MIN), quiet("I-"), quiet("I-")]
        streams[path] = plan.stream(path, start + path - 1, roles)
    first = streams[1][-3].slot
    require(streams[2][-3].slot == first + 1, "saturate: reset samples not in adjacent slots")
    rst_low = first + 7
    case.word(rst_low, 3, 0x3F, 0, exact=True)
    ready = case.reset(rst_low)
    require(max(streams[1][-1].cycle, streams[2][-1].cycle) <= rst_low + 1,
            "saturate: samples after the first two cycles of the reset")
    for cycle in range(first + 1, rst_low + 2):
        plan.expect(cycle, 1, False)
        plan.expect(cycle, 2, False)
        plan.expect(cycle, 3, False)
    plan.expect(rst_low + 2, 1, True)
    plan.expect(rst_low + 2, 2, False)
    plan.expect(rst_low + 2, 3, True)
    for cycle in range(rst_low + 3, ready + 60):
        for path in range(4):
            plan.expect(cycle, path, False)

    # Full-scale samples on every path after the reset
    for path in range(4):
        plan.samples += plan.stream(path, ready + 4 + path, [passing(RESIDUAL_MIN, RESIDUAL_MAX),
                                                             passing(RESIDUAL_MAX, RESIDUAL_MIN)],
                                    references=0)
    case.finish(ready + 60)
    plan.choose()

    # Clear after each edge sample, whatever its outcome
    for block in edge_blocks:
        chosen = next(sample for sample in block if sample.role == "edge")
        plan.expect(chosen.slot + 8, chosen.path, False)
        plan.expect(chosen.slot + 9, chosen.path, chosen.edge[2])
        case.word(chosen.slot + 12, chosen.path, model.REG_ALARM_CLEAR, 0)

    # Clear after the full-scale sample of path 0
    first_full = next(sample for sample in path0 if sample.role == "full")
    plan.expect(first_full.slot + 8, 0, False)
    plan.expect(first_full.slot + 9, 0, True)
    case.word(first_full.slot + 12, 0, model.REG_ALARM_CLEAR, 0)

    # No pass-through sample raises the alarm
    for sample in plan.samples:
        if sample.role == "pass":
            plan.expect(sample.slot + 9, sample.path, False)

    def check(run, trace):
        stats = run.stats
        saturated = {(event[1], event[2]) for event in run.events if event[0] == "saturate"}
        planned = {(sample.slot, sample.path) for sample in plan.samples if plan.saturating(sample)}
        require(saturated == planned, "saturate: saturated samples differ from the plan in %s"
                % sorted(saturated ^ planned))
        residuals = {event[1:3]: event[3] for event in run.events if event[0] == "residual"}
        for block, component, difference, _ in plan.edge_blocks:
            chosen = next(sample for sample in block if sample.role == "edge")
            require(residuals[(chosen.slot, chosen.path)][component] == difference,
                    "saturate: slot %d misses its difference %d" % (chosen.slot, difference))
        for cycle, path, high in plan.alarm_checks:
            require((trace[cycle][2] >> path) & 1 == high,
                    "saturate: alarm of path %d in cycle %d is not %d" % (path, cycle, high))
        require(stats["missing_entry"] == 1 and stats["refused"] == 1, "saturate: other alarm causes")
        require(stats["dropped_ref"] + stats["dropped_rx"] == 0, "saturate: sample dropped")
        for variant in (None, model.SATURATION_ALARM_AFTER_SLOT - 1,
                        model.SATURATION_ALARM_AFTER_SLOT + 1):
            _, other = model.run(case.rows_for_model(), case.end, taps=TAPS, saturation_alarm=variant)
            require(model.expected_lines(other) != model.expected_lines(trace),
                    "saturate: alarm from s + %s not told apart" % variant)
    return case, check


# ----------------------------------------------------------------------------
# drift
# ----------------------------------------------------------------------------

DRIFT_SAMPLES = 1500
DRIFT_DELAYS = [17, 6, 41, 60]
DRIFT_STEPS = [4, 8, 12, 15]
DRIFT_LAGS = [0, 1, 2, 3]
DRIFT_REFERENCE = 8000.0
DRIFT_NOISE = 200.0
DRIFT_LIMIT_DB = 3.0


class Noise:
    """Gaussian reference and receive samples with nothing in common."""

    def __init__(self, rng, count, reference, noise):
        self.ref = [(clip16(rng.gauss(0, reference)), clip16(rng.gauss(0, reference)))
                    for _ in range(count)]
        self.rx = [(clip16(rng.gauss(0, noise)), clip16(rng.gauss(0, noise)))
                   for _ in range(count)]


def power(samples):
    return sum(i * i + q * q for i, q in samples)


def noise_part(case, cycle, delays, steps, lags, samples, reference, noise):
    """Paths set up with adaptation and fed line-rate noise; returns the streams"""
    for path in range(4):
        cycle = case.setup(cycle, path, delays[path], steps[path], 1, [], [])
        cycle = case.enable(cycle, path)

    # Receive 0 to 3 cycles after its partner
    start = cycle + 2
    streams = []
    for path in range(4):
        scene = Noise(case.rng, samples, reference, noise)
        drive_line(case, path, scene, start, samples, path, path + lags[path])
        streams.append(scene)
    case.finish(0)
    return streams


def drift_figures(trace, streams, name="drift"):
    """Residual power over receive power, in dB, of each path's last tenth."""
    residuals = [[] for _ in range(model.PATHS)]
    for _, values, _, _ in trace:
        for path, ei, eq in values:
            residuals[path].append((ei, eq))
    figures = []
    for path, scene in enumerate(streams):
        require(len(residuals[path]) == len(scene.rx),
                "%s: path %d gave %d residuals for %d samples"
                % (name, path, len(residuals[path]), len(scene.rx)))
        tail = len(scene.rx) // 10
        ratio = power(residuals[path][-tail:]) / power(scene.rx[-tail:])
        figures.append(10 * math.log10(ratio))
    return figures


# ----------------------------------------------------------------------------
# drift, second part: Delta at its truncation boundary
# ----------------------------------------------------------------------------

BOUNDARY_DELAY = 6
BOUNDARY_BLOCKS = 60
BOUNDARY_LIMIT = 2047
BOUNDARY_VARIANTS = [offset for offset in range(-8, 9) if offset]

# Loaded energy and its segments. The power byte of every sample stays within
# 7 of the energy, so the energy step truncates to zero and R stays at 256,
# 128, 64, 32 and 16. No two groups share a control point.
BOUNDARY_GROUPS = [(0, (2,)), (16, (6,)), (48, (13, 14)), (112, (20, 21)), (240, (30, 31))]

# Fractions with a weight of 4 to 7 trailing zeros
BOUNDARY_FRACTIONS = [6, 11, 19, 27, 32, 34, 35, 44, 45, 56, 59, 69, 72, 83, 84, 93, 96, 101,
                      109, 117, 122]

# Trailing zeros of a product less 14 + k, most often right at the boundary
BOUNDARY_OFFSETS = list(range(-9, 10)) + [-1, 0, 0, 1]


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


def boundary_references(rng, energy, segments):
    """Two real reference samples of one segment and fraction."""
    while True:
        segment = rng.choice(segments)
        fraction = rng.choice(BOUNDARY_FRACTIONS)
        amplitude = segment_amplitude(segment, fraction)
        pair = [(rng.choice((-1, 1)) * (amplitude + rng.randrange(-4, 4)), 0) for _ in range(2)]
        envelopes = [model.envelope(*x) for x in pair]
        if all(envelope[:2] == (segment, fraction) and abs(envelope[2] - energy) < 8
               for envelope in envelopes):
            return pair


def boundary_gradient(rng, step, weights, scale, limit):
    """A gradient part whose product with the step of one bank has its
    lowest set bit near bit 14 + k."""
    for _ in range(200):
        weight = rng.choice([value for value in weights if value])
        zeros = 14 + step + rng.choice(BOUNDARY_OFFSETS) - trailing_zeros(weight) - trailing_zeros(scale)
        if zeros >= 0 and 1 << zeros <= limit:
            odd = 2 * rng.randrange(((limit >> zeros) + 1) // 2) + 1
            return rng.choice((-1, 1)) * (odd << zeros)
    raise ValueError("drift: no gradient near the boundary below %d" % limit)


def residual_for(gradient, xi):
    """Residual part e with tz(e * xi, 17) = gradient, the product of the
    smallest magnitude."""
    size = -(-(abs(gradient) << 17) // abs(xi))
    value = size if (gradient < 0) == (xi < 0) else -size
    require(model.shift_toward_zero(value * xi, model.GRADIENT_SHIFT) == gradient
            and -32768 <= value <= 32767,
            "drift: no residual for gradient %d at %d" % (gradient, xi))
    return value


def opposite_pair(rng, step, references, energy, largest=False):
    """Two samples of one segment and fraction whose gradients are exact
    opposites, so that their updates cancel under truncation toward zero.
    With largest, the I part is the largest power of two allowed."""
    weights = model.weights(model.envelope(*references[0])[1])
    scale = model.reciprocal(energy)
    limit = min([(32767 * abs(x[0]) >> 17) - 1 for x in references]
                + [(((BOUNDARY_LIMIT + 1) << (14 + step)) - 1) // (max(weights) * scale)])
    gradient = [boundary_gradient(rng, step, weights, scale, limit) for _ in range(2)]
    if largest:
        gradient[0] = rng.choice((-1, 1)) << (limit.bit_length() - 1)
    samples = []
    for x, sign in zip(references, (1, -1)):
        target = tuple(sign * value for value in gradient)
        residual = tuple(residual_for(value, x[0]) for value in target)
        require(model.gradients(*residual, *x) == (target, target),
                "drift: gradient of a boundary sample")
        samples.append((x, residual, energy))
    return samples


class BoundaryStream:
    """Samples of one path that keep its control points at zero.

    The two samples of a pair have one segment and fraction and opposite
    gradients, and stand two slots apart. The second reads the points
    before the update of the first, and under truncation toward zero the
    two updates cancel exactly, so every read sees zero points and every
    residual equals its receive sample. A block of four slots holds the
    pairs of two groups in the order first, second, first, second, and a
    group comes back at the earliest five slots after its last sample.
    """

    def __init__(self, rng, step, blocks):
        self.step = step
        self.ref = []
        self.rx = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000))
                   for _ in range(BOUNDARY_DELAY)]
        self.samples = []
        for block in range(blocks):
            groups = [BOUNDARY_GROUPS[group % len(BOUNDARY_GROUPS)] for group in (2 * block, 2 * block + 1)]
            pairs = [opposite_pair(rng, step, boundary_references(rng, *group), group[0])
                     for group in groups]
            for half in range(2):
                for pair in pairs:
                    self.add(pair[half])
        self.slots = list(range(len(self.rx)))

    def add(self, sample):
        self.ref.append(sample[0])
        self.rx.append(sample[1])
        self.samples.append(sample)


# ----------------------------------------------------------------------------
# drift, third part: first updates after a load of energy 0
# ----------------------------------------------------------------------------

# Steps at which a product with 20 to 28 trailing zeros can still fall
# short of a multiple of 2^(14 + k)
FRESH_STEPS = [7, 9, 11, 13]
FRESH_SEGMENTS = range(16, 32)
FRESH_GAP = 4


class FreshStream(BoundaryStream):
    """Pairs at R = 256 and envelopes of 16,384 and more, then one readout
    sample a segment.

    Energy 0 is loaded into segments 16 to 31, and each of them takes one
    pair while its energy is still 0. A real reference of that envelope
    allows a gradient part of 4,096, so g * S_b carries up to 27 trailing
    zeros. The pairs run in four rounds of four segments that share no
    point (16 + r, 20 + r, 24 + r, 28 + r). After four empty slots a
    receive sample of zero in each segment reads its points and leaves them
    unchanged, so a point left off zero by a wrong carry shows in its
    residual.
    """

    def __init__(self, rng, step):
        self.step = step
        self.ref = []
        self.rx = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000))
                   for _ in range(BOUNDARY_DELAY)]
        self.samples = []
        for first in range(FRESH_SEGMENTS[0], FRESH_SEGMENTS[0] + 4):
            for segment in range(first, FRESH_SEGMENTS[-1] + 1, 4):
                fraction = rng.randrange(128)
                amplitude = segment_amplitude(segment, fraction)
                references = [(rng.choice((-1, 1)) * (amplitude + rng.randrange(-4, 4)), 0)
                              for _ in range(2)]
                for sample in opposite_pair(rng, step, references, 0, largest=True):
                    self.add(sample)
        self.slots = list(range(len(self.rx)))
        for segment in FRESH_SEGMENTS:
            amplitude = segment_amplitude(segment, rng.randrange(128))
            self.add(((rng.choice((-1, 1)) * amplitude, 0), (0, 0), None))
            self.slots.append(self.slots[-1] + (FRESH_GAP if segment == FRESH_SEGMENTS[0] else 1))


def drive_stream(case, path, stream, start):
    cycles = [start + 4 * slot for slot in stream.slots]
    case.drive(path, stream, cycles[:len(stream.ref)], cycles)


def boundary_part(case, cycle):
    """Energies loaded on the disabled paths, then path p at k = p."""
    rng = case.rng
    staged = {model.REG_STAGE_DIRECT: 0, model.REG_STAGE_CONJ: 0, model.REG_STAGE_ENERGY: 0}
    for energy, segments in BOUNDARY_GROUPS:
        for path in range(4):
            for segment in segments:
                cycle = case.load(cycle, path, segment, (0, 0), (0, 0), energy, staged)
    for path in range(4):
        cycle = case.setup(cycle, path, BOUNDARY_DELAY, path, 1, [], [])
        cycle = case.enable(cycle, path)

    # Every path in each of its slots, reference and receive in one cycle
    start = cycle + 2
    streams = []
    for path in range(4):
        stream = BoundaryStream(rng, path, BOUNDARY_BLOCKS)
        drive_stream(case, path, stream, start)
        streams.append(stream)
    return streams


def fresh_part(case, cycle):
    """Energy 0 in segments 16 to 31 of the disabled paths, then path p at
    the step FRESH_STEPS[p]."""
    rng = case.rng
    staged = {model.REG_STAGE_DIRECT: 0, model.REG_STAGE_CONJ: 0, model.REG_STAGE_ENERGY: 0}
    for path in range(4):
        for segment in FRESH_SEGMENTS:
            cycle = case.load(cycle, path, segment, (0, 0), (0, 0), 0, staged)
    for path, step in enumerate(FRESH_STEPS):
        cycle = case.setup(cycle, path, BOUNDARY_DELAY, step, 1, [], [])
        cycle = case.enable(cycle, path)

    start = cycle + 2
    streams = []
    for path, step in enumerate(FRESH_STEPS):
        stream = FreshStream(rng, step)
        drive_stream(case, path, stream, start)
        streams.append(stream)
    return streams


# ----------------------------------------------------------------------------
# Checks of the second and third parts
# ----------------------------------------------------------------------------

def negative_products(stream):
    """(gradient part, R, trailing zeros of g * S_b less 14 + k, bank, part)
    of every negative product of the stream's updates."""
    shift = 14 + stream.step
    for x, residual, energy in stream.samples:
        if energy is None:
            continue
        segment, fraction, _ = model.envelope(*x)
        scale = model.reciprocal(energy)
        gradient = model.gradients(*residual, *x)[0]
        for index, weight in enumerate(model.weights(fraction)):
            for part, value in enumerate(gradient):
                product = value * weight * scale
                if product < 0:
                    yield (value, scale, trailing_zeros(product) - shift,
                           (segment + index) & 3, part)


def boundary_coverage(streams):
    """Negative products by their trailing zeros less 14 + k (clipped to
    -9 and 9) and by the bank and part that sees them."""
    offsets = Counter()
    lanes = Counter()
    large = Counter()
    for stream in streams:
        for value, scale, offset, bank, part in negative_products(stream):
            offset = max(-9, min(9, offset))
            offsets[stream.step, offset] += 1
            lanes[stream.step, bank, part, offset] += 1
            if offset >= 0:
                large["R", stream.step, trailing_zeros(scale) == 8] += 1
                large["g", stream.step, trailing_zeros(value) >= 8] += 1
    return offsets, lanes, large


def carry_variant(offset):
    """Delta with its exact-multiple test made at 2^(14 + k + offset)."""
    def shift(value, amount):
        if value >= 0:
            return value >> amount
        exact = (-value) % (1 << max(amount + offset, 0)) == 0
        return (value >> amount) + (0 if exact else 1)
    return shift


def run_variant(rows, end, variant):
    return model.run(rows, end, taps=TAPS, delta_quotient=variant)[1]


def zero_points_alone(case, trace, first, last, streams, name):
    """Runs a part that keeps its points at zero alone, from its reset in
    cycle first to cycle last, and returns its rows, end and trace."""
    rows = {cycle - first: row for cycle, row in case.rows_for_model().items() if first <= cycle <= last}
    end = last - first
    run, alone = model.run(rows, end, taps=TAPS)

    # Outputs before the clear differ, because the run alone starts unknown
    require([entry[1:] for entry in alone[RESET_MINIMUM:]]
            == [entry[1:] for entry in trace[first + RESET_MINIMUM:last + 1]],
            "%s: the %s part runs differently alone" % (case.name, name))
    require(run.stats["missing_entry"] == 0 and alarms_seen(alone) == 0,
            "%s: alarm in the %s part" % (case.name, name))
    updates = sum(len(stream.samples) for stream in streams)
    require(run.stats["updates"] == updates, "%s: %d of %d %s samples updated"
            % (case.name, run.stats["updates"], updates, name))

    # Points stay at zero, so each residual is its receive sample
    for path, stream in enumerate(streams):
        residuals = [(ei, eq) for _, values, _, _ in alone for other, ei, eq in values if other == path]
        require(residuals == stream.rx, "%s: %s residuals of path %d differ from the "
                "receive samples" % (case.name, name, path))
    return rows, end, alone


def check_zero_points(case, trace, first, last, streams, name):
    """Checks common to the second and third parts. Returns how many
    residuals each moved exact-multiple test changes."""
    rows, end, alone = zero_points_alone(case, trace, first, last, streams, name)
    correct = residual_values(alone)
    changed = {}
    for offset in BOUNDARY_VARIANTS:
        other = residual_values(run_variant(rows, end, carry_variant(offset)))
        changed[offset] = sum(a != b for a, b in zip(correct, other))
    return changed


def check_boundary(case, trace, first, last, streams):
    changed = check_zero_points(case, trace, first, last, streams, "boundary")

    # Negative products from 8 places below the boundary to 5 above at
    # every k, right below and on it in every bank and part, and exact ones
    # with R = 256 and with 8 or more trailing zeros in the gradient
    offsets, lanes, large = boundary_coverage(streams)
    for step in range(4):
        for offset in range(-8, 6):
            require(offsets[step, offset] >= 5, "drift: %d negative products at k = %d, offset %d"
                    % (offsets[step, offset], step, offset))
        for bank in range(4):
            for part in range(2):
                for offset in (-1, 0):
                    require(lanes[step, bank, part, offset] >= 3,
                            "drift: k = %d, bank %d, part %d, offset %d too rare"
                            % (step, bank, part, offset))
        for operand in ("R", "g"):
            require(large[operand, step, True] >= 20,
                    "drift: k = %d, too few exact products with a large %s" % (step, operand))

    # Every shift of the exact-multiple test changes the residuals
    low = min(changed, key=changed.get)
    require(changed[low] > 0, "drift: an exact-multiple test at 2^(14 + k %+d) leaves the "
            "residuals" % low)
    print("drift: boundary part, exact-multiple test moved by -8 to +8 changes %d to %d residuals"
          % (min(changed.values()), max(changed.values())))


def check_fresh(case, trace, first, last, streams):
    changed = check_zero_points(case, trace, first, last, streams, "energy-0")

    # At every step and in every bank, products of R = 256 and a gradient
    # part of 4,096 that are no multiple of 2^(14 + k)
    for stream in streams:
        short = Counter(bank for value, scale, offset, bank, _ in negative_products(stream)
                        if scale == 256 and abs(value) == 4096 and offset < 0)
        require(min(short[bank] for bank in range(4)) >= 5,
                "drift: k = %d, too few products of R = 256 and a gradient part of 4096 "
                "short of the boundary" % stream.step)

    # Moving the test below the boundary changes the residuals
    below = [changed[offset] for offset in BOUNDARY_VARIANTS if offset < 0]
    require(min(below) > 0, "drift: an exact-multiple test moved below 2^(14 + k) leaves "
            "the energy-0 residuals")
    print("drift: energy-0 part, exact-multiple test moved by -8 to -1 changes %d to %d residuals"
          % (min(below), max(below)))


def case_drift():
    """Control points of the clear engine under receive noise alone, then
    Delta at its truncation boundary.

    Nothing in the receive stream correlates with the reference, so every
    update has zero mean and the points stay near zero at any step. A floor
    in Delta moves the points toward -2048 by half an LSB an update, and
    the residual of the last tenth then lies 4 to 9 dB above the receive
    power on every path. A floor in the energy update alone leaves that
    figure near 0 dB and shows only in the residuals.

    After a reset, energies of 0 to 240 (R = 256 to 16) are loaded on
    every path, k is 0 to 3, and pairs of samples with opposite gradients
    put g * S_b on and near multiples of 2^(14 + k) with both signs. After
    a second reset the first updates after a load of energy 0 meet large
    gradients at k = 7 to 13. A wrong carry in Delta leaves the points
    away from zero and shows in the later residuals of the segment.
    """
    case = Case("drift", "receive noise alone, clear-engine points, steps 2^-4 to 2^-15, then "
                "Delta at its truncation boundary, steady energies at steps 2^-0 to 2^-3 and "
                "first updates after a load of energy 0 at steps 2^-7 to 2^-13", 13)
    streams = noise_part(case, case.reset(0, 3), DRIFT_DELAYS, DRIFT_STEPS, DRIFT_LAGS,
                         DRIFT_SAMPLES, DRIFT_REFERENCE, DRIFT_NOISE)

    # Boundary part and energy-0 part, each from a reset
    boundary_start = case.end
    boundary = boundary_part(case, case.reset(boundary_start))
    case.finish(0)
    fresh_start = case.end
    fresh = fresh_part(case, case.reset(fresh_start))
    case.finish(0)

    def check(run, trace):
        noise = trace[:boundary_start]
        require(alarms_seen(noise) == 0, "drift: unexpected alarm")
        later = sum(len(stream.samples) for stream in boundary + fresh)
        require(run.stats["cancelled"] - later == sum(DRIFT_SAMPLES - delay for delay in DRIFT_DELAYS),
                "drift: not every paired sample cancelled")
        figures = drift_figures(noise, streams)
        for path, figure in enumerate(figures):
            print("drift: path %d, k = %2d, residual %+.2f dB against the receive power"
                  % (path, DRIFT_STEPS[path], figure))
        above = ["path %d at %+.2f dB" % (path, figure) for path, figure in enumerate(figures)
                 if figure > DRIFT_LIMIT_DB]
        require(not above, "drift: residual more than %.0f dB above the receive power on %s"
                % (DRIFT_LIMIT_DB, ", ".join(above)))
        check_boundary(case, trace, boundary_start, fresh_start - 1, boundary)
        check_fresh(case, trace, fresh_start, case.end, fresh)
    return case, check


# ----------------------------------------------------------------------------
# quiet
# ----------------------------------------------------------------------------

QUIET_SAMPLES = 1000
QUIET_DELAYS = [9, 30, 17, 6]
QUIET_STEPS = [0, 1, 0, 1]
QUIET_LAGS = [1, 3, 0, 2]
QUIET_REFERENCE = 1000.0
QUIET_NOISE = 20.0


def floor_quotient(value, shift):
    return value >> shift


def ceiling_quotient(constant):
    """The gradient's quotient with a negative sum taken as (v + constant) >> 17,
    as the RTL forms it. 2^17 - 1 gives the truncation toward zero."""
    def quotient(value, shift):
        return (value + constant) >> shift if value < 0 else value >> shift
    return quotient


# ----------------------------------------------------------------------------
# quiet, second part: the gradient at its truncation boundary
# ----------------------------------------------------------------------------

# Energy 0 in two segments that share no point, so R = 256 and every step
# of one in g moves Delta at k = 0 wherever W >= 64. A power byte of 7 or
# less keeps the energy at 0. A gradient of at most 770 keeps Delta within
# 2047 at W = 170, so that the updates of a pair never saturate.
EDGE_SEGMENTS = (0, 4)
EDGE_STEP = 0
EDGE_PERIODS = 24
EDGE_LIMIT = 770
CEILING = (1 << model.GRADIENT_SHIFT) - 1

# Low 17 bits of a negative sum: an exact multiple of 2^17, or one above it
EDGE_RESIDUES = (0, 1)


def sum_coefficients(xi, xq):
    """Factors of eI and eQ in the four sums (direct I and Q, conjugate I and Q)."""
    return [(xi, xq), (-xq, xi), (xi, -xq), (xq, xi)]


def gradient_sums(residual, x):
    return [a * residual[0] + b * residual[1] for a, b in sum_coefficients(*x)]


def smallest_solution(a, b, target):
    """(u, v) of the smallest size with a u + b v = target, for gcd(a, b) = 1."""
    old_r, r = a, b
    old_s, s = 1, 0
    old_t, t = 0, 1
    while r:
        q = old_r // r
        old_r, r = r, old_r - q * r
        old_s, s = s, old_s - q * s
        old_t, t = t, old_t - q * t
    u = old_s * old_r * target
    v = old_t * old_r * target
    size = a * a + b * b
    n = (2 * (v * a - u * b) + size) // (2 * size)
    return u + n * b, v - n * a


def edge_reference(rng, segment):
    """A complex reference of the segment with coprime, nonzero I and Q."""
    while True:
        amplitude = segment_amplitude(segment, rng.randrange(32 if segment == 0 else 0, 128))
        angle = rng.uniform(0, 2 * math.pi)
        radius = amplitude + rng.uniform(-4, 3)
        x = (int(round(radius * math.cos(angle))), int(round(radius * math.sin(angle))))
        if x[0] and x[1] and math.gcd(*x) == 1 and model.envelope(*x)[0] == segment:
            return x


def edge_pair(rng, segment, component, residue):
    """Two samples of one reference with opposite residuals, one of whose
    sums is negative with the given low 17 bits."""
    while True:
        x = edge_reference(rng, segment)
        largest = min(EDGE_LIMIT, (32767 * math.isqrt(x[0] ** 2 + x[1] ** 2) >> model.GRADIENT_SHIFT) - 1)
        if largest < 1:
            continue
        target = -(rng.randint(1, largest) << model.GRADIENT_SHIFT) + residue
        residual = smallest_solution(*sum_coefficients(*x)[component], target)
        gradient = model.gradients(*residual, *x)
        if (max(abs(value) for value in residual) <= 32767
                and max(abs(value) for branch in gradient for value in branch) <= EDGE_LIMIT):
            break
    samples = [(x, residual, 0), (x, (-residual[0], -residual[1]), 0)]
    if rng.random() < 0.5:
        samples.reverse()
    return samples


class EdgeStream(BoundaryStream):
    """Pairs of samples with opposite residuals at k = 0.

    Both samples of a pair read zero points, and under truncation toward
    zero their updates cancel exactly, so every read sees zero points and
    every residual equals its receive sample. A period of five slots holds
    one pair of each segment and one empty slot, so a segment comes back
    only after both writes of its last pair. One receive sample of zero in
    each segment then reads its points, so a point left off zero after the
    last pair shows as well.
    """

    def __init__(self, rng):
        self.step = EDGE_STEP
        self.ref = []
        self.rx = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000))
                   for _ in range(BOUNDARY_DELAY)]
        self.samples = []
        self.slots = list(range(BOUNDARY_DELAY))
        for period in range(EDGE_PERIODS):
            component = period % 4
            residue = EDGE_RESIDUES[period // 4 % len(EDGE_RESIDUES)]
            first = BOUNDARY_DELAY + 5 * period
            for group, segment in enumerate(EDGE_SEGMENTS):
                for offset, sample in enumerate(edge_pair(rng, segment, component, residue)):
                    self.add(sample)
                    self.slots.append(first + 2 * group + offset)
        first = BOUNDARY_DELAY + 5 * EDGE_PERIODS
        for group, segment in enumerate(EDGE_SEGMENTS):
            self.add((edge_reference(rng, segment), (0, 0), None))
            self.slots.append(first + 2 * group)


def edge_part(case, cycle):
    """Energy 0 in the two segments of the disabled paths, then every path at k = 0."""
    rng = case.rng
    staged = {model.REG_STAGE_DIRECT: 0, model.REG_STAGE_CONJ: 0, model.REG_STAGE_ENERGY: 0}
    for path in range(4):
        for segment in EDGE_SEGMENTS:
            cycle = case.load(cycle, path, segment, (0, 0), (0, 0), 0, staged)
    for path in range(4):
        cycle = case.setup(cycle, path, BOUNDARY_DELAY, EDGE_STEP, 1, [], [])
        cycle = case.enable(cycle, path)

    start = cycle + 2
    streams = []
    for path in range(4):
        stream = EdgeStream(rng)
        drive_stream(case, path, stream, start)
        streams.append(stream)
    return streams


def check_edge(case, trace, first, last, streams):
    rows, end, alone = zero_points_alone(case, trace, first, last, streams, "boundary")

    # Negative sums on the boundary and one above it in each component of every path
    for path, stream in enumerate(streams):
        found = Counter()
        for x, residual, energy in stream.samples:
            if energy is None:
                continue
            for component, value in enumerate(gradient_sums(residual, x)):
                low = value & CEILING
                if value < 0 and low in EDGE_RESIDUES:
                    found[component, low] += 1
        for component in range(4):
            for residue in EDGE_RESIDUES:
                require(found[component, residue] >= 5,
                        "quiet: path %d, sum %d, %d negative sums with low bits %d"
                        % (path, component, found[component, residue], residue))

    # The RTL's ceiling constant gives the same residuals, and the constant
    # off by one either way, or a floor, changes them
    correct = residual_values(alone)
    variants = [("ceiling constant 2^17 - 1", ceiling_quotient(CEILING), False),
                ("ceiling constant 2^17 - 2", ceiling_quotient(CEILING - 1), True),
                ("ceiling constant 2^17", ceiling_quotient(CEILING + 1), True),
                ("floor", floor_quotient, True)]
    for name, quotient, wrong in variants:
        other = residual_values(model.run(rows, end, taps=TAPS, gradient_quotient=quotient)[1])
        changed = sum(a != b for a, b in zip(correct, other))
        print("quiet: boundary part, gradient with %s changes %d of %d residuals"
              % (name, changed, len(correct)))
        require((changed > 0) == wrong, "quiet: a gradient with %s %s the boundary residuals"
                % (name, "leaves" if wrong else "changes"))


def case_quiet():
    """Control points of the clear engine under weak receive noise and a
    quiet reference, at the largest steps, then the gradient at its
    truncation boundary.

    With a reference of 1,000 LSB and noise of 20 LSB most gradient parts
    lie within one LSB of zero, so a bias in their quotient goes straight
    into Delta at k = 0 and 1. The generator runs the model once more with
    the gradient floored by 2^17 and requires that run to exceed the bound
    on every path at k = 0.

    After a reset, energy 0 is loaded into segments 0 and 4 of every path,
    and pairs of samples with opposite residuals put one gradient sum of
    each pair on a negative multiple of 2^17 or one above it. A wrong
    carry of the quotient leaves a point off zero, which shows in the later
    residuals of the segment.
    """
    case = Case("quiet", "weak receive noise alone under a quiet reference, clear-engine points, "
                "steps 2^-0 and 2^-1, then the gradient at its truncation boundary", 14)
    streams = noise_part(case, case.reset(0, 3), QUIET_DELAYS, QUIET_STEPS, QUIET_LAGS,
                         QUIET_SAMPLES, QUIET_REFERENCE, QUIET_NOISE)

    # Boundary part from a reset
    edge_start = case.end
    edges = edge_part(case, case.reset(edge_start))
    case.finish(0)

    def check(run, trace):
        noise = trace[:edge_start]
        require(alarms_seen(noise) == 0, "quiet: unexpected alarm")
        edge_samples = sum(len(stream.samples) for stream in edges)
        paired = sum(QUIET_SAMPLES - delay for delay in QUIET_DELAYS)
        require(run.stats["cancelled"] - edge_samples == paired, "quiet: not every paired sample cancelled")
        figures = drift_figures(noise, streams, "quiet")
        _, floored = model.run(case.rows_for_model(), case.end, taps=TAPS, gradient_quotient=floor_quotient)
        floor_figures = drift_figures(floored[:edge_start], streams, "quiet")
        for path, step in enumerate(QUIET_STEPS):
            print("quiet: path %d, k = %d, residual %+.2f dB against the receive power, %+.2f dB "
                  "with the gradient floored" % (path, step, figures[path], floor_figures[path]))
        above = ["path %d at %+.2f dB" % (path, figure) for path, figure in enumerate(figures)
                 if figure > DRIFT_LIMIT_DB]
        require(not above, "quiet: residual more than %.0f dB above the receive power on %s"
                % (DRIFT_LIMIT_DB, ", ".join(above)))

        # The bound must catch a floored gradient at k = 0
        missed = [path for path, step in enumerate(QUIET_STEPS)
                  if step == 0 and floor_figures[path] <= DRIFT_LIMIT_DB]
        require(not missed, "quiet: a floored gradient stays within %.0f dB on path %s"
                % (DRIFT_LIMIT_DB, ", ".join(str(path) for path in missed)))
        check_edge(case, trace, edge_start, case.end, edges)
    return case, check


CASES = [case_reset, case_config, case_paths, case_workload, case_errors, case_modes,
         case_load, case_burst, case_loop, case_depth, case_random,
         case_saturate, case_drift, case_quiet]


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
