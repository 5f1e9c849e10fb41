#!/usr/bin/env python3
# ============================================================================
# pimc_model.py    Cycle-accurate reference model of pimc
# ============================================================================

import argparse
import math
import sys
from collections import Counter, deque

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PATHS = 4
ENGINE_LATENCY = 16
QUEUE_DEPTH = 6
WRITE_AFTER_SLOT = 15
SATURATION_ALARM_AFTER_SLOT = 9
LOAD_AFTER_DISABLE_SLOT = 12
DELAY_WORDS = 256
BANK_WORDS = 64
RESET_STAGES = 2
READY_AFTER_RESET = RESET_STAGES + BANK_WORDS
POINTS = 35
CLEAR_ENERGY = 64
DELAY_RESET = 6
DELAY_MIN = 6
DELAY_MAX = 512
PERIOD_PS = 889
GRADIENT_SHIFT = 17

REG_ENABLE = 0x00
REG_DELAY = 0x01
REG_STEP = 0x02
REG_APPLY = 0x03
REG_ALARM_CLEAR = 0x04
REG_TAP_DIRECT = 0x08
REG_TAP_CONJ = 0x0C
REG_STAGE_DIRECT = 0x10
REG_STAGE_CONJ = 0x11
REG_STAGE_ENERGY = 0x12
REG_LOAD = 0x13

TAP_REGISTERS = 3

DIRECT = 0
CONJ = 1


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_half_away(value):
    if value >= 0:
        return (value + 2) >> 2
    return -((-value + 2) >> 2)


def shift_toward_zero(value, shift):
    """value / 2^shift truncated toward zero (specification 5.6)"""
    return value >> shift if value >= 0 else -((-value) >> shift)


def envelope(xi, xq):
    power = xi * xi + xq * xq
    root = math.isqrt(power)
    amplitude = min((root + 4) >> 3, 4095)
    return amplitude >> 7, amplitude & 127, (amplitude * amplitude) >> 16


