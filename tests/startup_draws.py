#!/usr/bin/env python3
# Start-up within the documented window in the reference model over random draws
#
# Run it in the tree of the revision to be measured: revision A's in the
# project root, revision B's in its patched copy (build/revb/src).
#
#   python3 tests/startup_draws.py PROFILE [DRAWS [FIRST_SEED [FREQ_GAIN]]]
#       window: a constant residual carrier drawn evenly within 1.5 kHz,
#               60 blocks
#       wide:   the same within 2 kHz
#       drift:  a residual drawn within 1.5 kHz at symbol 0 that drifts by
#               1 kHz per 3072 symbols (either way) for 200 blocks
#
# Each draw takes its residual, its INITIAL_PHASE p and its carrier phase
# from its seed. The carrier phase is drawn evenly over the offsets from
# p x 360/256 that lie within 10 degrees of it both at symbol 0 and at the
# first symbol of block 23, which is the integration notes' requirement on
# the block upstream for the first 24 blocks. The fields are those of the
# start-up case: a flat channel, PHASE_GAIN 240, FREQ_GAIN 20 (or the one
# given) where the revision has it, at 20 dB. A block is lost with more than
# 8 label errors in block 0's quarter-turn frame, and blocks from block 24 on
# are counted. The script also gives how far the start phase of every
# counted block lies from the carrier at its step 0 (symbol 128n - 32),
# reduced to the nearest quarter turn, positive where the start is ahead.

import inspect
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
from false_lock_draws import BAD_BLOCK, block_errors  # noqa: E402

model = gen_cases.model
WORKERS = 4
BLOCKS = 60
FIRST_COUNTED = 24
WINDOW_DEG = 10.0
PROFILES = {
    # name: (largest residual at symbol 0 in Hz, drift in Hz per symbol, blocks)
    "window": (1500.0, 0.0, 60),
    "wide": (2000.0, 0.0, 60),
    "drift": (1500.0, 1000.0 / 3072, 200),
}

# Start phases of the blocks in a draw, recorded as the model starts them
_starts = []
_run_block = model.run_block


def _recording_run_block(*args, **kwargs):
    _starts.append(args[3])
    return _run_block(*args, **kwargs)


model.run_block = _recording_run_block


def carrier_deg(case, k):
    """The generator's carrier phase at symbol k, in degrees."""
    phase = case["carrier_deg"] + 360.0 * case["frequency_hz"] / gen_cases.SYMBOL_RATE * k
    if "frequency_ramp" in case:
        ramp_end, ramp_hz = case["frequency_ramp"]
        rate = (ramp_hz - case["frequency_hz"]) / ramp_end
        phase += 360.0 / gen_cases.SYMBOL_RATE * rate * k * k / 2
    return phase


def case_for(profile, seed, freq_gain):
    largest, rate, blocks = PROFILES[profile]
    rng = random.Random(seed)
    residual_hz = rng.uniform(-largest, largest)
    initial = rng.randrange(256)
    if rate:
        rate = rate * rng.choice((-1, 1))
    k23 = 128 * 23 - 32
    turn_23 = 360.0 / gen_cases.SYMBOL_RATE * (residual_hz * k23 + rate * k23 * k23 / 2)
    offset = rng.uniform(max(-WINDOW_DEG, -WINDOW_DEG - turn_23), min(WINDOW_DEG, WINDOW_DEG - turn_23))
    case = {
        "seed": seed, "blocks": blocks, "scale": 96, "ring_ratio": 95, "snr_db": 20.0,
        "carrier_deg": initial * 360.0 / 256 + offset, "frequency_hz": residual_hz,
        "start_offset_deg": offset,
        "channels": [{"channel": gen_cases.CHANNEL_FLAT, "start": 0, "block": 0, "phase_gain": 240,
                      "freq_gain": freq_gain}],
    }
    if rate:
        end = 128 * blocks + 32
        case["frequency_ramp"] = (end, residual_hz + rate * end)
    return initial, case


