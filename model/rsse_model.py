#!/usr/bin/env python3
# Sequence estimator reference model

import argparse
import os
import sys
import time

FIELD_NAMES = [
    "TAP0_I", "TAP0_Q", "TAP1_I", "TAP1_Q", "TAP2_I", "TAP2_Q",
    "TAP3_I", "TAP3_Q", "TAP4_I", "TAP4_Q", "H1_I", "H1_Q",
    "RING_RATIO", "PHASE_GAIN", "FREQ_GAIN", "INITIAL_PHASE",
]
FIELD_RESET = [64, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 95, 32, 0, 0]
SIGNED_FIELDS = 12

ENGINES = 4
STEPS = 192
WARMUP = 32
DECIDED = 128
TRACEBACK_END = 31
H1_SWITCH = 128
SLIP_STEP = 5461

SINQ = [
    0, 3, 6, 9, 13, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46,
    49, 52, 55, 58, 60, 63, 66, 68, 71, 74, 76, 79, 81, 84, 86, 88,
    91, 93, 95, 97, 99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 116, 117,
    118, 119, 121, 122, 122, 123, 124, 125, 126, 126, 127, 127, 127, 128, 128, 128,
    128,
]


def _sin8(k):
    if k < 64:
        return SINQ[k]
    if k < 128:
        return SINQ[128 - k]
    if k < 192:
        return -SINQ[k - 128]
    return -SINQ[256 - k]


SIN8 = [_sin8(k) for k in range(256)]
COS8 = [SIN8[(k + 64) % 256] for k in range(256)]

# outer points by subset, x = 1 to 3
OUTER = [
    [(93, 25), (-68, 68), (-25, -93)],
    [(68, 68), (-93, 25), (25, -93)],
    [(25, 93), (-93, -25), (68, -68)],
    [(-25, 93), (-68, -68), (93, -25)],
]
INNER_SIGNS = [(1, 1), (1, -1), (-1, -1), (-1, 1)]

ROTM = [4, 7, 5, 6, 8, 11, 9, 10, 12, 15, 13, 14, 0, 1, 2, 3]


def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def field_values(fields):
    """Return the 16 fields as integers, signed where the format is signed."""
    if len(fields) != 16:
        raise ValueError("a field set has 16 entries")
    return [to_signed8(v) if p < SIGNED_FIELDS else v & 0xFF for p, v in enumerate(fields)]


def field_bytes(fields):
    return [v & 0xFF for v in fields]


def constellation(ring_ratio):
    """Return the 16 points (ci, cq) indexed by label 4*s + x."""
    inner = ((ring_ratio & 0xFF) * 68 + 128) >> 8
    points = []
    for s in range(4):
        points.append((INNER_SIGNS[s][0] * inner, INNER_SIGNS[s][1] * inner))
        points.extend(OUTER[s])
    return points


def rotate_label(label, turns):
    for _ in range(turns % 4):
        label = ROTM[label]
    return label


def rotate_sample(zi, zq, turns):
    for _ in range(turns % 4):
        zi, zq = zq, -zi
    return zi, zq


# check the label map against the coordinates
for _ratio in (0, 95, 255):
    _points = constellation(_ratio)
    for _p in range(16):
        _i, _q = _points[_p]
        assert _points[ROTM[_p]] == (_q, -_i), "ROTM disagrees with the constellation"


# Prefilter

def prefilter(symbols, fields_by_block):
    """Filter symbols (list of (i, q)) with the taps of block floor((k+32)/128).

    fields_by_block is a list indexed by block number or a function of it.
    """
    fields_of = fields_by_block if callable(fields_by_block) else fields_by_block.__getitem__
    taps_cache = {}
    out = []
    history = [(0, 0)] * 5
    for k, (xi, xq) in enumerate(symbols):
        block = (k + 32) >> 7
        taps = taps_cache.get(block)
        if taps is None:
            values = field_values(fields_of(block))
            taps = [(values[2 * j], values[2 * j + 1]) for j in range(5)]
            taps_cache[block] = taps
        history = [(to_signed8(xi), to_signed8(xq))] + history[:4]
        acc_i = 0
        acc_q = 0
        for (ci, cq), (hi, hq) in zip(taps, history):
            acc_i += ci * hi - cq * hq
            acc_q += ci * hq + cq * hi
        out.append((sat8((acc_i + 32) >> 6), sat8((acc_q + 32) >> 6)))
    return out


# Trellis, traceback and re-tracking of one block

