#!/usr/bin/env python3
# ============================================================================
# test_model.py    Self-tests of the pimc reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pimc_model as model  # noqa: E402

# The weights at t = 0 can be overridden to see the weight test fail, for
# example PIMC_WEIGHTS_T0=43,170,42,0
WEIGHTS_T0 = tuple(int(value) for value in
                   os.environ.get("PIMC_WEIGHTS_T0", "42,170,42,0").split(","))

READY = 2 + model.READY_AFTER_RESET


def word(path, address, value):
    return (path << 30) | (address << 24) | value


class Bench:
    """Drives the model one cycle at a time after a reset of minimum length,
    rst_n low in cycles -1 to 1."""

    def __init__(self, **options):
        self.model = model.Pimc(**options)
        self.outputs = {}
        self.run_to(0, rst_n=0)
        self.run_to(1, rst_n=0)

    def run_to(self, cycle, rst_n=1, ref_valid=0, ref_tag=0, ref_data=0, rx_valid=0, rx_data=0):
        while self.model.cycle < cycle:
            self.step()
        self.step(rst_n, ref_valid, ref_tag, ref_data, rx_valid, rx_data)

    def step(self, *inputs):
        cycle = self.model.cycle
        self.outputs[cycle] = self.model.step(*(inputs or model.IDLE))

    def config(self, cycle, path, address, value):
        self.run_to(cycle, ref_valid=1, ref_tag=1, ref_data=word(path, address, value))

    def residuals(self):
        return [(cycle, residual) for cycle, (residuals, _, _) in sorted(self.outputs.items())
                for residual in residuals]


class Arithmetic(unittest.TestCase):

    def check_weights(self, t, expected):
        self.assertEqual(model.weights(t), tuple(expected))

    def test_weights(self):
        self.check_weights(0, WEIGHTS_T0)
        self.check_weights(127, (0, 43, 170, 41))

    def test_weight_check_rejects_wrong_value(self):
        with self.assertRaises(AssertionError):
            self.check_weights(0, (43, 170, 42, 0))

    def test_envelope(self):
        self.assertEqual(model.envelope(0, 0), (0, 0, 0))
        self.assertEqual(model.envelope(8192, 0), (8, 0, 16))
        self.assertEqual(model.envelope(32767, 0), (31, 127, 255))
        self.assertEqual(model.envelope(-32768, -32768), (31, 127, 255))

    def test_rounding(self):
        cases = {6: 2, -6: -2, 5: 1, -5: -1, 2: 1, -2: -1, 1: 0, -1: 0, 0: 0}
        for value, rounded in cases.items():
            self.assertEqual(model.round_half_away(value), rounded, value)

    def check_toward_zero(self, shift):
        cases = {(5, 1): 2, (-5, 1): -2, (-1, 3): 0, (-8, 3): -1, (-15, 3): -1, (15, 3): 1, (0, 4): 0}
        for (value, bits), quotient in cases.items():
            self.assertEqual(shift(value, bits), quotient, (value, bits))

    def test_toward_zero(self):
        self.check_toward_zero(model.shift_toward_zero)

    def test_toward_zero_check_rejects_floor(self):
        with self.assertRaises(AssertionError):
            self.check_toward_zero(lambda value, bits: value >> bits)

    def check_gradients(self, quotient=None):
        # (eI, eQ, xI, xQ) and the direct and conjugate gradients
        cases = {(-1, 132, 1000, 0): ((0, 1), (0, 1)),
                 (-4, 0, 32768, 0): ((-1, 0), (-1, 0)),
                 (-3, -5, 30000, -20000): ((0, -1), (-1, 0)),
                 (250, -77, -9000, 12345): ((-24, -18), (-9, 28))}
        for operands, expected in cases.items():
            self.assertEqual(model.gradients(*operands, quotient), expected, operands)

    def test_gradients(self):
        self.check_gradients()

    def test_gradient_check_rejects_floor(self):
        with self.assertRaises(AssertionError):
            self.check_gradients(lambda value, bits: value >> bits)

    def test_saturation(self):
        self.assertEqual(model.saturate(model.round_half_away(4 * 32767 + 400), 16), 32767)
        self.assertEqual(model.saturate(model.round_half_away(-4 * 32768 - 400), 16), -32768)
        self.assertEqual(model.saturate(2100, 12), 2047)
        self.assertEqual(model.saturate(-2100, 12), -2048)

    def test_reciprocal(self):
        self.assertEqual(model.reciprocal(0), 256)
        self.assertEqual(model.reciprocal(64), 51)
        self.assertEqual(model.reciprocal(255), 15)


