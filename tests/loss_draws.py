#!/usr/bin/env python3
# Return after a loss of signal in the reference model over random draws
#
# Run it in the tree of the revision to be measured: revision A's in the
# project root, revision B's in its patched copy (build/revb/src).
#
#   python3 tests/loss_draws.py early|late|window HZ [DRAWS [FIRST_SEED]]
#       early:  noise alone in blocks 30 to 59, which begin in the second
#               pass after the core reset
#       late:   noise alone in blocks 130 to 159, with every chain running
#       window: noise alone in blocks 30 to 59 of 360, with the residual
#               and INITIAL_PHASE drawn
#
# In the early and late profiles each draw has a constant residual of HZ,
# positive for even seeds and negative for odd ones, and the carrier 2
# degrees from INITIAL_PHASE at symbol 0, as the loss draws of
# tests/frequency_draws.py. In the window profile each draw takes from its
# seed a constant residual drawn evenly within HZ either way, INITIAL_PHASE
# p from its 256 values, and the carrier at symbol 0 drawn evenly within 3
# degrees of p x 360/256. Every draw has PHASE_GAIN 240, FREQ_GAIN 20 where
# the revision has it, and 20 dB. A block is wrong with more than 8 label
# errors in the quarter-turn frame of the last 36 blocks, and blocks are
# counted from 48 blocks after the signal returns.

import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
from false_lock_draws import BAD_BLOCK, block_errors  # noqa: E402

WORKERS = 4
SPAN = 24
WINDOW_DEG = 3.0
PROFILES = {
    # name: (first block of noise alone, blocks of noise, blocks in all)
    "early": (30, 30, 200),
    "late": (130, 30, 300),
    "window": (30, 30, 360),
}


def case_for(profile, seed, hz):
    start, count, blocks = PROFILES[profile]
    initial = None
    residual_hz = hz if seed % 2 == 0 else -hz
    carrier_deg, offset = 30.0, 2.0
    if profile == "window":
        rng = random.Random(seed)
        residual_hz = rng.uniform(-hz, hz)
        initial = rng.randrange(256)
        offset = rng.uniform(-WINDOW_DEG, WINDOW_DEG)
        carrier_deg = initial * 360.0 / 256 + offset
    case = {
        "seed": seed, "blocks": blocks, "scale": 96, "ring_ratio": 95, "snr_db": 20.0,
        "carrier_deg": carrier_deg, "frequency_hz": residual_hz, "start_offset_deg": offset,
        "channels": [{"channel": gen_cases.CHANNEL_FLAT, "start": 0, "block": 0, "phase_gain": 240, "freq_gain": 20}],
        "silence": (128 * start, 128 * count),
    }
    return initial, case


def run(draw):
    profile, seed, hz = draw
    start, count, blocks = PROFILES[profile]
    initial, case = case_for(profile, seed, hz)
    built = gen_cases.build(case)
    if initial is not None and built["loads"][0][1][15] != initial:
        raise RuntimeError("seed %d: INITIAL_PHASE %d loaded, not the drawn %d" % (
            seed, built["loads"][0][1][15], initial))
    if len(built["outputs"]) != 128 * blocks:
        raise RuntimeError("seed %d: %d outputs, not %d" % (seed, len(built["outputs"]), 128 * blocks))
    tail = range(blocks - 36, blocks)
    frames = [block_errors(built["outputs"], built["truth"], blocks, t) for t in range(4)]
    errors = min(frames, key=lambda e: sum(e[n] for n in tail))
    first = start + count + 2 * SPAN
    return seed, case["frequency_hz"], [n for n in range(first, blocks) if errors[n] > BAD_BLOCK]


def main(argv):
    if len(argv) < 3 or argv[1] not in PROFILES or len(argv) > 5:
        print("usage: loss_draws.py early|late|window HZ [DRAWS [FIRST_SEED]]")
        return 2
    profile = argv[1]
    hz = float(argv[2])
    draws = int(argv[3]) if len(argv) > 3 else 400
    first = int(argv[4]) if len(argv) > 4 else 3000
    start, count, blocks = PROFILES[profile]
    print("loss_draws: %d draws of the %s profile (noise alone in blocks %d to %d of %d), residual %.0f Hz, "
          "seeds %d to %d, on %d workers" % (draws, profile, start, start + count - 1, blocks, hz, first,
                                             first + draws - 1, WORKERS), flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run, [(profile, seed, hz) for seed in range(first, first + draws)])
    late = [r for r in results if r[2]]
    print("loss_draws: %d of %d draws with a wrong block from block %d, %d wrong blocks in all" % (
        len(late), draws, start + count + 2 * SPAN, sum(len(r[2]) for r in late)))
    for seed, residual_hz, wrong in late:
        print("  seed %d, residual %.0f Hz: blocks %s" % (seed, residual_hz, ", ".join(str(n) for n in wrong)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