class BlockResult:
    """Everything one block produces.

    decisions[k][w] is (u, x) for step k. labels[k] holds L[k] for k = 31..159
    and samples[k] the cleaned (zi, zq) for k = 32..159 (None elsewhere).
    """

    def __init__(self):
        self.decisions = []
        self.labels = [None] * STEPS
        self.samples = [None] * STEPS
        self.th_s32 = None
        self.p32 = None
        self.p160 = None
        self.pf = None
        self.best_final = None
        self.slip = 0
        self.y = None

    def survivor_words(self):
        """Survivor memory words of steps 31..191 as written back by the traceback."""
        words = []
        for k in range(TRACEBACK_END, STEPS):
            yi, yq = self.y[k]
            word = ((yi & 0xFF) << 24) | ((yq & 0xFF) << 16)
            for w, (u, x) in enumerate(self.decisions[k]):
                word |= ((u << 2) | x) << (4 * w)
            if WARMUP <= k < WARMUP + DECIDED:
                word = (word & ~0xF) | self.labels[k]
            words.append(word)
        return words


def _best(metrics):
    best = 0
    for v in range(1, 4):
        if metrics[v] < metrics[best]:
            best = v
    return best


def _derotate(yi, yq, phase):
    t = phase >> 8
    c = COS8[t]
    s = SIN8[t]
    return (yi * c + yq * s + 64) >> 7, (yq * c - yi * s + 64) >> 7


def run_block(y192, fields, h1_next, th0):
    """Run one block of 192 prefiltered samples.

    fields are the block's own 16 fields, h1_next is (H1_I, H1_Q) of the next
    block (used at steps 128 to 191) and th0 the start phase.
    """
    if len(y192) != STEPS:
        raise ValueError("a block holds 192 samples")
    values = field_values(fields)
    h1_own = (values[10], values[11])
    h1_late = (to_signed8(h1_next[0]), to_signed8(h1_next[1]))
    gain = values[13]
    points = constellation(values[12])
    subset_points = [[(x, points[4 * w + x]) for x in range(4)] for w in range(4)]

    result = BlockResult()
    result.y = list(y192)
    metric = [0, 0, 0, 0]
    phase = [th0 & 0xFFFF] * 4
    last = [None, None, None, None]
    trellis_z = []
    trellis_th = []

    # forward pass
    for k in range(STEPS):
        yi, yq = y192[k]
        h1i, h1q = h1_own if k < H1_SWITCH else h1_late
        z_step = []
        branch = []
        for v in range(4):
            zi, zq = _derotate(yi, yq, phase[v])
            if last[v] is not None:
                ai, aq = points[last[v]]
                zi -= (h1i * ai - h1q * aq + 64) >> 7
                zq -= (h1i * aq + h1q * ai + 64) >> 7
            z_step.append((zi, zq))
            row = []
            for w in range(4):
                best_x = 0
                best_d = None
                best_c = None
                for x, (ci, cq) in subset_points[w]:
                    di = zi - ci
                    dq = zq - cq
                    d = di * di + dq * dq
                    if best_d is None or d < best_d:
                        best_d = d
                        best_x = x
                        best_c = (ci, cq)
                bm = best_d >> 4
                if bm > 4095:
                    bm = 4095
                row.append((bm, best_x, zq * best_c[0] - zi * best_c[1]))
            branch.append(row)

        new_metric = [0] * 4
        new_phase = [0] * 4
        new_last = [0] * 4
        decision = []
        for w in range(4):
            u = 0
            cost = metric[0] + branch[0][w][0]
            for v in range(1, 4):
                candidate = metric[v] + branch[v][w][0]
                if candidate < cost:
                    cost = candidate
                    u = v
            bm, x, error = branch[u][w]
            new_metric[w] = cost
            new_phase[w] = (phase[u] + ((error * gain + 1024) >> 11)) & 0xFFFF
            new_last[w] = 4 * w + x
            decision.append((u, x))
        metric, phase, last = new_metric, new_phase, new_last
        result.decisions.append(decision)
        trellis_z.append(z_step)
        trellis_th.append(list(phase))

        # phases at the block's shared symbols
        if k == WARMUP - 1:
            result.th_s32 = list(phase)
            result.p32 = phase[_best(metric)]
        elif k == WARMUP + DECIDED - 1:
            result.p160 = phase[_best(metric)]
    result.best_final = _best(metric)
    result.pf = phase[result.best_final]

    # traceback
    state = result.best_final
    for k in range(STEPS - 1, TRACEBACK_END - 1, -1):
        u, x = result.decisions[k][state]
        if k < WARMUP + DECIDED:
            result.labels[k] = 4 * state + x
        state = u

    # re-tracking along the decided labels
    previous = result.labels[TRACEBACK_END]
    th = result.th_s32[previous >> 2]
    inner = points[0][0]
    inner_error = 0
    inner_weight = 0
    for k in range(WARMUP, WARMUP + DECIDED):
        yi, yq = y192[k]
        h1i, h1q = h1_own if k < H1_SWITCH else h1_late
        zi, zq = _derotate(yi, yq, th)
        ai, aq = points[previous]
        zi -= (h1i * ai - h1q * aq + 64) >> 7
        zq -= (h1i * aq + h1q * ai + 64) >> 7
        label = result.labels[k]
        ci, cq = points[label]
        th = (th + (((zq * ci - zi * cq) * gain + 1024) >> 11)) & 0xFFFF
        assert (zi, zq) == trellis_z[k][previous >> 2], "re-tracking sample differs from the trellis"
        assert th == trellis_th[k][label >> 2], "re-tracking phase differs from the trellis"
        result.samples[k] = (zi, zq)
        previous = label

        # phase error of the inner points, in units of the inner coordinate
        if label & 3 == 0:
            sign_i, sign_q = INNER_SIGNS[label >> 2]
            inner_error += sign_i * zq - sign_q * zi
            inner_weight += inner

    # a mean inner error beyond a quarter of the inner radius marks a false lock
    if 2 * inner_error > inner_weight:
        result.slip = 1
    elif -2 * inner_error > inner_weight:
        result.slip = -1
    return result