class Block(unittest.TestCase):

    def test_pass_through(self):
        bench = Bench()
        bench.run_to(READY, rx_valid=1 << 2, rx_data=model.join_sample(-1234, 567) << 64)
        bench.run_to(READY + 20)
        # Path 2 slot is READY + 2, residual 8 cycles later
        self.assertEqual(bench.residuals(), [(READY + 10, (2, -1234, 567))])
        self.assertFalse(bench.outputs[READY - 1][2])
        self.assertTrue(bench.outputs[READY][2])

    def test_refused_word(self):
        bench = Bench()
        bench.config(READY + 5, 3, 0x05, 0)
        bench.run_to(READY + 10)
        self.assertEqual(bench.outputs[READY + 6][1], 0)
        self.assertEqual(bench.outputs[READY + 7][1], 0x8)
        bench.config(READY + 12, 3, model.REG_ALARM_CLEAR, 0)
        bench.run_to(READY + 20)
        self.assertEqual(bench.outputs[READY + 13][1], 0x8)
        self.assertEqual(bench.outputs[READY + 14][1], 0)

    def test_cancel_one_sample(self):
        # Direct points 8 to 11 of path 0 at I = 1024, sample x = 8192 + 0j
        # in segment 8 with t = 0, so s_d = (254 * 1024) >> 6 = 4064,
        # y_d = 8192 * 4064 >> 13 = 4064 and e = -4064 for r = 0
        bench = Bench()
        cycle = READY
        bench.config(cycle, 0, model.REG_STAGE_DIRECT, 1024 << 12)
        for point in range(8, 12):
            cycle += 8
            bench.config(cycle, 0, model.REG_LOAD, point)
        cycle += 8
        bench.config(cycle, 0, model.REG_ENABLE, 1)
        sample = model.join_sample(8192, 0)
        start = cycle + 4
        for k in range(8):
            bench.run_to(start + 4 * k, ref_valid=1, ref_data=sample, rx_valid=1)
        bench.run_to(start + 4 * 8 + 40)
        values = [residual for _, residual in bench.residuals()]
        self.assertEqual(len(values), 8)
        self.assertEqual(values[:6], [(0, 0, 0)] * 6)
        self.assertEqual(values[6:], [(0, -4064, 0)] * 2)


