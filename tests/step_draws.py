#!/usr/bin/env python3
# Recovery after a phase step of 35 to 45 degrees in the reference model over random draws
#
# Run it in the tree of the revision to be measured: revision A's in the
# project root, revision B's in its patched copy (build/revb/src).
#
#   python3 tests/step_draws.py residual [DRAWS [FIRST_SEED]]
#       a constant residual carrier drawn within 1.5 kHz, the step at block 30
#   python3 tests/step_draws.py drift [DRAWS [FIRST_SEED]]
#       revision B only: a drift from 0 to 8 kHz (or -8 kHz) over blocks 0 to
#       191 that then holds, the step at block 216
#
# Each draw takes its residual, its step (35 to 45 degrees, either way), its
# carrier phase and its start offset (within 3 degrees) from its seed.
# FREQ_GAIN is 20 where the revision has it, PHASE_GAIN 240, at 20 dB. A block
# is wrong with more than 8 label errors, judged in the quarter-turn frame of
# the last 36 blocks, and blocks are counted from 2 x 6E blocks after the step.

import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
from false_lock_draws import BAD_BLOCK, block_errors  # noqa: E402

model = gen_cases.model
WORKERS = 4
SPAN = 24
PROFILES = {
    # name: (step block, blocks in all)
    "residual": (30, 230),
    "drift": (216, 336),
}


def case_for(profile, seed):
    step, blocks = PROFILES[profile]
    rng = random.Random(seed)
    residual_hz = rng.uniform(-1500.0, 1500.0)
    step_deg = rng.uniform(35.0, 45.0) * rng.choice((-1, 1))
    case = {
        "seed": seed, "blocks": blocks, "scale": 96, "ring_ratio": 95, "snr_db": 20.0,
        "carrier_deg": rng.uniform(-180.0, 180.0), "frequency_hz": residual_hz,
        "start_offset_deg": rng.uniform(-3.0, 3.0),
        "channels": [{"channel": gen_cases.CHANNEL_FLAT, "start": 0, "block": 0, "phase_gain": 240, "freq_gain": 20}],
        "phase_step": (128 * step, step_deg),
    }
    if profile == "drift":
        case["frequency_hz"] = 0.0
        case["frequency_ramp"] = (128 * 192, 8000.0 if seed % 2 == 0 else -8000.0)
    return case


def run(draw):
    profile, seed = draw
    case = case_for(profile, seed)
    step, blocks = PROFILES[profile]
    built = gen_cases.build(case)
    stream = model.run_stream_detail(built["pairs"], built["loads"])
    if len(stream.slips) != blocks:
        raise RuntimeError("seed %d: %d blocks decided, not %d" % (seed, len(stream.slips), blocks))
    frames = [block_errors(built["outputs"], built["truth"], blocks, t) for t in range(4)]
    errors = min(frames, key=lambda e: sum(e[blocks - 36:]))
    wrong = [(n, errors[n]) for n in range(step + 2 * SPAN, blocks) if errors[n] > BAD_BLOCK]
    return seed, case["frequency_hz"], case["phase_step"][1], wrong


def main(argv):
    if len(argv) < 2 or argv[1] not in PROFILES or len(argv) > 4:
        print("usage: step_draws.py residual|drift [DRAWS [FIRST_SEED]]")
        return 2
    profile = argv[1]
    draws = int(argv[2]) if len(argv) > 2 else 400
    first = int(argv[3]) if len(argv) > 3 else 5000
    # the drift needs the frequency loop and the generator's drifting carrier
    if profile == "drift" and not hasattr(model, "slip_frequency"):
        print("step_draws: this tree's model has no frequency loop, so it cannot follow the drift")
        return 2
    step, blocks = PROFILES[profile]
    print("step_draws: %d draws of the %s profile, seeds %d to %d, on %d workers" % (
        draws, profile, first, first + draws - 1, WORKERS), flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run, [(profile, seed) for seed in range(first, first + draws)])

    late = [r for r in results if r[3]]
    for after in (2 * SPAN, 3 * SPAN, 4 * SPAN):
        count = sum(1 for r in results if any(n >= step + after for n, _ in r[3]))
        print("step_draws: %d of %d draws with a wrong block from %d blocks after the step" % (
            count, draws, after))
    latest = max((n - step for r in late for n, _ in r[3]), default=None)
    print("step_draws: %d with one such block, %d with two or more; latest wrong block %s" % (
        sum(1 for r in late if len(r[3]) == 1), sum(1 for r in late if len(r[3]) > 1),
        "none" if latest is None else "%d blocks after the step" % latest))
    steps = [abs(r[2]) for r in late]
    if steps:
        print("step_draws: their steps lie from %.1f to %.1f degrees" % (min(steps), max(steps)))
    for seed, residual_hz, step_deg, wrong in late:
        print("  seed %d, residual %.0f Hz, step %.1f degrees: %s" % (
            seed, residual_hz, step_deg, ", ".join("block %d (%d errors)" % w for w in wrong)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
