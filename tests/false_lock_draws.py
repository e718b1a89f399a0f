#!/usr/bin/env python3
# False-lock figures of the reference model over random draws

import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402

model = gen_cases.model
WORKERS = 4
BAD_BLOCK = 8


def config(seed, blocks, frequency_hz, snr_db, carrier_deg=45.0, start_offset_deg=0.0, silence=None):
    result = {
        "seed": seed, "blocks": blocks, "scale": 96, "ring_ratio": 95, "snr_db": snr_db,
        "carrier_deg": carrier_deg, "frequency_hz": frequency_hz, "start_offset_deg": start_offset_deg,
        "channels": [{"channel": gen_cases.CHANNEL_FLAT, "start": 0, "block": 0, "phase_gain": 240}],
    }
    if silence:
        result["silence"] = silence
    return result


def block_errors(outputs, truth, blocks, turns=0):
    return [sum(1 for j in range(128 * n, 128 * n + 128)
                if outputs[j][0] != model.rotate_label(truth[j], turns)) for n in range(blocks)]


def run(draw):
    kind, seed, setting = draw
    if kind == "limit":
        case = config(seed, 400, -2000.0, 20.0)
    elif kind == "snr":
        case = config(seed, 400, 500.0, setting)
    else:
        case = config(seed, 200, 400.0, 20.0, carrier_deg=30.0, start_offset_deg=2.0, silence=(128 * 30, 128 * 30))
    built = gen_cases.build(case)
    stream = model.run_stream_detail(built["pairs"], built["loads"])
    marked = [n for n, slip in enumerate(stream.slips) if slip]
    blocks = case["blocks"]
    if kind == "loss":
        # judge the return in the one frame that the last 36 blocks take
        tail = range(blocks - 36, blocks)
        turns = min(range(4), key=lambda t: sum(block_errors(built["outputs"], built["truth"], blocks, t)[n]
                                                for n in tail))
        errors = block_errors(built["outputs"], built["truth"], blocks, turns)
        wrong = [n for n in range(60, blocks) if errors[n] > BAD_BLOCK]
    else:
        errors = block_errors(built["outputs"], built["truth"], blocks)
        wrong = [n for n in range(blocks) if errors[n] > BAD_BLOCK]
    return kind, seed, setting, marked, wrong


def main():
    draws = [("limit", 1000 + s, None) for s in range(60)]
    draws += [("snr", 1100 + s, snr) for snr in (12.0, 15.0, 17.0, 20.0) for s in range(3)]
    draws += [("loss", 1200 + s, None) for s in range(40)]
    print("false_lock_draws: %d draws on %d workers" % (len(draws), WORKERS), flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run, draws)

    # report the 2 kHz limit
    limit = [r for r in results if r[0] == "limit"]
    marked = sum(len(r[3]) for r in limit)
    wrong = sum(len(r[4]) for r in limit)
    unhealed = sum(1 for r in limit for n in r[4] if n + 24 in r[4])
    print("limit: %d blocks at -2 kHz, 20 dB: %d marked, %d wrong, %d wrong also in the chain's next block" % (
        400 * len(limit), marked, wrong, unhealed))

    # report marks in true lock
    for snr in (12.0, 15.0, 17.0, 20.0):
        rows = [r for r in results if r[0] == "snr" and r[2] == snr]
        print("snr: %d blocks at 500 Hz, %.0f dB: %d marked, %d wrong" % (
            400 * len(rows), snr, sum(len(r[3]) for r in rows), sum(len(r[4]) for r in rows)))

    # report the return after a loss of signal
    loss = [r for r in results if r[0] == "loss"]
    latest = max((max(r[4]) for r in loss if r[4]), default=None)
    print("loss: %d draws of 200 blocks, noise alone in blocks 30 to 59: latest wrong block %s, "
          "wrong blocks from block 108 on: %d" % (
              len(loss), "none" if latest is None else str(latest), sum(1 for r in loss for n in r[4] if n >= 108)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
