import random
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import ztd_model as model  # noqa: E402


def random_block(rng, planes, density):
    block = [[0] * 32 for _ in range(32)]
    for r in range(32):
        for c in range(32):
            if rng.random() < density:
                magnitude = rng.randrange(1, 1 << planes)
                block[r][c] = -magnitude if rng.random() < 0.5 else magnitude
    return block


def sparse_block(rng, planes):
    """Few large values and many small ones, so that sets split at every plane."""
    block = [[0] * 32 for _ in range(32)]
    for _ in range(rng.randrange(1, 40)):
        bits = rng.randrange(1, planes + 1)
        magnitude = rng.randrange(1 << (bits - 1), 1 << bits)
        block[rng.randrange(32)][rng.randrange(32)] = -magnitude if rng.random() < 0.5 else magnitude
    return block


def single_block(r, c, value):
    block = [[0] * 32 for _ in range(32)]
    block[r][c] = value
    return block


def round_trip(block, levels, planes):
    payload, encoded = model.encode_block(block, levels, planes, with_stats=True)
    decoded, stats = model.decode_block(payload, levels, planes)
    assert decoded == block
    assert stats["decisions"] == encoded["decisions"]
    return payload, stats


# TABLES

def test_tables_are_current(tmp_path):
    python_file = tmp_path / "ztd_tables.py"
    sv_file = tmp_path / "ztd_prob_table.sv"
    subprocess.run([sys.executable, str(HERE / "gen_tables.py"), "--python", str(python_file),
                    "--sv", str(sv_file)], check=True)
    assert python_file.read_text() == (HERE / "ztd_tables.py").read_text()
    assert sv_file.read_text() == (HERE.parent / "rtl" / "ztd_prob_table.sv").read_text()


def test_table_ranges():
    from ztd_tables import LPS_RANGE, LPS_SHIFT, NEXT_LPS, NEXT_MPS
    for s in range(64):
        for q in range(4):
            # An LPS range below the smallest range of its quadrant keeps the MPS range positive
            assert 6 <= LPS_RANGE[s][q] < 256 + 64 * q
            assert 256 <= LPS_RANGE[s][q] << LPS_SHIFT[s][q] < 512
        assert 0 <= NEXT_LPS[s] <= s
        assert NEXT_MPS[s] <= 62
    assert 63 not in NEXT_MPS and 63 not in NEXT_LPS


# ROUND TRIP

@pytest.mark.parametrize("levels", [1, 2, 3, 4, 5])
@pytest.mark.parametrize("planes", [1, 2, 5, 9, 15])
def test_round_trip_random(levels, planes):
    rng = random.Random(1000 * levels + planes)
    for density in (0.02, 0.2, 0.7):
        round_trip(random_block(rng, planes, density), levels, planes)
    for _ in range(3):
        round_trip(sparse_block(rng, planes), levels, planes)


@pytest.mark.parametrize("levels", [1, 2, 3, 4, 5])
def test_single_coefficient_in_coarsest_band(levels):
    n = 32 >> levels
    for r, c in ((0, 0), (n - 1, n - 1), (0, n), (n, 0), (2 * n - 1, 2 * n - 1)):
        for value in (0x7FFF, -0x4000, 0x5555, -1, 4):
            round_trip(single_block(r, c, value), levels, 15)


def test_child_of_split_root_is_found_in_the_same_plane():
    payload, _ = round_trip(single_block(1, 0, 4), 5, 3)
    decoded, _ = model.decode_block(payload, 5, 3)
    assert decoded[1][0] == 4


def test_all_zero_block():
    _, stats = round_trip(single_block(0, 0, 0), 5, 15)
    assert stats["decisions"] == 2 * 15


def test_encoder_rejects_coefficient_above_planes():
    with pytest.raises(ValueError):
        model.encode_block(single_block(3, 3, 8), 3, 3)


# LIST AND STACK BOUNDS

@pytest.mark.parametrize("levels", [1, 2, 3, 4, 5])
def test_list_bounds(levels):
    rng = random.Random(levels)
    for planes in (4, 12):
        for block in (random_block(rng, planes, 0.1), sparse_block(rng, planes), random_block(rng, planes, 1.0)):
            _, stats = round_trip(block, levels, planes)
            assert stats["list_writes"] <= stats["decisions"]
            assert stats["list_reads"] <= stats["decisions"]
            assert stats["max_list"] <= 256
            assert stats["max_stack"] <= max(levels - 1, 0)


@pytest.mark.parametrize("levels", [1, 3, 5])
def test_corrupt_payload_keeps_bounds(levels):
    rng = random.Random(77 + levels)
    for _ in range(10):
        payload = [rng.getrandbits(32) for _ in range(rng.randrange(0, 200))]
        coeffs, stats = model.decode_block(payload, levels, 15)
        assert stats["list_writes"] <= stats["decisions"]
        assert stats["max_list"] <= 256
        assert stats["max_stack"] <= levels - 1
        assert all(abs(v) < 1 << 15 for row in coeffs for v in row)


