#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

from ztd_model import (SIZE, config_packet, decode_block, encode_block, geometry, run_stream,
                       scene_end_packet, segment_packet, truncate_block, unknown_packet)

SEGMENT_WORDS = 64
WORKLOAD_LEVELS = 4
WORKLOAD_PLANES = 12
WORKLOAD_DECISIONS = (3500, 4000)


# BLOCK DATA

def wavelet_block(rng, levels, planes, scale, decay, zero_fraction):
    """Laplacian magnitudes whose scale falls by decay for each finer level, with many zeros."""
    geo = geometry(levels)
    top = (1 << planes) - 1
    block = [[0] * SIZE for _ in range(SIZE)]
    for pos in range(SIZE * SIZE):
        level = geo.level[pos]
        if level == 0:
            level_scale = 4 * scale
        else:
            if rng.random() < zero_fraction:
                continue
            level_scale = scale * decay ** (levels - level)
        magnitude = min(top, int(rng.expovariate(1.0) * level_scale))
        if magnitude and rng.random() < 0.5:
            magnitude = -magnitude
        block[pos >> 5][pos & 31] = magnitude
    return block


def uniform_block(rng, planes, density):
    block = [[0] * SIZE for _ in range(SIZE)]
    for r in range(SIZE):
        for c in range(SIZE):
            if rng.random() < density:
                magnitude = rng.randrange(1, 1 << planes)
                block[r][c] = -magnitude if rng.random() < 0.5 else magnitude
    return block


def spread_block(rng, planes, count):
    """Nonzero coefficients whose bit lengths are spread evenly over every plane."""
    block = [[0] * SIZE for _ in range(SIZE)]
    for _ in range(count):
        bits = rng.randrange(1, planes + 1)
        magnitude = rng.randrange(1 << (bits - 1), 1 << bits)
        block[rng.randrange(SIZE)][rng.randrange(SIZE)] = -magnitude if rng.random() < 0.5 else magnitude
    return block


def single_block(r, c, value):
    block = [[0] * SIZE for _ in range(SIZE)]
    block[r][c] = value
    return block


def workload_block(rng):
    """Draw blocks until one fills a 64-word segment with the wanted decision count."""
    low, high = WORKLOAD_DECISIONS
    while True:
        block = wavelet_block(rng, WORKLOAD_LEVELS, WORKLOAD_PLANES, 512, 0.35, 0.9)
        payload, stats = encode_block(block, WORKLOAD_LEVELS, WORKLOAD_PLANES, with_stats=True)
        if len(payload) < SEGMENT_WORDS and low <= stats["decisions"] <= high:
            return block, payload


def flip_signs(rng, block):
    return [[-v if v and rng.random() < 0.5 else v for v in row] for row in block]


# CASE BUILDER

class Case:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.all_lanes = (1 << lanes) - 1
        self.rng = random.Random(f"{name}-{seed}")
        self.packets = []
        self.tag_count = 0
        self.tag_base = self.rng.randrange(1 << 16)
        self.levels = 5
        self.planes = 15
        self.truncation = 0
        self.checks = []

    def next_tag(self):
        # An odd step visits every 16-bit value once, so tags stay unique
        tag = (self.tag_base + 0x9E37 * self.tag_count) & 0xFFFF
        self.tag_count += 1
        return tag

    def configure(self, levels, planes, enables=None, extra_words=0, truncation=0):
        if enables is None:
            enables = self.all_lanes
        self.packets.append(config_packet(levels, planes, enables, truncation, extra_words))
        if 1 <= levels <= 5 and 1 <= planes <= 15 and enables & self.all_lanes:
            self.levels = levels
            self.planes = planes
            self.truncation = truncation

    def segment(self, block, pad_to=None, payload=None):
        """Send a block coded with the configuration in force and check that it decodes back."""
        if payload is None:
            payload = encode_block(block, self.levels, self.planes)
        if pad_to is not None:
            if len(payload) > pad_to:
                raise ValueError(f"{self.name}: payload of {len(payload)} words exceeds {pad_to}")
            payload = payload + [0] * (pad_to - len(payload))
        tag = self.next_tag()
        self.packets.append(segment_packet(tag, payload))
        if block is not None:
            self.checks.append((tag, truncate_block(block, self.truncation)))
        return tag

    def raw_segment(self, payload):
        tag = self.next_tag()
        self.packets.append(segment_packet(tag, payload))
        return tag

    def packet(self, words):
        self.packets.append(list(words))