# Stream of blocks

def fields_for_blocks(loads, count):
    """Expand loads [(block, fields), ...] into one field set per block 0..count-1."""
    ordered = sorted(loads, key=lambda load: load[0])
    if not ordered or ordered[0][0] != 0:
        raise ValueError("the first load must take effect at block 0")
    per_block = []
    index = 0
    for n in range(count):
        while index + 1 < len(ordered) and ordered[index + 1][0] <= n:
            index += 1
        per_block.append(field_bytes(ordered[index][1]))
    return per_block


class StreamResult:
    def __init__(self):
        self.outputs = []
        self.turns = []
        self.blocks = []
        self.aligned = []
        self.slips = []


def block_input(filtered, n):
    start = 128 * n - WARMUP
    return [filtered[k] if k >= 0 else (0, 0) for k in range(start, start + STEPS)]


def run_stream_detail(pairs, loads, engines=ENGINES, progress=None, keep_blocks=False):
    symbols = []
    for i0, q0, i1, q1 in pairs:
        symbols.append((to_signed8(i0), to_signed8(q0)))
        symbols.append((to_signed8(i1), to_signed8(q1)))
    count = (len(symbols) - 32) // 128
    if count < 1:
        raise ValueError("the stream is too short to decide one block")
    per_block = fields_for_blocks(loads, count + 2)
    filtered = prefilter(symbols, per_block)

    stream = StreamResult()
    span = 6 * engines
    turn = 0
    previous_p160 = None
    for n in range(count):
        values = field_values(per_block[n])
        if n < span:
            th0 = (values[15] << 8) & 0xFFFF
        else:
            th0 = (stream.aligned[n - span] + SLIP_STEP * stream.slips[n - span]) & 0xFFFF
        following = field_values(per_block[n + 1])
        block = run_block(block_input(filtered, n), per_block[n], (following[10], following[11]), th0)

        # quarter-turn alignment
        if n > 0:
            d = (previous_p160 - block.p32) & 0xFFFF
            turn = (turn + ((d + 8192) >> 14)) % 4
        previous_p160 = block.p160
        stream.turns.append(turn)
        stream.aligned.append((block.pf + 16384 * turn) & 0xFFFF)
        stream.slips.append(block.slip)

        for k in range(WARMUP, WARMUP + DECIDED):
            zi, zq = rotate_sample(*block.samples[k], turn)
            stream.outputs.append((rotate_label(block.labels[k], turn), sat8(zi), sat8(zq)))
        if keep_blocks:
            stream.blocks.append(block)
        if progress:
            progress(n, count)
    return stream


