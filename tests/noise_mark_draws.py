#!/usr/bin/env python3
# Revision B's chains at a low signal-to-noise ratio beyond 2 kHz in the reference model
#
# Run it in revision B's patched copy (build/revb/src).
#
#   python3 tests/noise_mark_draws.py SNR_DB HZ [DRAWS [FIRST_SEED]]
#
# Each draw drifts the residual carrier from 0 to HZ (positive for even
# seeds, negative for odd ones) over blocks 0 to 191 and then holds it, for
# 400 blocks, with the signal present throughout. The fields are those of
# the loss draws: a flat channel, PHASE_GAIN 240 and FREQ_GAIN 20. The
# script counts the blocks that count as noise (N = 1), the blocks that the
# false-lock test marks, and the lost blocks from block 48. A block is lost
# with more than 64 of its 128 labels wrong in every quarter-turn frame,
# because at 12 dB a block that decodes has about 20 wrong, and the stream's
# frame can move by a quarter turn there.

import inspect
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
from false_lock_draws import block_errors  # noqa: E402

model = gen_cases.model
WORKERS = 4
BLOCKS = 400
FIRST_COUNTED = 48
LOST_BLOCK = 64


def case_for(seed, snr_db, hz):
    return {
        "seed": seed, "blocks": BLOCKS, "scale": 96, "ring_ratio": 95, "snr_db": snr_db,
        "carrier_deg": 47.0, "frequency_hz": 0.0, "start_offset_deg": 2.0,
        "frequency_ramp": (128 * 192, hz if seed % 2 == 0 else -hz),
        "channels": [{"channel": gen_cases.CHANNEL_FLAT, "start": 0, "block": 0, "phase_gain": 240, "freq_gain": 20}],
    }


def run(draw):
    seed, snr_db, hz = draw
    built = gen_cases.build(case_for(seed, snr_db, hz))
    if len(built["outputs"]) != 128 * BLOCKS:
        raise RuntimeError("seed %d: %d outputs, not %d" % (seed, len(built["outputs"]), 128 * BLOCKS))
    stream = model.run_stream_detail(built["pairs"], built["loads"])
    if stream.outputs != built["outputs"]:
        raise RuntimeError("seed %d: the second run differs from the generator's" % seed)
    frames = [block_errors(built["outputs"], built["truth"], BLOCKS, t) for t in range(4)]
    wrong = [n for n in range(FIRST_COUNTED, BLOCKS) if min(frame[n] for frame in frames) > LOST_BLOCK]
    noise = sum(1 for absent in stream.absent if absent)
    marked = sum(1 for slip in stream.slips if slip)
    return seed, noise, marked, wrong


def main(argv):
    if len(argv) < 3 or len(argv) > 5:
        print("usage: noise_mark_draws.py SNR_DB HZ [DRAWS [FIRST_SEED]]")
        return 2
    snr_db = float(argv[1])
    hz = float(argv[2])
    draws = int(argv[3]) if len(argv) > 3 else 12
    first = int(argv[4]) if len(argv) > 4 else 4000

    # refuse revision A's generator, which has no drifting carrier
    if "frequency_ramp" not in inspect.getsource(gen_cases.build):
        print("noise_mark_draws: this tree's generator has no drifting carrier")
        return 2
    print("noise_mark_draws: %d draws of %d blocks at %.0f dB, residual drifting to %.0f Hz by block 192, "
          "seeds %d to %d, on %d workers" % (draws, BLOCKS, snr_db, hz, first, first + draws - 1, WORKERS),
          flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run, [(seed, snr_db, hz) for seed in range(first, first + draws)])

    # report the totals and each draw with a wrong block
    print("noise_mark_draws: %d blocks count as noise, %d marked, %d lost from block %d in %d draws" % (
        sum(r[1] for r in results), sum(r[2] for r in results), sum(len(r[3]) for r in results),
        FIRST_COUNTED, sum(1 for r in results if r[3])))
    for seed, noise, marked, wrong in results:
        if wrong:
            print("  seed %d: %d noise, %d marked, %d lost, first %d, last %d" % (
                seed, noise, marked, len(wrong), wrong[0], wrong[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