def weights(t):
    cube = t * t * t
    square = t * t
    return ((128 - t) ** 3 // 49152,
            (3 * cube - 768 * square + 8388608) // 49152,
            (-3 * cube + 384 * square + 49152 * t + 2097152) // 49152,
            cube // 49152)


def reciprocal(energy):
    return 4096 // (energy + 16)


def pack_word(direct, conj, energy):
    word = (direct[1] & 0xFFF) | ((direct[0] & 0xFFF) << 12)
    word |= ((conj[1] & 0xFFF) << 24) | ((conj[0] & 0xFFF) << 36)
    return word | ((energy & 0xFF) << 48)


def unpack_word(word):
    direct = (signed(word >> 12, 12), signed(word, 12))
    conj = (signed(word >> 36, 12), signed(word >> 24, 12))
    return direct, conj, (word >> 48) & 0xFF


def split_sample(lane):
    return signed(lane >> 16, 16), signed(lane, 16)


def join_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def spline(weight_of_bank, words, branch):
    sum_i = 0
    sum_q = 0
    for bank in range(4):
        point = unpack_word(words[bank])[branch]
        sum_i += weight_of_bank[bank] * point[0]
        sum_q += weight_of_bank[bank] * point[1]
    return sum_i >> 6, sum_q >> 6


def branch_outputs(xi, xq, direct, conj):
    direct_i = (xi * direct[0] - xq * direct[1]) >> 13
    direct_q = (xi * direct[1] + xq * direct[0]) >> 13
    conj_i = (xi * conj[0] + xq * conj[1]) >> 13
    conj_q = (xi * conj[1] - xq * conj[0]) >> 13
    return (direct_i, direct_q), (conj_i, conj_q)


def fir_term(tap, output):
    term_i = (tap[0] * output[0] - tap[1] * output[1]) >> 5
    term_q = (tap[0] * output[1] + tap[1] * output[0]) >> 5
    return term_i, term_q


def gradients(ei, eq, xi, xq, quotient=None):
    quotient = quotient or shift_toward_zero
    direct = (quotient(ei * xi + eq * xq, GRADIENT_SHIFT), quotient(eq * xi - ei * xq, GRADIENT_SHIFT))
    conj = (quotient(ei * xi - eq * xq, GRADIENT_SHIFT), quotient(ei * xq + eq * xi, GRADIENT_SHIFT))
    return direct, conj


# ----------------------------------------------------------------------------
# Per-path state
# ----------------------------------------------------------------------------

class Entry:
    __slots__ = ("index", "issue", "xi", "xq", "segment", "weights", "power")

    def __init__(self, index, issue, xi, xq):
        self.index = index
        self.issue = issue
        self.xi = xi
        self.xq = xq
        self.segment, fraction, self.power = envelope(xi, xq)
        self.weights = weights(fraction)


class Settings:
    __slots__ = ("step", "adapt", "taps")

    def __init__(self):
        self.step = 0
        self.adapt = 0
        self.taps = [[(0, 0)] * (TAP_REGISTERS + 1) for _ in range(2)]

    def copy(self):
        other = Settings()
        other.step = self.step
        other.adapt = self.adapt
        other.taps = [list(row) for row in self.taps]
        return other


class Path:
    def __init__(self, taps):
        self.fir_taps = taps
        self.enabled = False
        self.delay = DELAY_RESET
        self.shadow = Settings()
        self.working = Settings()
        self.last_disable = None
        self.epoch = 0
        self.restart(None)

    def restart(self, cycle):
        self.epoch += 1
        self.enabled_cycle = cycle
        self.ref_count = 0
        self.rx_count = 0
        self.first_reference = None
        self.pair = None
        self.written = 0
        self.next_index = 0
        self.entries = deque()
        self.history = deque([((0, 0), (0, 0))] * (self.fir_taps - 1),
                             maxlen=max(self.fir_taps - 1, 1))


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Pimc:
    """One call of step() is one clock cycle, starting at cycle 0.

    The keyword options other than taps select wrong variants, which the
    generator uses to show that a case can tell them apart: the write of
    the loop one slot early or late, no merge, no load hold, a receive
    index counted from the enabling cycle ("enable") or from the slot of
    reference index 0 ("slot"), STAGE words taken while a load is pending,
    APPLY swapping the shadow and working sets, rst_n clearing the block
    at once instead of through the synchronizer, and the alarm of a
    saturated residual high from another cycle than s + 9, or never
    (None, as in release 1.0). gradient_quotient and delta_quotient
    replace the truncation toward zero of the gradient or of Delta alone.

    The outputs of a cycle are None until the internal reset has acted
    once. Cycle -1, before the first edge, counts as a cycle with rst_n low.
    """

    def __init__(self, taps=3, write_delay=WRITE_AFTER_SLOT, merge=True, load_hold=True,
                 receive_index="accept", stage_refusal=True, apply_copies=True,
                 reset_synchronized=True, saturation_alarm=SATURATION_ALARM_AFTER_SLOT,
                 gradient_quotient=None, delta_quotient=None):
        if not 2 <= taps <= 4:
            raise ModelError("TAPS must lie in 2 to 4")
        self.taps = taps
        self.write_delay = write_delay
        self.merge = merge
        self.load_hold = load_hold
        if receive_index not in ("accept", "slot", "enable"):
            raise ModelError("unknown receive index rule " + receive_index)
        self.receive_index = receive_index
        self.stage_refusal = stage_refusal
        self.apply_copies = apply_copies
        self.reset_synchronized = reset_synchronized
        self.saturation_alarm = saturation_alarm
        self.gradient_quotient = gradient_quotient
        self.delta_quotient = delta_quotient
        self.cycle = 0
        self.delay_line = [[0] * DELAY_WORDS for _ in range(PATHS)]
        self.stats = Counter()
        self.events = []
        self.rst_n_history = deque([None, 0], maxlen=RESET_STAGES)
        self.known = False
        self._reset(-1)

    # ------------------------------------------------------------------------
    # Reset and slots
    # ------------------------------------------------------------------------

    def _reset(self, cycle):
        release = cycle + 1
        self.slot_base = release
        self.ready_cycle = release + BANK_WORDS
        self.paths = [Path(self.taps) for _ in range(PATHS)]
        self.alarm = 0
        self.alarm_sets = {}
        self.alarm_clears = {}
        self.effects = {}
        self.words = {}
        self.holding = {}
        self.line_writes = {}
        self.bank_writes = {}
        self.residuals = {}
        self.last_accept = {"ref": [None] * PATHS, "rx": [None] * PATHS}
        self.staging = [(0, 0), (0, 0), 0]
        self.load = None

        # Clear engine, written at once because no read can occur before
        # stat_ready and a later reset repeats the whole clear
        clear_word = pack_word((0, 0), (0, 0), CLEAR_ENERGY)
        self.banks = [[clear_word] * BANK_WORDS for _ in range(4)]
        self.last_bank_write = [[None] * BANK_WORDS for _ in range(4)]

    def slot(self, cycle):
        return (cycle - self.slot_base) & 3

    def next_slot(self, cycle, path):
        return cycle + ((path - self.slot(cycle)) & 3)

    def _set_alarm(self, cycle, path):
        self.alarm_sets[cycle] = self.alarm_sets.get(cycle, 0) | (1 << path)

    # ------------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------------

    def _internal_reset(self, rst_n):
        """Internal reset of this cycle: True, False or None when unknown."""
        if self.reset_synchronized:
            samples = [self.rst_n_history[0]]
        else:
            samples = list(self.rst_n_history) + [rst_n]
        self.rst_n_history.append(rst_n)
        if 0 in samples:
            return True
        if None in samples:
            return None
        return False

    def step(self, rst_n, ref_valid, ref_tag, ref_data, rx_valid, rx_data):
        cycle = self.cycle
        internal_reset = self._internal_reset(rst_n)

        self._apply_effects(cycle)
        self._decode(cycle)
        self._issue(cycle)
        self._line_writes(cycle)
        self._slot_samples(cycle)
        self._discards(cycle)
        self._bank_writes(cycle)
        self._load_write(cycle)

        # Outputs of this cycle
        residuals = self.residuals.pop(cycle, [])
        self.alarm &= ~self.alarm_clears.pop(cycle, 0)
        self.alarm |= self.alarm_sets.pop(cycle, 0)
        ready = cycle >= self.ready_cycle
        if self.known:
            outputs = (residuals, self.alarm, ready)
        else:
            outputs = ([], None, None)

        # Inputs of this cycle, lost when the internal reset clears every
        # register at the end of the cycle
        if internal_reset:
            self._reset(cycle)
            self.known = True
        elif internal_reset is None:
            self.known = False
        elif ready:
            self._accept(cycle, ref_valid, ref_tag, ref_data, rx_valid, rx_data)

        self.cycle += 1
        return outputs

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def _accept(self, cycle, ref_valid, ref_tag, ref_data, rx_valid, rx_data):
        for path in range(PATHS):
            lane = (ref_data >> (32 * path)) & 0xFFFFFFFF
            if (ref_valid >> path) & 1:
                if path == 0 and ref_tag:
                    self.words[cycle + 1] = lane
                else:
                    self._offer("ref", path, cycle, lane)
            lane = (rx_data >> (32 * path)) & 0xFFFFFFFF
            if (rx_valid >> path) & 1:
                self._offer("rx", path, cycle, lane)

    def _offer(self, stream, path, cycle, lane):
        last = self.last_accept[stream][path]
        if last is not None and cycle - last <= 3:
            self._set_alarm(cycle + 2, path)
            self.stats["dropped_" + stream] += 1
            return
        self.last_accept[stream][path] = cycle
        slot = self.next_slot(cycle + 1, path)
        self.holding.setdefault(slot, []).append((stream, path, lane, cycle))

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def _effect(self, cycle, *action):
        self.effects.setdefault(cycle, []).append(action)

    def _load_pending(self, cycle):
        return self.load is not None and self.load["write"] >= cycle

    def _decode(self, cycle):
        word = self.words.pop(cycle, None)
        if word is None:
            return
        path = word >> 30
        address = (word >> 24) & 0x3F
        value = word & 0xFFFFFF
        state = self.paths[path]
        when = cycle + 1
        refused = False

        # Boundaries that the vectors keep clear of, counted for the generator
        if self.load is not None and address in (REG_ENABLE, REG_LOAD):
            if self.load["write"] == cycle:
                self.stats["decode_in_load_write_cycle"] += 1
            if address == REG_ENABLE and not value & 1 and self.load["path"] == path:
                self.stats["disable_while_load_pending"] += 1
        if address in (REG_TAP_DIRECT + TAP_REGISTERS, REG_TAP_CONJ + TAP_REGISTERS):
            self.stats["fourth_tap_register"] += 1

        if address == REG_ENABLE:
            if value & 1 and not state.enabled:
                if self._load_pending(cycle) and self.load["path"] == path:
                    refused = True
                else:
                    self._effect(when, "enable", path)
            elif not value & 1 and state.enabled:
                self._effect(when, "disable", path)
        elif address == REG_DELAY:
            delay = value & 0x3FF
            if state.enabled or not DELAY_MIN <= delay <= DELAY_MAX:
                refused = True
            else:
                self._effect(when, "delay", path, delay)
        elif address == REG_STEP:
            self._effect(when, "step", path, value & 15, (value >> 4) & 1)
        elif address == REG_APPLY:
            self._effect(when, "apply", path)
        elif address == REG_ALARM_CLEAR:
            self.alarm_clears[when] = self.alarm_clears.get(when, 0) | (1 << path)
        elif REG_TAP_DIRECT <= address < REG_TAP_DIRECT + TAP_REGISTERS:
            self._effect(when, "tap", path, DIRECT, address - REG_TAP_DIRECT + 1,
                         signed(value >> 8, 8), signed(value, 8))
        elif REG_TAP_CONJ <= address < REG_TAP_CONJ + TAP_REGISTERS:
            self._effect(when, "tap", path, CONJ, address - REG_TAP_CONJ + 1,
                         signed(value >> 8, 8), signed(value, 8))
        elif address in (REG_STAGE_DIRECT, REG_STAGE_CONJ, REG_STAGE_ENERGY):
            if self.stage_refusal and self._load_pending(cycle):
                refused = True
                self.stats["stage_refused"] += 1
            elif address == REG_STAGE_ENERGY:
                self._effect(when, "stage", 2, value & 0xFF)
            else:
                field = address - REG_STAGE_DIRECT
                self._effect(when, "stage", field, (signed(value >> 12, 12), signed(value, 12)))
        elif address == REG_LOAD:
            point = value & 0x3F
            if state.enabled or point >= POINTS or self._load_pending(cycle):
                refused = True
            else:
                self._start_load(cycle, path, point)
        else:
            refused = True

        if refused:
            self._set_alarm(when, path)
            self.stats["refused"] += 1

    def _start_load(self, cycle, path, point):
        earliest = cycle + 1
        disabled = self.paths[path].last_disable
        if disabled is not None and self.load_hold:
            earliest = max(earliest, self.next_slot(disabled, path) + LOAD_AFTER_DISABLE_SLOT)
        write = self.next_slot(earliest, (path + 3) & 3)
        self.load = {"path": path, "point": point, "write": write}
        self.stats["loads"] += 1

    def _apply_effects(self, cycle):
        for action in self.effects.pop(cycle, []):
            kind = action[0]
            if kind == "stage":
                if self.load is not None:
                    self.stats["stage_while_load_pending"] += 1
                self.staging[action[1]] = action[2]
                continue
            state = self.paths[action[1]]
            if kind == "enable":
                self.events.append(("enable", cycle, action[1]))
                state.enabled = True
                state.restart(cycle)
            elif kind == "disable":
                self.events.append(("disable", cycle, action[1], len(state.entries)))
                state.enabled = False
                state.entries.clear()
                state.last_disable = cycle
            elif kind == "delay":
                state.delay = action[2]
            elif kind == "step":
                state.shadow.step = action[2]
                state.shadow.adapt = action[3]
            elif kind == "apply":
                previous = state.working
                state.working = state.shadow.copy()
                if not self.apply_copies:
                    state.shadow = previous
            elif kind == "tap":
                state.shadow.taps[action[2]][action[3]] = (action[4], action[5])

    def _load_write(self, cycle):
        if self.load is None or self.load["write"] != cycle:
            return
        path = self.load["path"]
        point = self.load["point"]
        bank = point & 3
        address = 9 * path + (point >> 2)
        self.banks[bank][address] = pack_word(*self.staging)
        self.last_bank_write[bank][address] = cycle
        self.load = None
        self.stats["loads_written"] += 1

    # ------------------------------------------------------------------------
    # Delay line and prepare engine
    # ------------------------------------------------------------------------

    def _line_writes(self, cycle):
        for path, epoch, pair, word in self.line_writes.pop(cycle, []):
            self.delay_line[path][pair % DELAY_WORDS] = word
            state = self.paths[path]
            if epoch == state.epoch:
                state.written = 2 * (pair + 1)

    def _issue(self, cycle):
        path = (self.slot(cycle) - 2) & 3
        state = self.paths[path]
        if not state.enabled:
            return
        if state.next_index >= state.written or len(state.entries) >= QUEUE_DEPTH:
            return
        index = state.next_index
        word = self.delay_line[path][(index >> 1) % DELAY_WORDS]
        xi, xq = split_sample(word >> (32 * (index & 1)))
        state.entries.append(Entry(index, cycle, xi, xq))
        state.next_index += 1

    def _discards(self, cycle):
        for state in self.paths:
            for entry in list(state.entries):
                if entry.issue + ENGINE_LATENCY - 1 != cycle:
                    continue
                if state.rx_count > entry.index + state.delay:
                    state.entries.remove(entry)
                    self.stats["discards"] += 1

    # ------------------------------------------------------------------------
    # Samples at their slot
    # ------------------------------------------------------------------------

    def _slot_samples(self, cycle):
        # A reference sample counts before a receive sample of the same slot
        samples = sorted(self.holding.pop(cycle, []), key=lambda sample: sample[0] != "ref")
        for stream, path, lane, accepted in samples:
            if stream == "ref":
                self._reference(cycle, path, lane, accepted)
            else:
                self._receive(cycle, path, lane, accepted)

    def _reference(self, cycle, path, lane, accepted):
        state = self.paths[path]
        if not state.enabled:
            return
        index = state.ref_count
        state.ref_count += 1
        if index == 0:
            state.first_reference = accepted
        if index & 1 == 0:
            state.pair = lane
            return
        if state.pair is None:
            raise ModelError("odd reference sample without its pair")
        word = (lane << 32) | state.pair
        self.line_writes.setdefault(cycle + 1, []).append((path, state.epoch, index >> 1, word))
        state.pair = None

    def _indexed(self, state, accepted):
        # A receive sample accepted in or after the cycle of reference
        # index 0 has its slot at or after that sample's slot, so reference
        # index 0 is known here
        if self.receive_index == "enable":
            return True
        if state.first_reference is None:
            return False
        return self.receive_index == "slot" or accepted >= state.first_reference

    def _receive(self, cycle, path, lane, accepted):
        state = self.paths[path]
        ri, rq = split_sample(lane)
        residual = (ri, rq)
        if state.enabled and not self._indexed(state, accepted):
            self.stats["before_reference"] += 1
            state.history.appendleft(((0, 0), (0, 0)))
        elif state.enabled:
            index = state.rx_count
            state.rx_count += 1
            outputs = ((0, 0), (0, 0))
            if index >= state.delay:
                entries = state.entries
                head = None
                if entries and entries[0].issue + ENGINE_LATENCY <= cycle:
                    head = entries[0]
                if head is not None and head.index == index - state.delay:
                    entries.popleft()
                    residual, outputs = self._cancel(cycle, path, head, ri, rq)
                    self.events.append(("pair", cycle, path, (head.xi, head.xq), (ri, rq)))
                elif head is not None:
                    raise ModelError("queue head %d does not match receive index %d"
                                     % (head.index, index))
                else:
                    self._set_alarm(cycle + 1, path)
                    self.stats["missing_entry"] += 1
                    self.stats["last_missing_entry_path%d" % path] = cycle
            else:
                self.stats["before_delay"] += 1
            state.history.appendleft(outputs)
        else:
            self.stats["disabled_pass"] += 1
        self.residuals.setdefault(cycle + 8, []).append((path, residual[0], residual[1]))

    def _cancel(self, cycle, path, entry, ri, rq):
        state = self.paths[path]
        settings = state.working
        segment = entry.segment

        # Bank read in cycle 0, seeing writes of earlier cycles only
        addresses = []
        weight_of_bank = []
        words = []
        for bank in range(4):
            offset = (bank - segment) & 3
            point = segment + offset
            address = 9 * path + (point >> 2)
            addresses.append(address)
            weight_of_bank.append(entry.weights[offset])
            words.append(self.banks[bank][address])
        energy = unpack_word(words[segment & 3])[2]

        # Spline, branches, FIR
        direct, conj = branch_outputs(entry.xi, entry.xq,
                                      spline(weight_of_bank, words, DIRECT),
                                      spline(weight_of_bank, words, CONJ))
        predict_i = 4 * (direct[0] + conj[0])
        predict_q = 4 * (direct[1] + conj[1])
        for lag in range(1, self.taps):
            previous = state.history[lag - 1]
            for branch in (DIRECT, CONJ):
                term = fir_term(settings.taps[branch][lag], previous[branch])
                predict_i += term[0]
                predict_q += term[1]

        # Residual
        difference = (4 * ri - predict_i, 4 * rq - predict_q)
        rounded = [round_half_away(value) for value in difference]
        ei = saturate(rounded[0], 16)
        eq = saturate(rounded[1], 16)
        self.events.append(("residual", cycle, path, difference))

        # Saturation alarm, set in cycle 8 of the sample
        if (ei, eq) != tuple(rounded):
            self.stats["saturated"] += 1
            self.events.append(("saturate", cycle, path))
            if self.saturation_alarm is not None:
                self._set_alarm(cycle + self.saturation_alarm, path)
        self.stats["segment_%d" % segment] += 1
        self.stats["cancelled"] += 1

        # Update, written back in cycle 15
        if settings.adapt:
            gradient = gradients(ei, eq, entry.xi, entry.xq, self.gradient_quotient)
            scale = reciprocal(energy)
            shift = 14 + settings.step
            quotient = self.delta_quotient or shift_toward_zero
            updates = []
            for bank in range(4):
                factor = weight_of_bank[bank] * scale
                deltas = [quotient(gradient[branch][part] * factor, shift)
                          for branch in (DIRECT, CONJ) for part in (0, 1)]
                updates.append((bank, addresses[bank], deltas, words[bank]))
            write = cycle + self.write_delay
            self.bank_writes.setdefault(write, []).append(
                (path, segment & 3, entry.power, updates))
        return (ei, eq), (direct, conj)

    def _bank_writes(self, cycle):
        for path, energy_bank, power, updates in self.bank_writes.pop(cycle, []):
            for bank, address, deltas, read_word in updates:
                previous = self.last_bank_write[bank][address]
                if previous is not None and cycle - previous in (4, 8, 12):
                    self.stats["merge_%d_bank%d" % (cycle - previous - 3, bank)] += 1
                base = self.banks[bank][address] if self.merge else read_word
                direct, conj, energy = unpack_word(base)
                direct = (saturate(direct[0] + deltas[0], 12), saturate(direct[1] + deltas[1], 12))
                conj = (saturate(conj[0] + deltas[2], 12), saturate(conj[1] + deltas[3], 12))
                if bank == energy_bank:
                    energy = energy + shift_toward_zero(power - energy, 3)
                self.banks[bank][address] = pack_word(direct, conj, energy)
                self.last_bank_write[bank][address] = cycle
            self.stats["updates"] += 1


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_stimulus(path):
    rows = {}
    end = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "C":
                rows[int(fields[1])] = (int(fields[2], 16), int(fields[3], 16), int(fields[4], 16),
                                        int(fields[5], 16), int(fields[6], 16), int(fields[7], 16))
            elif fields[0] == "E":
                end = int(fields[1])
            else:
                raise ModelError("unknown stimulus line: " + line.strip())
    if end is None:
        raise ModelError("stimulus has no E line")
    return rows, end


IDLE = (1, 0, 0, 0, 0, 0)


def run(rows, end, **options):
    """Returns the model and a list of (cycle, residuals, alarm, ready)."""
    model = Pimc(**options)
    trace = []
    for cycle in range(end + 1):
        residuals, alarm, ready = model.step(*rows.get(cycle, IDLE))
        trace.append((cycle, residuals, alarm, ready))
    return model, trace


def expected_lines(trace):
    lines = []
    alarm = None
    ready = None
    for cycle, residuals, new_alarm, new_ready in trace:
        if new_ready != ready:
            ready = new_ready
            lines.append("S %d %d" % (cycle, int(ready)))
        if new_alarm != alarm:
            alarm = new_alarm
            lines.append("A %d %x" % (cycle, alarm))
        for path, ei, eq in sorted(residuals):
            lines.append("R %d %d %04x %04x" % (cycle, path, ei & 0xFFFF, eq & 0xFFFF))
    return lines


# ----------------------------------------------------------------------------
# Workload figures
# ----------------------------------------------------------------------------

def workload_figures(rows, trace, first, last):
    """Figures of a workload case, computed only from what is seen at the ports.

    workload_msps: for each path, N residuals with res_valid in cycles first
    to last, rate (N - 1) * 1000 / (0.889 * (cycle of the last - cycle of the first)),
    and the lowest of the four rates.
    dropped_samples: rx_valid bits in cycles with stat_ready and rst_n high,
    less the res_valid bits of the whole case.
    residual_latency_cycles: the k-th such receive sample of a path is paired
    with the k-th residual of the path, and the largest distance is taken.
    """
    ready_cycles = {cycle for cycle, _, _, ready in trace if ready}
    offered = [[] for _ in range(PATHS)]
    for cycle in sorted(rows):
        rst_n, _, _, _, rx_valid, _ = rows[cycle]
        if rst_n and cycle in ready_cycles:
            for path in range(PATHS):
                if (rx_valid >> path) & 1:
                    offered[path].append(cycle)
    produced = [[] for _ in range(PATHS)]
    for cycle, residuals, _, _ in trace:
        for path, _, _ in residuals:
            produced[path].append(cycle)

    rates = []
    for path in range(PATHS):
        inside = [cycle for cycle in produced[path] if first <= cycle <= last]
        if len(inside) < 2:
            raise ModelError("path %d has fewer than two residuals in the window" % path)
        rates.append((len(inside) - 1) * 1000000 / (PERIOD_PS * (inside[-1] - inside[0])))
    dropped = sum(len(offered[path]) - len(produced[path]) for path in range(PATHS))
    latency = max(result - sample
                  for path in range(PATHS)
                  for sample, result in zip(offered[path], produced[path]))
    return [("workload_msps", "%.2f" % min(rates)),
            ("dropped_samples", "%d" % dropped),
            ("residual_latency_cycles", "%d" % latency)]


def figure_lines(rows, trace, window):
    if window is None:
        return []
    lines = ["W %d %d" % window]
    for name, value in workload_figures(rows, trace, *window):
        lines.append("F %s %s" % (name, value))
    return lines


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="pimc reference model")
    parser.add_argument("--stim", required=True, help="stimulus file")
    parser.add_argument("--taps", type=int, default=3, help="TAPS of the block")
    parser.add_argument("--window", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="sustained window of a workload case")
    args = parser.parse_args()

    rows, end = read_stimulus(args.stim)
    _, trace = run(rows, end, taps=args.taps)
    window = tuple(args.window) if args.window else None
    for line in figure_lines(rows, trace, window) + expected_lines(trace):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