def run_stream(pairs, loads, engines=ENGINES, progress=None):
    """Return the output symbols (label, i, q) in order."""
    return run_stream_detail(pairs, loads, engines, progress).outputs


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write("// " + header + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def pack_input(pair):
    word = 0
    for value in pair:
        word = (word << 8) | (value & 0xFF)
    return word


def unpack_input(word):
    return tuple(to_signed8(word >> shift) for shift in (24, 16, 8, 0))


def pack_output(first, second):
    word = 0
    for label, i, q in (first, second):
        word = (word << 20) | ((label & 0xF) << 16) | ((i & 0xFF) << 8) | (q & 0xFF)
    return word


def unpack_output(word):
    symbols = []
    for shift in (20, 0):
        part = word >> shift
        symbols.append(((part >> 16) & 0xF, to_signed8(part >> 8), to_signed8(part)))
    return symbols


def pack_load(block, fields):
    word = block & 0xFFFF
    for p in range(15, -1, -1):
        word = (word << 8) | (fields[p] & 0xFF)
    return word


def unpack_load(word):
    return (word >> 128) & 0xFFFF, [(word >> (8 * p)) & 0xFF for p in range(16)]


def read_case(directory):
    case = {}
    case["meta"] = read_hex(os.path.join(directory, "meta.hex"))
    case["pairs"] = [unpack_input(w) for w in read_hex(os.path.join(directory, "input.hex"))]
    case["loads"] = [unpack_load(w) for w in read_hex(os.path.join(directory, "loads.hex"))]
    expected = []
    for word in read_hex(os.path.join(directory, "expected.hex")):
        expected.extend(unpack_output(word))
    case["expected"] = expected
    truth_path = os.path.join(directory, "truth.hex")
    case["truth"] = read_hex(truth_path) if os.path.exists(truth_path) else None
    return case


def check_case(directory, log=print):
    """Recompute a case and compare it with its expected outputs.

    Returns (mismatches, label errors against the truth or None, allowed errors).
    Label errors count from the block that meta word 6 gives.
    """
    name = os.path.basename(os.path.normpath(directory))
    case = read_case(directory)
    meta = case["meta"]
    if len(meta) != 8:
        raise ValueError("%s: meta.hex holds %d values, not 8" % (name, len(meta)))
    if meta[0] != len(case["pairs"]):
        raise ValueError("%s: meta gives %d input pairs, input.hex holds %d" % (name, meta[0], len(case["pairs"])))
    if meta[1] * 2 != len(case["expected"]):
        raise ValueError("%s: meta gives %d output pairs, expected.hex holds %d" % (name, meta[1], len(case["expected"]) // 2))
    if meta[2] != len(case["loads"]):
        raise ValueError("%s: meta gives %d loads, loads.hex holds %d" % (name, meta[2], len(case["loads"])))
    if len(case["pairs"]) * 2 != 128 * meta[5] + 32:
        raise ValueError("%s: %d input symbols do not decide exactly %d blocks" % (name, 2 * len(case["pairs"]), meta[5]))
    if meta[6] >= meta[5]:
        raise ValueError("%s: meta counts label errors from block %d of %d" % (name, meta[6], meta[5]))

    start = time.time()

    def progress(n, count):
        if (n + 1) % 50 == 0 or n + 1 == count:
            log("%s: block %d of %d, %.1f s" % (name, n + 1, count, time.time() - start))

    outputs = run_stream(case["pairs"], case["loads"], progress=progress)
    mismatches = 0
    if len(outputs) != len(case["expected"]):
        log("%s: model gives %d symbols, expected.hex %d" % (name, len(outputs), len(case["expected"])))
        mismatches += abs(len(outputs) - len(case["expected"]))
    for j, (got, want) in enumerate(zip(outputs, case["expected"])):
        if got != want:
            if mismatches < 10:
                log("%s: symbol %d (block %d) model %s, expected %s" % (name, j, j // 128, got, want))
            mismatches += 1

    # label errors count from the case's first counted block
    errors = None
    if case["truth"] is not None:
        if len(case["truth"]) != len(outputs):
            raise ValueError("%s: truth.hex holds %d symbols, not %d" % (name, len(case["truth"]), len(outputs)))
        counted = 128 * meta[6]
        errors = sum(1 for (label, _, _), truth in zip(outputs[counted:], case["truth"][counted:]) if label != truth)
    return mismatches, errors, meta[3]


def main():
    parser = argparse.ArgumentParser(description="Recompute a test case with the reference model.")
    parser.add_argument("--case", required=True, help="case directory holding meta.hex, input.hex, loads.hex, expected.hex")
    args = parser.parse_args()
    try:
        mismatches, errors, allowed = check_case(args.case)
    except (OSError, ValueError) as problem:
        print("ERROR: %s" % problem)
        return 2
    if errors is not None:
        print("label errors against the transmitted symbols: %d (allowed %d)" % (errors, allowed))
    if mismatches:
        print("FAIL: %d symbols differ from expected.hex" % mismatches)
        return 1
    print("PASS: every symbol matches expected.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