class Saturation(unittest.TestCase):
    """Path 0 predicts 4064 in I for x = 8192 + 0j, as in test_cancel_one_sample.
    Receive samples 0 to 5 pass through at full scale. Sample 6 (-28704)
    gives e = -32768 exactly, and sample 7 (-28705) gives -32769, which
    saturates."""

    def run_case(self, clear=None, refused=False, rst_low=None, **options):
        bench = Bench(**options)
        cycle = READY
        bench.config(cycle, 0, model.REG_STAGE_DIRECT, 1024 << 12)
        for point in range(8, 12):
            cycle += 8
            bench.config(cycle, 0, model.REG_LOAD, point)
        cycle += 8
        bench.config(cycle, 0, model.REG_ENABLE, 1)
        start = cycle + 4
        receives = [(-32768, -32768)] * 6 + [(-28704, 0), (-28705, 0)]
        inputs = {}
        for k, value in enumerate(receives):
            inputs[start + 4 * k] = dict(ref_valid=1, ref_data=model.join_sample(8192, 0), rx_valid=1,
                                         rx_data=model.join_sample(*value))
        slot = bench.model.next_slot(start + 4 * 7 + 1, 0)
        if refused:
            inputs[start + 4 * 7 + 1] = dict(ref_valid=1, ref_tag=1, ref_data=word(0, 0x3F, 0))
        if clear is not None:
            inputs[slot + clear] = dict(ref_valid=1, ref_tag=1, ref_data=word(0, model.REG_ALARM_CLEAR, 0))
        for cycle in sorted(inputs):
            bench.run_to(cycle, **inputs[cycle])
        if rst_low is not None:
            for cycle in range(slot + rst_low, slot + rst_low + 3):
                bench.run_to(cycle, rst_n=0)
        bench.run_to(slot + 30)
        return bench, slot

    def alarm(self, bench, cycle):
        return bench.outputs[cycle][1]

    def check_set(self, bench, slot):
        self.assertIn((slot + 8, (0, -32768, 0)), bench.residuals())
        self.assertIn((slot + 4, (0, -32768, 0)), bench.residuals())
        for cycle in range(READY, slot + 9):
            self.assertEqual(self.alarm(bench, cycle), 0, cycle)
        self.assertEqual(self.alarm(bench, slot + 9), 1)

    def test_alarm_from_s_plus_9(self):
        bench, slot = self.run_case()
        self.check_set(bench, slot)
        self.assertEqual(self.alarm(bench, slot + 30), 1)
        self.assertEqual(bench.model.stats["saturated"], 1)

    def test_check_rejects_other_set_cycles(self):
        for variant in (None, model.SATURATION_ALARM_AFTER_SLOT - 1,
                        model.SATURATION_ALARM_AFTER_SLOT + 1):
            with self.assertRaises(AssertionError):
                self.check_set(*self.run_case(saturation_alarm=variant))

    def test_clear_in_set_cycle(self):
        # Word in s + 7, decoded in s + 8 with the set, which wins
        bench, slot = self.run_case(clear=7)
        self.check_set(bench, slot)
        self.assertEqual(self.alarm(bench, slot + 10), 1)

    def test_clear_after_set(self):
        bench, slot = self.run_case(clear=8)
        self.check_set(bench, slot)
        self.assertEqual(self.alarm(bench, slot + 10), 0)

    def test_clear_before_set(self):
        bench, slot = self.run_case(clear=6, refused=True)
        self.assertEqual(self.alarm(bench, slot + 7), 1)
        self.assertEqual(self.alarm(bench, slot + 8), 0)
        self.assertEqual(self.alarm(bench, slot + 9), 1)

    def test_reset_clears_pending_set(self):
        # rst_n low from s + 7: the set shows in t0 + 2, the last cycle
        # before the clear. From s + 6 the set falls in the cleared cycle.
        bench, slot = self.run_case(rst_low=7)
        self.assertEqual(self.alarm(bench, slot + 9), 1)
        self.assertEqual(self.alarm(bench, slot + 10), 0)
        bench, slot = self.run_case(rst_low=6)
        self.assertEqual(self.alarm(bench, slot + 8), 0)
        for cycle in range(slot + 9, slot + 31):
            self.assertEqual(self.alarm(bench, cycle), 0, cycle)


class Reset(unittest.TestCase):

    def traffic_with_reset(self, **options):
        """Pass-through samples on every path fill every cycle with a
        residual. rst_n is low in cycles START to START + 2, with a refused
        word of path 3 in cycle START."""
        bench = Bench(**options)
        start = READY + 101
        for cycle in range(READY, start + 3):
            rst_n = 0 if cycle >= start else 1
            valid = 0xF if (cycle - READY) % 4 == 0 and cycle < start else 0
            ref = dict(ref_valid=1, ref_tag=1, ref_data=word(3, 0x3F, 0)) if cycle == start else {}
            bench.run_to(cycle, rst_n=rst_n, rx_valid=valid, rx_data=(1 << 128) - 1, **ref)
        bench.config(start + 70, 1, 0x3F, 0)
        bench.run_to(start + 80)
        return bench, start

    def check_reset_timing(self, bench, start):
        outputs = bench.outputs
        for cycle in range(start, start + 3):
            self.assertTrue(outputs[cycle][0], cycle)
            self.assertTrue(outputs[cycle][2], cycle)
        self.assertEqual(outputs[start + 2][1], 0x8)
        for cycle in range(start + 3, start + 69):
            self.assertEqual(outputs[cycle], ([], 0, False), cycle)
        self.assertTrue(outputs[start + 69][2])
        self.assertEqual(outputs[start + 72][1], 0x2)

    def test_reset_timing(self):
        self.check_reset_timing(*self.traffic_with_reset())

    def test_reset_check_rejects_direct_assertion(self):
        with self.assertRaises(AssertionError):
            self.check_reset_timing(*self.traffic_with_reset(reset_synchronized=False))


