#!/usr/bin/env python3
from collections import deque
from functools import lru_cache

from ztd_tables import LPS_RANGE, NEXT_LPS, NEXT_MPS

SIZE = 32
NODES = 256
BEATS = 256
CONTEXTS = 21

CTX_SIG = 0
CTX_SIGN = 6
CTX_REFINE_FIRST = 7
CTX_REFINE_LATER = 8
CTX_SET = 9
CTX_CHILD = 15

PKT_SEGMENT = 1
PKT_CONFIG = 2
PKT_SCENE_END = 3

FLAG_UNKNOWN = 0
FLAG_REJECTED = 1
FLAG_EMPTY_SEGMENT = 2
FLAG_LONG_PACKET = 3

RESET_LEVELS = 5
RESET_PLANES = 15


# BLOCK GEOMETRY

class Geometry:
    def __init__(self, levels):
        if not 1 <= levels <= 5:
            raise ValueError(f"levels {levels} out of range")
        self.levels = levels
        n = SIZE >> levels
        self.low_size = n

        self.level = [0] * (SIZE * SIZE)
        for r in range(SIZE):
            for c in range(SIZE):
                self.level[SIZE * r + c] = level_of(r, c, levels)

        self.low_band = [SIZE * r + c for r in range(n) for c in range(n)]

        # Node index 16 r + c, children as flat positions 32 r + c
        self.children = []
        self.node_of = [-1] * (SIZE * SIZE)
        for node in range(NODES):
            r, c = node >> 4, node & 15
            self.node_of[SIZE * r + c] = node
            if r < n and c < n:
                cells = [(r, c + n), (r + n, c), (r + n, c + n)]
            else:
                cells = [(2 * r, 2 * c), (2 * r, 2 * c + 1), (2 * r + 1, 2 * c), (2 * r + 1, 2 * c + 1)]
            self.children.append([SIZE * cr + cc for cr, cc in cells])

        self.child_mask = []
        for node in range(NODES):
            mask = 0
            for k, x in enumerate(self.children[node]):
                if self.node_of[x] >= 0:
                    mask |= 1 << k
            self.child_mask.append(mask)

        # Nodes ordered so that every node comes after all of its children
        order = []
        seen = [False] * NODES

        def visit(node):
            seen[node] = True
            for x in self.children[node]:
                child = self.node_of[x]
                if child >= 0 and not seen[child]:
                    visit(child)
            order.append(node)

        for node in range(NODES):
            if not seen[node]:
                visit(node)
        self.bottom_up = order


def level_of(r, c, levels):
    n = SIZE >> levels
    if r < n and c < n:
        return 0
    m = max(r, c)
    for k in range(1, levels + 1):
        if (SIZE >> k) <= m < (SIZE >> (k - 1)):
            return k
    raise AssertionError("position outside the block")


@lru_cache(maxsize=None)
def geometry(levels):
    return Geometry(levels)


# ARITHMETIC CODER

class ArithmeticDecoder:
    def __init__(self, words):
        self.words = list(words)
        self.position = 0
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.next_bit()

    def next_bit(self):
        index = self.position >> 5
        bit = 0
        if index < len(self.words):
            bit = (self.words[index] >> (31 - (self.position & 31))) & 1
        self.position += 1
        return bit

    def code(self, ctx, truth=0):
        s = self.state[ctx]
        mps = self.mps[ctx]
        rlps = LPS_RANGE[s][(self.range >> 6) & 3]
        rmps = self.range - rlps
        if self.offset >= rmps:
            bin_value = 1 - mps
            self.offset -= rmps
            self.range = rlps
            if s == 0:
                self.mps[ctx] = 1 - mps
            self.state[ctx] = NEXT_LPS[s]
        else:
            bin_value = mps
            self.range = rmps
            self.state[ctx] = NEXT_MPS[s]
        # The offset register is nine bits wide. Only a corrupt payload brings the offset up to the
        # range, and the bit shifted out is then dropped as in the decoder.
        while self.range < 256:
            self.range <<= 1
            self.offset = ((self.offset << 1) | self.next_bit()) & 0x1FF
        return bin_value


class ArithmeticEncoder:
    def __init__(self):
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first_bit = True
        self.bits = []

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def code(self, ctx, truth):
        s = self.state[ctx]
        mps = self.mps[ctx]
        rlps = LPS_RANGE[s][(self.range >> 6) & 3]
        self.range -= rlps
        if truth != mps:
            self.low += self.range
            self.range = rlps
            if s == 0:
                self.mps[ctx] = 1 - mps
            self.state[ctx] = NEXT_LPS[s]
        else:
            self.state[ctx] = NEXT_MPS[s]
        self.renormalize()
        return truth

    def finish(self):
        # Shrink the interval to two so that the final low with a stop bit lies inside it
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)
        return pack_bits(self.bits)


def pack_bits(bits):
    words = []
    for start in range(0, len(bits), 32):
        chunk = bits[start:start + 32]
        word = 0
        for bit in chunk:
            word = (word << 1) | bit
        words.append(word << (32 - len(chunk)))
    return words


# CODING ORDER

