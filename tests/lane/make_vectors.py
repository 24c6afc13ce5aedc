import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_cases import single_block, wavelet_block, workload_block  # noqa: E402
from ztd_model import coefficient_word, decode_block, encode_block  # noqa: E402

SEGMENT_WORDS = 64


def random_segment(rng):
    """Random payload bits: many significant sets, every level and plane count, any length."""
    levels = rng.randint(1, 5)
    planes = rng.randint(1, 15)
    words = rng.choice([1, 2, 3, rng.randint(4, SEGMENT_WORDS), SEGMENT_WORDS,
                        rng.randint(SEGMENT_WORDS + 1, 90)])
    payload = [rng.getrandbits(32) for _ in range(words - 1)]
    # An encoder never starts the offset at 510 or 511, and the model does not keep such an
    # offset to nine bits, so these payloads are left out.
    while payload and payload[0] >> 23 >= 510:
        payload[0] = rng.getrandbits(32)
    return levels, planes, payload


def wavelet_segment(rng):
    levels = rng.randint(1, 5)
    planes = rng.randint(6, 15)
    block = wavelet_block(rng, levels, planes, rng.choice([8, 64, 512]), 0.35, rng.choice([0.5, 0.9]))
    return levels, planes, encode_block(block, levels, planes)


def workload_segment(rng):
    _, payload = workload_block(rng)
    return 4, 12, payload + [0] * (SEGMENT_WORDS - 1 - len(payload))


def single_segment(rng):
    planes = rng.randint(1, 15)
    value = rng.randrange(1, 1 << planes) * rng.choice([1, -1])
    block = single_block(0, 0, value)
    return 5, planes, encode_block(block, 5, planes)


KINDS = {
    "random": random_segment,
    "wavelet": wavelet_segment,
    "workload": workload_segment,
    "single": single_segment,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=12)
    parser.add_argument("--kind", default="mixed", choices=["mixed"] + sorted(KINDS))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    words_out, info_out, trace_out, beats_out = [], [], [], []
    for s in range(args.segments):
        kind = args.kind if args.kind != "mixed" else rng.choice(sorted(KINDS))
        levels, planes, payload = KINDS[kind](rng)
        coeffs, stats = decode_block(payload, levels, planes, trace=True)
        header = (1 << 28) | ((0x100 + s) << 12)
        segment = [header] + payload
        for i, word in enumerate(segment):
            words_out.append("%09x" % (((i == len(segment) - 1) << 32) | word))
        trace = stats["trace"]
        info_out.append("%016x" % ((levels << 60) | (planes << 56) | (len(segment) << 32) | len(trace)))
        trace_out += ["%02x" % ((ctx << 1) | value) for ctx, value in trace]
        for i in range(256):
            row, col = i >> 3, 4 * (i & 7)
            beat = sum(coefficient_word(coeffs[row][col + j]) << (16 * j) for j in range(4))
            beats_out.append("%016x" % beat)
    for name, lines in (("words", words_out), ("info", info_out), ("trace", trace_out), ("beats", beats_out)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (args.segments, len(words_out), len(trace_out)))


if __name__ == "__main__":
    main()