class Pairing(unittest.TestCase):
    """Receive less reference index of the first pair after an enable, for
    the enable word in each cycle of a window."""

    def first_offsets(self, refs, receives, enables, **options):
        offsets = set()
        for enable in enables:
            rows = {0: (0,) + model.IDLE[1:], 1: (0,) + model.IDLE[1:]}
            for valid, data, cycles in ((1, 3, refs), (4, 5, receives)):
                for index, cycle in enumerate(cycles):
                    row = list(rows.get(cycle, model.IDLE))
                    row[valid] |= 2
                    row[data] |= model.join_sample(1000 + index, 0) << 32
                    rows[cycle] = tuple(row)
            row = list(rows.get(enable, model.IDLE))
            row[1:4] = [row[1] | 1, 1, row[3] | word(1, model.REG_ENABLE, 1)]
            rows[enable] = tuple(row)
            run, _ = model.run(rows, max(rows) + 60, **options)
            pair = next(event for event in run.events if event[0] == "pair")
            offsets.add(pair[4][0] - pair[3][0])
        return offsets

    def test_inside_window(self):
        refs = [READY + 8 * k for k in range(40)]
        for phase in range(4):
            receives = [cycle + phase for cycle in refs]
            self.assertEqual(self.first_offsets(refs, receives, range(READY + 8, READY + 24)),
                             {model.DELAY_RESET}, phase)

    def line_rate(self, lag):
        refs = [READY + 4 + (k * 100000000) // 21848064 for k in range(60)]
        return refs, [cycle + lag for cycle in refs]

    def test_line_rate_three_late(self):
        refs, receives = self.line_rate(3)
        self.assertEqual(self.first_offsets(refs, receives, range(READY + 8, READY + 72)),
                         {model.DELAY_RESET})

    def test_slot_rule_moves_at_line_rate(self):
        refs, receives = self.line_rate(3)
        offsets = self.first_offsets(refs, receives, range(READY + 8, READY + 72),
                                     receive_index="slot")
        self.assertEqual(offsets, {model.DELAY_RESET - 1, model.DELAY_RESET})

    def test_enable_counted_rule_moves(self):
        refs = [READY + 8 * k for k in range(40)]
        receives = [cycle + 3 for cycle in refs]
        offsets = self.first_offsets(refs, receives, range(READY + 8, READY + 24),
                                     receive_index="enable")
        self.assertEqual(len(offsets), 2)

    def test_outside_window(self):
        # Four cycles late, a receive sample meets the next reference sample
        # after a spacing of four and moves the pairing one sample on
        refs, receives = self.line_rate(4)
        self.assertEqual(self.first_offsets(refs, receives, range(READY + 8, READY + 72)),
                         {model.DELAY_RESET - 1, model.DELAY_RESET})

        # One cycle early, every enable skips the partner of reference
        # index 0, so the pairing is fixed but one sample off
        refs, receives = self.line_rate(-1)
        self.assertEqual(self.first_offsets(refs, receives, range(READY + 8, READY + 72)),
                         {model.DELAY_RESET + 1})


class Loads(unittest.TestCase):

    def test_stage_refused_while_load_pending(self):
        bench = Bench()
        cycle = READY + 4
        bench.config(cycle, 2, model.REG_STAGE_DIRECT, (300 << 12) | 5)
        bench.config(cycle + 1, 2, model.REG_LOAD, 8)
        bench.config(cycle + 2, 1, model.REG_STAGE_DIRECT, (700 << 12) | 9)
        write = bench.model.load["write"]
        bench.config(write, 2, model.REG_STAGE_ENERGY, 77)
        bench.run_to(write + 10)
        self.assertEqual(bench.outputs[cycle + 3][1], 0)
        self.assertEqual(bench.outputs[cycle + 4][1], 0x2)
        self.assertEqual(bench.model.banks[0][9 * 2 + 2], model.pack_word((300, 5), (0, 0), 0))
        self.assertEqual(bench.model.staging, [(300, 5), (0, 0), 77])


if __name__ == "__main__":
    unittest.main()