class BlockStats:
    def __init__(self):
        self.decisions = 0
        self.list_writes = 0
        self.list_reads = 0
        self.max_list = 0
        self.max_stack = 0
        self.trace = None

    def as_dict(self):
        result = {
            "decisions": self.decisions,
            "list_writes": self.list_writes,
            "list_reads": self.list_reads,
            "max_list": self.max_list,
            "max_stack": self.max_stack,
        }
        if self.trace is not None:
            result["trace"] = self.trace
        return result


def code_block(coder, levels, planes, truth_mag, truth_sign, trace=False, truncation=0):
    """Walk one block in coding order, taking every bin from coder.code(ctx, truth)."""
    if not 1 <= planes <= 15:
        raise ValueError(f"planes {planes} out of range")
    if not 0 <= truncation <= 15:
        raise ValueError(f"truncation {truncation} out of range")
    geo = geometry(levels)
    level = geo.level
    children = geo.children
    node_of = geo.node_of
    child_mask = geo.child_mask

    # Largest magnitude below each node, for the set decisions
    below = [0] * NODES
    for node in geo.bottom_up:
        top = 0
        for x in children[node]:
            top = max(top, truth_mag[x])
            child = node_of[x]
            if child >= 0:
                top = max(top, below[child])
        below[node] = top

    mag = [0] * (SIZE * SIZE)
    sign = [0] * (SIZE * SIZE)
    split = [False] * NODES

    # Bank contents. A write whose magnitude has a one below the truncation plane is dropped, as
    # at the bank's decode write enable, while the walk goes on with the decoded values.
    bank_mag = [0] * (SIZE * SIZE)
    bank_sign = [0] * (SIZE * SIZE)
    dropped_bits = (1 << truncation) - 1

    def write(x):
        if mag[x] & dropped_bits == 0:
            bank_mag[x] = mag[x]
            bank_sign[x] = sign[x]

    stats = BlockStats()
    if trace:
        stats.trace = []

    def decide(ctx, truth):
        value = coder.code(ctx, truth)
        stats.decisions += 1
        if trace:
            stats.trace.append((ctx, value))
        return value

    # Entries are (node, mask), and a mask of None marks a ROOT entry
    entries = deque((node_of[x], None) for x in geo.low_band)
    stats.max_list = len(entries)

    def push_tail(entry):
        entries.append(entry)
        stats.list_writes += 1
        stats.max_list = max(stats.max_list, len(entries))

    def split_node(node, b, depth):
        split[node] = True
        for x in children[node]:
            if decide(CTX_CHILD + level[x], (truth_mag[x] >> b) & 1):
                mag[x] = 1 << b
                sign[x] = decide(CTX_SIGN, truth_sign[x])
                write(x)
        mask = child_mask[node]
        if mask:
            stats.max_stack = max(stats.max_stack, depth + 1)
            process_group(node, mask, b, depth + 1)

    def process_group(node, mask, b, depth):
        for k, x in enumerate(children[node]):
            if mask >> k & 1:
                child = node_of[x]
                if decide(CTX_SET + level[x], 1 if below[child] >> b else 0):
                    mask &= ~(1 << k)
                    split_node(child, b, depth)
        if mask:
            push_tail((node, mask))

    for b in range(planes - 1, -1, -1):
        # Coefficient pass
        tested = list(geo.low_band)
        for node in range(NODES):
            if split[node]:
                tested.extend(children[node])
        for x in tested:
            if mag[x] == 0:
                if decide(CTX_SIG + level[x], (truth_mag[x] >> b) & 1):
                    mag[x] = 1 << b
                    sign[x] = decide(CTX_SIGN, truth_sign[x])
                    write(x)
            else:
                ctx = CTX_REFINE_FIRST if mag[x] < (1 << (b + 2)) else CTX_REFINE_LATER
                mag[x] |= decide(ctx, (truth_mag[x] >> b) & 1) << b
                write(x)

        # List pass
        for _ in range(len(entries)):
            node, mask = entries.popleft()
            stats.list_reads += 1
            if mask is None:
                root = SIZE * (node >> 4) + (node & 15)
                if decide(CTX_SET + level[root], 1 if below[node] >> b else 0):
                    split_node(node, b, 0)
                else:
                    push_tail((node, None))
            else:
                process_group(node, mask, b, 0)

    # Half step of the output merger
    half_step = (1 << truncation) >> 1
    coeffs = [[0] * SIZE for _ in range(SIZE)]
    for pos in range(SIZE * SIZE):
        value = bank_mag[pos]
        if value:
            value |= half_step
        coeffs[pos >> 5][pos & 31] = -value if bank_sign[pos] and value else value
    return coeffs, stats


def truncate_coefficient(value, truncation):
    """Coefficient sent for a fully decoded value at a truncation of that many planes."""
    if truncation == 0:
        return value
    magnitude = abs(value) >> truncation
    if magnitude == 0:
        return 0
    magnitude = (magnitude << truncation) + (1 << (truncation - 1))
    return -magnitude if value < 0 else magnitude


def truncate_block(coeffs, truncation):
    return [[truncate_coefficient(value, truncation) for value in row] for row in coeffs]


