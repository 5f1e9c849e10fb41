#!/usr/bin/env python3
# ============================================================================
# step_sweep.py    Residual against receive power at every step
# ============================================================================

import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import pimc_model as model  # noqa: E402

SAMPLES = 16000
REFERENCE = 8000.0
TERM_RMS = 1600.0
TERM_NOISE = 4.0
DELAY = 17
LIMIT_DB = 3.0

# Reference and receive noise of the noise-only runs, in LSB
NOISE_LEVELS = [(300.0, 5.0), (300.0, 20.0), (1000.0, 20.0), (1000.0, 50.0), (3000.0, 20.0),
                (8000.0, 5.0), (8000.0, 20.0), (8000.0, 200.0)]


class ThirdOrder:
    """Gaussian reference, receive a third-order term of it D samples later plus noise"""

    def __init__(self, rng, count, delay, term_rms, noise):
        self.ref = [(cases.clip16(rng.gauss(0, REFERENCE)), cases.clip16(rng.gauss(0, REFERENCE)))
                    for _ in range(count)]
        terms = []
        for n in range(count):
            if n < delay:
                terms.append(0j)
                continue
            x = complex(*self.ref[n - delay])
            terms.append(x * abs(x) ** 2)
        scale = term_rms / math.sqrt(sum(abs(t) ** 2 for t in terms[delay:]) / (count - delay) / 2)
        self.rx = [(cases.clip16(t.real * scale + rng.gauss(0, noise)),
                    cases.clip16(t.imag * scale + rng.gauss(0, noise))) for t in terms]


def sweep(job):
    """One run of four paths, one step exponent each, on the model"""
    kind, level, steps, samples, variant = job
    if variant == "floor":
        model.shift_toward_zero = lambda value, shift: value >> shift

    case = cases.Case("sweep", "step sweep", 29 + steps[0])
    rng = case.rng
    cycle = case.reset(0, 3)
    for path, step in enumerate(steps):
        cycle = case.setup(cycle, path, DELAY, step, 1, [], [])
        cycle = case.enable(cycle, path)

    # Line rate on every path, receive 0 to 3 cycles after its partner
    start = cycle + 2
    scenes = []
    for path in range(len(steps)):
        if kind == "noise":
            scene = cases.Noise(rng, samples, *level)
        else:
            scene = ThirdOrder(rng, samples, DELAY, TERM_RMS, TERM_NOISE)
        cases.drive_line(case, path, scene, start, samples, path, path + path % 4)
        scenes.append(scene)
    case.finish(0)

    run, trace = model.run(case.rows_for_model(), case.end, taps=cases.TAPS)
    return list(zip(steps, cases.drift_figures(trace, scenes)))


def main():
    parser = argparse.ArgumentParser(description="residual over receive power at steps 2^-0 to 2^-15")
    parser.add_argument("--samples", type=int, default=SAMPLES, help="sample pairs per path")
    parser.add_argument("--jobs", type=int, default=4, help="model runs side by side")
    parser.add_argument("--variant", choices=("model", "floor"), default="model",
                        help="floor: every truncation toward zero taken as a floor")
    args = parser.parse_args()

    groups = [list(range(first, first + 4)) for first in range(0, 16, 4)]
    jobs = [("noise", level, steps, args.samples, args.variant)
            for level in NOISE_LEVELS for steps in groups]
    jobs += [("third-order", (REFERENCE, TERM_NOISE), steps, args.samples, args.variant)
             for steps in groups]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(sweep, jobs, chunksize=1)

    # Noise alone within 3 dB above, a third-order term never above the input
    failed = 0
    count = 0
    worst = {}
    print("%-12s %9s %6s %3s %10s" % ("receive", "reference", "noise", "k", "dB"))
    for (kind, level, _, _, _), figures in zip(jobs, results):
        limit = LIMIT_DB if kind == "noise" else 0.0
        for step, figure in figures:
            verdict = "" if figure <= limit else "  over %+.1f dB" % limit
            failed += bool(verdict)
            count += 1
            print("%-12s %9.0f %6.0f %3d %+10.2f%s" % (kind, level[0], level[1], step, figure, verdict))
            if (kind, level) not in worst or figure > worst[kind, level][1]:
                worst[kind, level] = (step, figure)

    print()
    print("%-12s %9s %6s %10s %3s" % ("receive", "reference", "noise", "worst dB", "k"))
    for (kind, level), (step, figure) in worst.items():
        print("%-12s %9.0f %6.0f %+10.2f %3d" % (kind, level[0], level[1], figure, step))
    print("STEP SWEEP %s: %d of %d figures over their limit"
          % ("FAIL" if failed else "PASS", failed, count))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