# PAYLOAD LENGTH

def test_truncated_payload_decodes_with_zeros():
    rng = random.Random(5)
    block = random_block(rng, 10, 0.3)
    payload = model.encode_block(block, 4, 10)
    for keep in (0, 1, len(payload) // 2, len(payload) - 1):
        short, _ = model.decode_block(payload[:keep], 4, 10)
        padded, _ = model.decode_block(payload[:keep] + [0] * (len(payload) - keep), 4, 10)
        assert short == padded


def test_over_long_payload_is_ignored():
    rng = random.Random(6)
    for levels in (2, 5):
        block = random_block(rng, 8, 0.3)
        payload = model.encode_block(block, levels, 8)
        for _ in range(20):
            extra = [rng.getrandbits(32) for _ in range(rng.randrange(1, 30))]
            decoded, _ = model.decode_block(payload + extra, levels, 8)
            assert decoded == block


def test_last_bits_are_self_terminating():
    """Any bits after the encoder's stop bit, not only zeros, decode the same block."""
    rng = random.Random(8)
    for _ in range(20):
        block = sparse_block(rng, 6)
        payload = model.encode_block(block, 3, 6)
        last = payload[-1]
        assert last != 0
        free_bits = (last & -last).bit_length() - 1
        noisy = payload[:-1] + [last | (rng.getrandbits(32) & ((1 << free_bits) - 1))]
        noisy += [rng.getrandbits(32) for _ in range(3)]
        decoded, _ = model.decode_block(noisy, 3, 6)
        assert decoded == block


# TRACE AND FORMAT

def test_trace_matches_decisions():
    rng = random.Random(9)
    block = random_block(rng, 7, 0.2)
    payload = model.encode_block(block, 4, 7)
    _, stats = model.decode_block(payload, 4, 7, trace=True)
    assert len(stats["trace"]) == stats["decisions"]
    assert all(0 <= ctx < 21 and bin_value in (0, 1) for ctx, bin_value in stats["trace"])


def test_coefficient_word():
    for value in (0, 1, -1, 0x7FFF, -0x7FFF, 1234, -4321):
        word = model.coefficient_word(value)
        assert word >> 16 == 0
        assert model.coefficient_value(word) == value
    assert model.coefficient_word(-5) == 0x8005


def test_beat_layout():
    block = [[(r * 32 + c) % 300 - 150 for c in range(32)] for r in range(32)]
    beats = model.block_beats(0xBEEF, block)
    assert len(beats) == 256
    tuser, tdata, tlast = beats[9]
    assert tuser == 0xBEEF09 and tlast == 0
    assert model.coefficient_value(tdata >> 16 & 0xFFFF) == block[1][5]
    assert beats[255][2] == 1


# STREAM

def small_segment(tag, levels=5, planes=15):
    return model.segment_packet(tag, model.encode_block(single_block(0, 0, 3), levels, planes))


def test_stream_flags():
    cases = [
        ([model.unknown_packet(0, [])], 0x11),
        ([model.unknown_packet(7, [1, 2, 3])], 0x11),
        ([model.config_packet(3, 4, 0)], 0x12),
        ([model.config_packet(0, 4, 31)], 0x12),
        ([model.config_packet(6, 4, 31)], 0x12),
        ([model.config_packet(3, 0, 31)], 0x12),
        ([model.segment_packet(1, [])], 0x14),
        ([model.scene_end_packet(1)], 0x18),
        ([model.scene_end_packet()], 0x10),
        ([model.scene_end_packet(), model.config_packet(2, 3, 1)], 0x00),
        ([model.unknown_packet(4, []), model.config_packet(2, 3, 1)], 0x00),
        ([model.config_packet(2, 3, 1, extra_words=1)], 0x18),
    ]
    for packets, status in cases:
        assert model.run_stream(packets, 5).status_word() == status


def test_enables_at_or_above_lanes_are_rejected():
    assert model.run_stream([model.config_packet(3, 4, 0b11000)], 3).status_word() == 0x12
    assert model.run_stream([model.config_packet(3, 4, 0b11000)], 5).status_word() == 0x00


def test_stream_uses_configuration_in_force():
    block = single_block(0, 0, 3)
    packets = [
        small_segment(1),
        model.config_packet(2, 3, 31),
        model.segment_packet(2, model.encode_block(block, 2, 3)),
        model.config_packet(1, 2, 0),
        model.segment_packet(3, model.encode_block(block, 2, 3)),
    ]
    result = model.run_stream(packets, 5)
    assert [tag for tag, _ in result.blocks] == [1, 2, 3]
    for _, beats in result.blocks:
        assert model.coefficient_value(beats[0][1] & 0xFFFF) == 3
    assert result.status_word() == 0x12


def test_empty_segment_decodes_from_zeros():
    result = model.run_stream([model.segment_packet(7, [])], 5)
    assert all(tdata == 0 for _, tdata, _ in result.blocks[0][1])


# TRUNCATION

def coded_block(rng, levels, planes):
    block = random_block(rng, planes, rng.choice((0.05, 0.3, 0.9)))
    return block, model.encode_block(block, levels, planes)


def test_truncation_zero_is_base():
    rng = random.Random(21)
    for levels, planes in ((1, 3), (3, 8), (5, 15)):
        _, payload = coded_block(rng, levels, planes)
        base, base_stats = model.decode_block(payload, levels, planes)
        same, same_stats = model.decode_block(payload, levels, planes, truncation=0)
        assert same == base
        assert same_stats == base_stats
    # Corrupt payloads too, since T = 0 must not change any decode
    for _ in range(5):
        payload = [rng.getrandbits(32) for _ in range(rng.randrange(1, 60))]
        assert model.decode_block(payload, 4, 12, truncation=0) == model.decode_block(payload, 4, 12)


def test_truncation_one_drops_plane_zero():
    values = {1: 0, -1: 0, 2: 3, -2: -3, 3: 3, 6: 7, -7: -7, 0x7FFE: 0x7FFF, -0x4000: -0x4001}
    for value, sent in values.items():
        block = single_block(0, 0, value)
        payload = model.encode_block(block, 5, 15)
        decoded, _ = model.decode_block(payload, 5, 15, truncation=1)
        assert decoded[0][0] == sent
        assert model.truncate_coefficient(value, 1) == sent
        assert all(v == 0 for r, row in enumerate(decoded) for c, v in enumerate(row) if (r, c) != (0, 0))


def test_truncation_of_every_plane_gives_zeros():
    rng = random.Random(22)
    for levels, planes in ((2, 1), (4, 6), (5, 15)):
        block, payload = coded_block(rng, levels, planes)
        assert any(v for row in block for v in row)
        for truncation in range(planes, 16):
            decoded, _ = model.decode_block(payload, levels, planes, truncation=truncation)
            assert all(v == 0 for row in decoded for v in row)
            beats = model.block_beats(1, decoded)
            assert all(tdata == 0 for _, tdata, _ in beats)


def test_truncation_formula_on_random_blocks():
    """Dropping the bank writes of the low planes is truncating the full decode plus half a step."""
    rng = random.Random(23)
    for _ in range(40):
        levels = rng.randrange(1, 6)
        planes = rng.randrange(1, 16)
        truncation = rng.randrange(0, 16)
        if rng.random() < 0.5:
            block = sparse_block(rng, planes)
        else:
            block = random_block(rng, planes, rng.choice((0.05, 0.3, 0.9)))
        payload = model.encode_block(block, levels, planes)
        full, full_stats = model.decode_block(payload, levels, planes)
        cut, cut_stats = model.decode_block(payload, levels, planes, truncation=truncation)
        assert full == block
        assert cut == model.truncate_block(full, truncation)
        assert cut_stats["decisions"] == full_stats["decisions"]
        for value, sent in zip((v for row in full for v in row), (v for row in cut for v in row)):
            if truncation and sent:
                step = 1 << truncation
                assert abs(sent) % step == step >> 1
                assert (sent < 0) == (value < 0)
                assert abs(value) - abs(sent) in range(-(step >> 1), step >> 1)

    # Payloads that no encoder wrote
    for _ in range(10):
        levels = rng.randrange(1, 6)
        truncation = rng.randrange(1, 16)
        payload = [rng.getrandbits(32) for _ in range(rng.randrange(0, 80))]
        full, _ = model.decode_block(payload, levels, 15)
        cut, _ = model.decode_block(payload, levels, 15, truncation=truncation)
        assert cut == model.truncate_block(full, truncation)


def test_truncation_field_follows_accepted_configuration():
    block = single_block(0, 0, 0x1234)
    payload = model.encode_block(block, 5, 15)

    def stream(*configs):
        packets = []
        for tag, config in enumerate(configs):
            packets.append(config)
            packets.append(model.segment_packet(tag, payload))
        result = model.run_stream(packets, 5)
        return [model.coefficient_value(beats[0][1] & 0xFFFF) for _, beats in result.blocks], result

    values, result = stream(model.config_packet(5, 15, 31, truncation=4),
                            model.config_packet(0, 15, 31, truncation=9),
                            model.config_packet(5, 15, 0, truncation=0),
                            model.config_packet(5, 15, 31, truncation=15),
                            model.config_packet(5, 15, 31, truncation=8, extra_words=1),
                            model.config_packet(5, 15, 31))
    assert values == [0x1238, 0x1238, 0x1238, 0, 0x1280, 0x1234]
    assert result.status_word() == 0x00
    assert model.config_packet(1, 1, 1, truncation=15)[0] & 0xF000 == 0xF000


def test_truncation_resets_to_zero():
    payload = model.encode_block(single_block(0, 0, -0x155), 5, 15)
    result = model.run_stream([model.segment_packet(3, payload)], 5)
    assert model.coefficient_word(-0x155) == result.blocks[0][1][0][1] & 0xFFFF