def check_block(coeffs, planes):
    if len(coeffs) != SIZE or any(len(row) != SIZE for row in coeffs):
        raise ValueError("a block is 32 x 32 coefficients")
    limit = 1 << planes
    for row in coeffs:
        for value in row:
            if abs(value) >= limit:
                raise ValueError(f"coefficient {value} needs more than {planes} planes")


def encode_block(coeffs, levels, planes, with_stats=False):
    """Code a block of signed coefficients and return the payload as 32-bit words."""
    check_block(coeffs, planes)
    truth_mag = [abs(coeffs[pos >> 5][pos & 31]) for pos in range(SIZE * SIZE)]
    truth_sign = [1 if coeffs[pos >> 5][pos & 31] < 0 else 0 for pos in range(SIZE * SIZE)]
    encoder = ArithmeticEncoder()
    _, stats = code_block(encoder, levels, planes, truth_mag, truth_sign)
    words = encoder.finish()
    if with_stats:
        return words, stats.as_dict()
    return words


def decode_block(payload_words, levels, planes, trace=False, truncation=0):
    """Decode one block. Returns the signed coefficients and the statistics dictionary."""
    zeros = [0] * (SIZE * SIZE)
    decoder = ArithmeticDecoder(payload_words)
    coeffs, stats = code_block(decoder, levels, planes, zeros, zeros, trace, truncation)
    result = stats.as_dict()
    result["bits_read"] = decoder.position
    return coeffs, result


# COEFFICIENT AND BEAT FORMAT

def coefficient_word(value):
    if abs(value) >= 1 << 15:
        raise ValueError(f"coefficient {value} out of range")
    return (0x8000 if value < 0 else 0) | abs(value)


def coefficient_value(word):
    magnitude = word & 0x7FFF
    return -magnitude if word & 0x8000 else magnitude


def block_beats(tag, coeffs):
    """Return the 256 output beats of a block as (tuser, tdata, tlast)."""
    beats = []
    for i in range(BEATS):
        row = i >> 3
        column = 4 * (i & 7)
        data = 0
        for j in range(4):
            data |= coefficient_word(coeffs[row][column + j]) << (16 * j)
        beats.append(((tag << 8) | i, data, 1 if i == BEATS - 1 else 0))
    return beats


# PACKETS

def segment_packet(tag, payload):
    return [(PKT_SEGMENT << 28) | ((tag & 0xFFFF) << 12)] + list(payload)


def config_packet(levels, planes, enables, truncation=0, extra_words=0):
    word = (PKT_CONFIG << 28) | ((levels & 7) << 25) | ((planes & 15) << 21)
    word |= ((enables & 31) << 16) | ((truncation & 15) << 12)
    return [word] + [0] * extra_words


def scene_end_packet(extra_words=0):
    return [PKT_SCENE_END << 28] + [0] * extra_words


def unknown_packet(kind, words):
    return [(kind & 15) << 28] + list(words)


# STREAM

class StreamResult:
    def __init__(self):
        self.blocks = []
        self.decisions = 0
        self.flags = 0
        self.irq = 0

    def status_word(self):
        return (self.irq << 4) | self.flags


def run_stream(packets, lanes=5):
    """Expected output of the decoder for a list of packets sent after reset."""
    if not 1 <= lanes <= 5:
        raise ValueError(f"lanes {lanes} out of range")
    levels = RESET_LEVELS
    planes = RESET_PLANES
    truncation = 0
    enables = (1 << lanes) - 1
    flags = 0
    scene_done = False
    result = StreamResult()
    tags = set()

    for packet in packets:
        if not packet:
            raise ValueError("a packet has at least one word")
        head = packet[0]
        kind = head >> 28

        if kind == PKT_SEGMENT:
            tag = (head >> 12) & 0xFFFF
            if tag in tags:
                raise ValueError(f"tag {tag:#06x} used twice")
            tags.add(tag)
            payload = packet[1:]
            if not payload:
                flags |= 1 << FLAG_EMPTY_SEGMENT
            coeffs, stats = decode_block(payload, levels, planes, truncation=truncation)
            result.blocks.append((tag, block_beats(tag, coeffs)))
            result.decisions += stats["decisions"]

        elif kind == PKT_CONFIG:
            new_levels = (head >> 25) & 7
            new_planes = (head >> 21) & 15
            new_enables = (head >> 16) & 31 & ((1 << lanes) - 1)
            new_truncation = (head >> 12) & 15
            if 1 <= new_levels <= 5 and 1 <= new_planes <= 15 and new_enables:
                levels, planes, enables = new_levels, new_planes, new_enables
                truncation = new_truncation
                flags = 0
                scene_done = False
            else:
                flags |= 1 << FLAG_REJECTED
            # The extra words are dropped after the configuration is applied, so the flag survives its clear
            if len(packet) > 1:
                flags |= 1 << FLAG_LONG_PACKET

        elif kind == PKT_SCENE_END:
            scene_done = True
            if len(packet) > 1:
                flags |= 1 << FLAG_LONG_PACKET

        else:
            flags |= 1 << FLAG_UNKNOWN

    result.flags = flags
    result.irq = 1 if flags or scene_done else 0
    return result