def run(draw):
    profile, seed, freq_gain = draw
    initial, case = case_for(profile, seed, freq_gain)
    blocks = case["blocks"]
    built = gen_cases.build(case)
    if built["loads"][0][1][15] != initial:
        raise RuntimeError("seed %d: INITIAL_PHASE %d loaded, not the drawn %d" % (
            seed, built["loads"][0][1][15], initial))
    del _starts[:]
    stream = model.run_stream_detail(built["pairs"], built["loads"])
    if stream.outputs != built["outputs"] or len(_starts) != blocks:
        raise RuntimeError("seed %d: the recorded run differs from the generator's" % seed)
    if len(built["outputs"]) != 128 * blocks:
        raise RuntimeError("seed %d: %d outputs, not %d" % (seed, len(built["outputs"]), 128 * blocks))
    errors = block_errors(built["outputs"], built["truth"], blocks)
    lost = [(n, errors[n]) for n in range(FIRST_COUNTED, blocks) if errors[n] > BAD_BLOCK]
    early = [n for n in range(FIRST_COUNTED) if errors[n] > BAD_BLOCK]
    # start phase against the carrier, to the nearest quarter turn
    misses = [(_starts[n] * 360.0 / 65536 - carrier_deg(case, 128 * n - 32) + 45.0) % 90.0 - 45.0
              for n in range(FIRST_COUNTED, blocks)]
    return seed, case["frequency_hz"], case["start_offset_deg"], lost, early, misses


def main(argv):
    if len(argv) < 2 or argv[1] not in PROFILES or len(argv) > 5:
        print("usage: startup_draws.py window|wide|drift [DRAWS [FIRST_SEED [FREQ_GAIN]]]")
        return 2
    profile = argv[1]
    draws = int(argv[2]) if len(argv) > 2 else 400
    first = int(argv[3]) if len(argv) > 3 else 7000
    freq_gain = int(argv[4]) if len(argv) > 4 else 20
    largest, rate, blocks = PROFILES[profile]
    # revision A's generator has no drifting carrier, and would give the drift
    # profile a constant residual that the start phases are not measured against
    if rate and "frequency_ramp" not in inspect.getsource(gen_cases.build):
        print("startup_draws: this tree's generator has no drifting carrier, so it cannot draw the drift profile")
        return 2
    print("startup_draws: %d draws of the %s profile (residual within %.0f Hz at symbol 0, drift %.0f Hz per "
          "3072 symbols, %d blocks), FREQ_GAIN %d, seeds %d to %d, on %d workers" % (
              draws, profile, largest, rate * 3072, blocks, freq_gain, first, first + draws - 1, WORKERS),
          flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run, [(profile, seed, freq_gain) for seed in range(first, first + draws)])

    lost = [r for r in results if r[3]]
    early = [r for r in results if r[4]]
    print("startup_draws: %d of %d starts lost a block among blocks %d to %d, %d blocks in all" % (
        len(lost), draws, FIRST_COUNTED, blocks - 1, sum(len(r[3]) for r in lost)))
    print("startup_draws: %d of %d starts lost a block among blocks 0 to %d" % (
        len(early), draws, FIRST_COUNTED - 1))
    # start phases of the second pass, and of the later passes where there are any
    for low, high in ((FIRST_COUNTED, 2 * FIRST_COUNTED - 1), (2 * FIRST_COUNTED, blocks - 1)):
        misses = [m for r in results for m in r[5][low - FIRST_COUNTED:high - FIRST_COUNTED + 1]]
        if low > high or not misses:
            continue
        print("startup_draws: start phase of blocks %d to %d against the carrier (ahead positive): mean %+.1f, "
              "mean size %.1f, largest size %.1f degrees" % (
                  low, high, sum(misses) / len(misses), sum(abs(m) for m in misses) / len(misses),
                  max(abs(m) for m in misses)))
    for seed, residual_hz, offset, wrong, _, _ in lost:
        print("  seed %d, residual %.0f Hz, carrier %+.1f degrees from INITIAL_PHASE at symbol 0: %s" % (
            seed, residual_hz, offset, ", ".join("block %d (%d errors)" % w for w in wrong)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