def write_case(case, out_dir):
    result = run_stream(case.packets, case.lanes)
    blocks = dict(result.blocks)
    for tag, block in case.checks:
        if decoded_block(blocks[tag]) != block:
            raise AssertionError(f"{case.name}: block {tag:#06x} does not decode back")

    input_lines = []
    for packet in case.packets:
        for index, word in enumerate(packet):
            last = 1 if index == len(packet) - 1 else 0
            input_lines.append(f"{(last << 32) | word:09x}")

    output_lines = []
    for _, beats in result.blocks:
        for tuser, tdata, tlast in beats:
            output_lines.append(f"{(tlast << 88) | (tuser << 64) | tdata:023x}")

    length_lines = [
        f"{len(input_lines):08x}",
        f"{len(output_lines):08x}",
        f"{result.decisions:08x}",
        f"{result.status_word():08x}",
    ]

    for suffix, lines in (("in", input_lines), ("out", output_lines), ("len", length_lines)):
        (out_dir / f"{case.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
    return result, len(input_lines)


def decoded_block(beats):
    block = [[0] * SIZE for _ in range(SIZE)]
    for tuser, tdata, _ in beats:
        i = tuser & 0xFF
        for j in range(4):
            word = (tdata >> (16 * j)) & 0xFFFF
            magnitude = word & 0x7FFF
            block[i >> 3][4 * (i & 7) + j] = -magnitude if word & 0x8000 else magnitude
    return block


# CASES

def case_workload(case):
    case.configure(WORKLOAD_LEVELS, WORKLOAD_PLANES)
    case.segment_decisions = []
    for _ in range(8 * case.lanes):
        block, payload = workload_block(case.rng)
        case.segment(block, pad_to=SEGMENT_WORDS - 1, payload=payload)
        _, stats = decode_block(payload, WORKLOAD_LEVELS, WORKLOAD_PLANES)
        case.segment_decisions.append(stats["decisions"])
    case.packet(scene_end_packet())


def case_small(case):
    for levels, planes in ((1, 2), (2, 4), (3, 5), (4, 6), (5, 7), (5, 3)):
        case.configure(levels, planes)
        for _ in range(2):
            case.segment(wavelet_block(case.rng, levels, planes, 1 << (planes - 2), 0.3, 0.9))


def case_config_change(case):
    settings = ((3, 8), (5, 10), (2, 6), (4, 9))
    for index, (levels, planes) in enumerate(settings):
        case.configure(levels, planes)
        for _ in range(case.lanes + 1):
            case.segment(wavelet_block(case.rng, levels, planes, 1 << (planes - 3), 0.35, 0.85))
        if index == 1:
            case.packet(scene_end_packet())


def case_errors(case):
    def good():
        case.segment(wavelet_block(case.rng, case.levels, case.planes, 1 << (case.planes - 2), 0.3, 0.9))

    case.configure(3, 6)
    good()

    # Unknown packets
    case.packet(unknown_packet(0, []))
    good()
    case.packet(unknown_packet(9, [case.rng.getrandbits(32) for _ in range(4)]))
    good()

    # Rejected configurations keep L = 3 and P = 6
    rejected = [(3, 6, 0)]
    if case.lanes < 5:
        rejected.append((3, 6, 0x1F & ~case.all_lanes))
    rejected += [(0, 6, case.all_lanes), (6, 6, case.all_lanes), (7, 6, case.all_lanes),
                 (3, 0, case.all_lanes)]
    for levels, planes, enables in rejected:
        case.configure(levels, planes, enables)
        good()

    # Accepted configuration with an extra word clears flags 0 and 1
    case.configure(2, 5, extra_words=1)
    good()
    good()

    case.raw_segment([])
    good()
    case.packet(scene_end_packet(extra_words=2))
    good()
    case.packet(unknown_packet(15, [case.rng.getrandbits(32)]))
    good()


def case_long(case):
    case.configure(5, 15)
    scale = 16.0
    for low, high in ((100, 115), (116, 130), (131, 145), (146, 160)):
        while True:
            block = wavelet_block(case.rng, 5, 15, scale, 0.5, 0.0)
            payload = encode_block(block, 5, 15)
            if len(payload) < low - 1:
                scale *= 1.05
            elif len(payload) > high - 1:
                scale /= 1.03
            else:
                break
        case.segment(block, payload=payload)


def case_lane_pairs(case):
    case.configure(3, 5)
    base = wavelet_block(case.rng, 3, 5, 8, 0.3, 0.9)

    # Sign flips change the data but never the decision count
    blocks = [flip_signs(case.rng, base) for _ in range(case.lanes * (case.lanes + 1))]
    payloads = [encode_block(block, 3, 5) for block in blocks]
    words = max(len(payload) for payload in payloads)
    for block, payload in zip(blocks, payloads):
        case.segment(block, pad_to=words, payload=payload)


def case_single_root(case):
    case.configure(5, 15)
    case.segment(single_block(0, 0, -0x6D3B))
    case.segment(single_block(0, 1, 0x4001))
    case.segment(single_block(1, 1, 0x7FFF))
    case.segment(single_block(31, 31, 1))
    case.segment(single_block(0, 0, 0))
    case.configure(5, 3)
    case.segment(single_block(1, 0, 4))
    case.segment(single_block(0, 0, 5))
    case.configure(5, 10)
    for _ in range(3):
        case.segment(wavelet_block(case.rng, 5, 10, 1 << 7, 0.4, 0.5))


def case_first_packet(case):
    for _ in range(2):
        case.segment(wavelet_block(case.rng, 5, 15, 1 << 10, 0.3, 0.9))


def case_first_rejected(case):
    case.configure(3, 8, 0)
    case.segment(wavelet_block(case.rng, 5, 15, 1 << 10, 0.3, 0.9))


def case_short_payload(case):
    case.configure(4, 10)
    block = wavelet_block(case.rng, 4, 10, 1 << 8, 0.35, 0.8)
    payload = encode_block(block, 4, 10)
    case.segment(None, payload=payload[:len(payload) // 2])
    case.segment(None, payload=payload[:1])
    case.segment(block, payload=payload)


def case_long_payload(case):
    case.configure(4, 10)
    for extra in (1, 20):
        block = wavelet_block(case.rng, 4, 10, 1 << 8, 0.35, 0.8)
        payload = encode_block(block, 4, 10)
        payload += [case.rng.getrandbits(32) for _ in range(extra)]
        case.segment(block, payload=payload)


def case_reset(case):
    # Default configuration only, so a resend after reset decodes the same blocks
    for index in range(2 * case.lanes):
        planes = 15 if index % 2 == 0 else 12
        block = wavelet_block(case.rng, 5, planes, 1 << (planes - 3), 0.4, 0.7)
        case.segment(block)


# TRUNCATION CASES

def case_eco_field(case):
    # The same ordinary blocks with the truncation field at 0, then at 1
    for levels, planes, scale in ((4, 12, 512), (2, 6, 4)):
        blocks = [wavelet_block(case.rng, levels, planes, scale, 0.35, 0.85) for _ in range(case.lanes + 1)]
        for truncation in (0, 1):
            case.configure(levels, planes, truncation=truncation)
            for block in blocks:
                case.segment(block)


def case_eco_sweep(case):
    # The first blocks go without a configuration, so they rely on reset to clear the field
    for truncation in range(16):
        levels = 1 + truncation % 5
        if truncation:
            case.configure(levels, 15, truncation=truncation)
        for _ in range(2):
            case.segment(spread_block(case.rng, 15, 40))
    case.configure(3, 15)
    case.segment(spread_block(case.rng, 15, 40))


def case_eco_config(case):
    def blocks(count=case.lanes + 1):
        for _ in range(count):
            case.segment(wavelet_block(case.rng, case.levels, case.planes, 1 << (case.planes - 3), 0.35, 0.85))

    case.configure(3, 8, truncation=2)
    blocks()

    # Rejected configurations keep the truncation in force
    case.configure(0, 8, truncation=0)
    blocks(2)
    case.configure(5, 10, truncation=10)
    blocks()
    case.configure(2, 6, truncation=15)
    blocks()
    case.configure(4, 9)
    blocks()
    case.configure(4, 9, enables=0, truncation=7)
    blocks(2)

    # An accepted two-word configuration sets the field as well
    case.configure(3, 5, extra_words=1, truncation=9)
    blocks(2)
    case.configure(1, 4, truncation=3)
    blocks()
    case.packet(scene_end_packet())
    case.configure(4, 12, truncation=5)
    blocks()


def case_eco_clear(case):
    # One lane at a time, and a configuration before every segment, so that each segment waits
    # until the block before it has left. The lane then decodes it into its other bank while the
    # bank just drained clears for 512 cycles, and the decode starts within about 150 cycles of
    # the clear. A block at T = 0 or 2 fills its bank with large magnitudes. The block behind it
    # has T of P, 15 or P - 1, so its writes are dropped from its first or second plane on, for
    # several thousand cycles and over most of the clear. The next block decodes into the bank that
    # was cleared, and the sparse blocks at the end leave most coefficients at 0, so magnitudes
    # left by a stopped clear would show.
    dense = (4, 10, 1 << 7, 0.4, 0.3)
    sparse = (4, 10, 4, 0.5, 0.9)
    order = ((0, dense), (10, dense), (0, dense), (15, dense), (2, dense), (9, dense),
             (0, sparse), (0, sparse))
    for lane in (0, case.lanes - 1):
        for truncation, shape in order if lane == 0 else order[:2] + order[-2:]:
            case.configure(4, 10, enables=1 << lane, truncation=truncation)
            case.segment(wavelet_block(case.rng, *shape))


def case_eco_deep(case):
    # A few coefficients in each block, so that their sets split down through every level
    for levels in (5, 4, 5, 3, 5):
        for truncation in (0, 8):
            case.configure(levels, 15, truncation=truncation)
            for _ in range(case.lanes):
                case.segment(spread_block(case.rng, 15, case.rng.randrange(1, 12)))


CASES = {
    "workload": case_workload,
    "small": case_small,
    "config_change": case_config_change,
    "errors": case_errors,
    "long": case_long,
    "lane_pairs": case_lane_pairs,
    "single_root": case_single_root,
    "first_packet": case_first_packet,
    "first_rejected": case_first_rejected,
    "short_payload": case_short_payload,
    "long_payload": case_long_payload,
    "reset": case_reset,
    "eco_field": case_eco_field,
    "eco_sweep": case_eco_sweep,
    "eco_config": case_eco_config,
    "eco_clear": case_eco_clear,
    "eco_deep": case_eco_deep,
}


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=5)
    parser.add_argument("--out", type=Path, default=root / "tests" / "cases")
    parser.add_argument("--seed", default="1")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    if not 3 <= args.lanes <= 5:
        parser.error("lanes must be 3 to 5")
    args.out.mkdir(parents=True, exist_ok=True)

    for name in args.cases:
        case = Case(name, args.lanes, args.seed)
        CASES[name](case)
        result, words = write_case(case, args.out)
        print(f"{name:15s} {words:5d} words {len(result.blocks):3d} blocks "
              f"{result.decisions:7d} decisions status {result.status_word():02x}")
        if name == "workload":
            counts = case.segment_decisions
            print(f"{'':15s} decisions per segment: min {min(counts)} mean {sum(counts) / len(counts):.0f} "
                  f"max {max(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
