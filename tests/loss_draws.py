#!/usr/bin/env python3
# Return after a loss of signal in the reference model over random draws
#
# Run it in the tree of the revision to be measured: revision A's in the
# project root, revision B's in its patched copy (build/revb/src).
#
#   python3 tests/loss_draws.py early|late HZ [DRAWS [FIRST_SEED]]
#       early: noise alone in blocks 30 to 59, which begin in the second
#              pass after the core reset
#       late:  noise alone in blocks 130 to 159, with every chain running
#
# Each draw has a constant residual of HZ, positive for even seeds and
# negative for odd ones, the carrier 2 degrees from INITIAL_PHASE at symbol
# 0, PHASE_GAIN 240, FREQ_GAIN 20 where the revision has it, at 20 dB, as
# the loss draws of tests/frequency_draws.py. A block is wrong with more
# than 8 label errors in the quarter-turn frame of the last 36 blocks, and
# blocks are counted from 48 blocks after the signal returns.

import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
from false_lock_draws import BAD_BLOCK, block_errors  # noqa: E402

WORKERS = 4
SPAN = 24
PROFILES = {
    # name: (first block of noise alone, blocks of noise, blocks in all)
    "early": (30, 30, 200),
    "late": (130, 30, 300),
}


def case_for(profile, seed, hz):
    start, count, blocks = PROFILES[profile]
    return {
        "seed": seed, "blocks": blocks, "scale": 96, "ring_ratio": 95, "snr_db": 20.0,
        "carrier_deg": 30.0, "frequency_hz": hz if seed % 2 == 0 else -hz, "start_offset_deg": 2.0,
        "channels": [{"channel": gen_cases.CHANNEL_FLAT, "start": 0, "block": 0, "phase_gain": 240, "freq_gain": 20}],
        "silence": (128 * start, 128 * count),
    }


def run(draw):
    profile, seed, hz = draw
    start, count, blocks = PROFILES[profile]
    built = gen_cases.build(case_for(profile, seed, hz))
    if len(built["outputs"]) != 128 * blocks:
        raise RuntimeError("seed %d: %d outputs, not %d" % (seed, len(built["outputs"]), 128 * blocks))
    tail = range(blocks - 36, blocks)
    frames = [block_errors(built["outputs"], built["truth"], blocks, t) for t in range(4)]
    errors = min(frames, key=lambda e: sum(e[n] for n in tail))
    first = start + count + 2 * SPAN
    return seed, [n for n in range(first, blocks) if errors[n] > BAD_BLOCK]


def main(argv):
    if len(argv) < 3 or argv[1] not in PROFILES or len(argv) > 5:
        print("usage: loss_draws.py early|late HZ [DRAWS [FIRST_SEED]]")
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
    late = [r for r in results if r[1]]
    print("loss_draws: %d of %d draws with a wrong block from block %d, %d wrong blocks in all" % (
        len(late), draws, start + count + 2 * SPAN, sum(len(r[1]) for r in late)))
    for seed, wrong in late:
        print("  seed %d: blocks %s" % (seed, ", ".join(str(n) for n in wrong)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
