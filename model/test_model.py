#!/usr/bin/env python3
# ============================================================================
# test_model.py: self-checks of the reference model
# ============================================================================

import os
import random
import struct
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hge_model as hge

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def full_block():
    block = hge.Block()
    for address in range(0x800):
        block.load(address, 0)
    for address in range(0x800, 0xA00):
        block.load(address, (1 << 64) - 1)
    for address in range(0xA00, 0xA08):
        block.load(address, (1 << 64) - 1)
    return block


def float32_to_bf16(value):
    # Round to nearest even on the float32 bit pattern, exact while |S| < 2^24.
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    return (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


# ----------------------------------------------------------------------------
# Numbers
# ----------------------------------------------------------------------------

@check
def bf16_ties():
    assert hge.bf16_round(0x181) == 0x3940      # tie, even stays
    assert hge.bf16_round(0x183) == 0x3942      # tie, odd rounds up
    assert hge.bf16_round(0x1FF) == 0x3980      # tie carries into the exponent
    assert hge.bf16_round(-0x181) == 0xB940
    assert hge.bf16_round(0x182) == 0x3941      # exact
    assert hge.bf16_round(0x30200) == hge.bf16_round(0x30000)
    assert hge.bf16_round(0x30600) == hge.bf16_round(0x30800)
    assert hge.bf16_round(0x30201) == hge.bf16_round(0x30400)


@check
def bf16_limits():
    assert hge.bf16_round(0) == 0x0000
    assert hge.bf16_round(1) == 0x3500          # 2^-21
    assert hge.bf16_round(4096 * 229376) == 0x43E0
    assert hge.bf16_round(-4096 * 229376) == 0xC3E0
    assert hge.bf16_round(4096 * 512) == 0x3F80


@check
def bf16_against_float32():
    generator = random.Random(1)
    for _ in range(20000):
        total = generator.randint(-(1 << 24) + 1, (1 << 24) - 1) >> generator.randint(0, 23)
        if total == 0:
            continue
        assert hge.bf16_round(total) == float32_to_bf16(total * 2.0 ** -21), total


@check
def e4m3_decode():
    assert hge.e4m3_value(0x00) == 0
    assert hge.e4m3_value(0x80) == 0
    assert hge.e4m3_value(0x01) == 1
    assert hge.e4m3_value(0x87) == -7
    assert hge.e4m3_value(0x08) == 8
    assert hge.e4m3_value(0x38) == 512
    assert hge.e4m3_value(0x7E) == 229376
    assert hge.e4m3_value(0xFE) == -229376
    assert hge.e4m3_value(0x7F) is None
    assert hge.e4m3_value(0xFF) is None
    assert sum(1 for byte in range(256) if hge.e4m3_value(byte) is None) == 2


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

@check
def hash_constants_reduce():
    assert hge.PRIME_Y % 128 == 49
    assert hge.PRIME_Z % 128 == 21
    generator = random.Random(2)
    for _ in range(20000):
        xh, yh, zh = (generator.randrange(2048) for _ in range(3))
        assert hge.hashed_index(xh, yh, zh) == (xh ^ (49 * yh) ^ (21 * zh)) % 128


@check
def corners_in_eight_banks():
    generator = random.Random(3)
    edges = (0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF)
    for _ in range(3000):
        resolution = generator.choice((0, 1, 2, 9, 10, 4095, generator.randrange(4096)))
        point = tuple(generator.choice(edges) if generator.random() < 0.3 else generator.randrange(0x10000)
                      for _ in range(3))
        level = generator.randrange(8)
        corners = hge.level_corners(*point, resolution, level)
        assert sorted(bank for bank, _, _, _ in corners) == list(range(8))
        select = hge.bank_select(*point, resolution)
        assert all(corners[d][0] == d ^ select for d in range(8))
        assert all(word >> 5 == level for _, word, _, _ in corners)


@check
def dense_index_bound():
    top = 0
    edges = (0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF)
    for resolution in range(10):
        for x in edges:
            for y in edges:
                for z in edges:
                    for _, word, lane, _ in hge.level_corners(x, y, z, resolution, 0):
                        top = max(top, (word << 2) | lane)
    assert top == 124


@check
def weights_bounded():
    generator = random.Random(4)
    assert hge.corner_weights(0, 0, 0) == [4096, 0, 0, 0, 0, 0, 0, 0]
    for _ in range(20000):
        weights = hge.corner_weights(*(generator.randrange(4096) for _ in range(3)))
        assert all(0 <= weight <= 4096 for weight in weights)
        assert sum(weights) <= 4096


# ----------------------------------------------------------------------------
# Cull, tables and output
# ----------------------------------------------------------------------------

@check
def brick_rule():
    block = full_block()
    brick_a = (2, 2, 2)            # parity 0
    brick_b = (3, 2, 2)            # parity 1, shares a face with A
    brick_c = (2, 4, 2)            # parity 0, not adjacent to A
    brick_d = (5, 5, 5)            # parity 1, coarse bit cleared
    block.load(hge.fine_load_address(brick_c), 0)
    plane = (1 << 64) - 1
    block.load(hge.COARSE_BASE | 5, plane & ~(1 << ((5 << 3) | 5)))

    def point(brick):
        return tuple(axis << 13 for axis in brick)

    lanes = [hge.pack_lane(*point(brick), tag) for tag, brick in enumerate((brick_d, brick_a, brick_b, brick_c))]
    result, samples = block.batch(hge.pack_batch(lanes))
    assert result.present == [0, 1, 2, 3]
    assert result.coarse_culled == [0]
    assert result.errors == [3]
    assert result.survivors == [1, 2, 3]
    assert [tag for tag, _ in samples] == [1, 2, 3]
    assert block.read(hge.REG_BRICK_ERRORS) == 1
    assert block.read(hge.REG_CANDIDATES) == 4
    assert block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_BRICK_ERROR

    # the same lanes with C first: C is the reference and A the error
    lanes = [lanes[0], lanes[3], lanes[2], lanes[1]]
    result, _ = block.batch(hge.pack_batch(lanes))
    assert result.fine_culled == [1] and result.errors == [3]


@check
def reference_is_first_candidate():
    block = full_block()
    brick = (1, 1, 1)
    cell = (1 << 13) | (1 << 11)
    block.load(hge.fine_load_address(brick), 1 << hge.fine_bit_index((1, 1, 1)))
    lanes = [0, hge.pack_lane(cell, cell, cell, 7), hge.pack_lane(1 << 13, 1 << 13, 1 << 13, 8), 0]
    result, _ = block.batch(hge.pack_batch(lanes))
    assert result.survivors == [1] and result.fine_culled == [2] and not result.errors


@check
def load_map_and_true_write():
    tables = hge.TableState()
    assert tables.load(0x7FF, 5) == "feature" and tables.feature[7][0xFF] == 5
    assert tables.load(0x9FF, 6) == "fine" and tables.fine[1][0xFF] == 6
    assert tables.load(0xA07, 7) == "coarse" and tables.coarse[7] == 7
    for address in (0xA08, 0xB00, 0xFFF):
        assert tables.load(address, (1 << 64) - 1) == "dropped"
    assert tables.coarse == [0] * 7 + [7]
    tables.load(0x7FF, 4)
    assert tables.feature[7][0xFF] == 4


@check
def output_layout():
    block = full_block()
    for level in range(8):
        block.load(level << 5, 0x38 | ((0x40 + level) << 8))
    features = hge.encode(block.tables, [0] * 8, 0x1234, 0x5678, 0x9ABC)
    for level in range(8):
        assert (features >> (32 * level)) & 0xFFFF == 0x3F80
        assert (features >> (32 * level + 16)) & 0xFFFF == hge.bf16_round(4096 * hge.e4m3_value(0x40 + level))


@check
def nan_and_zero():
    block = full_block()
    block.load(0x700, 0x7F)                    # bank 7, level 0, corner 7 at R = 1
    block.load(0x000 | (1 << 5), 0x38)         # bank 0, level 1
    block.load(0x100 | (1 << 5), 0xB8)         # bank 1, level 1
    features = hge.encode(block.tables, [1] * 8, 0x8000, 0, 0)
    assert features & 0xFFFF == hge.BF16_NAN
    assert (features >> 32) & 0xFFFF == 0x0000


@check
def registers_and_resets():
    block = hge.Block()
    expected = {0x00: hge.ID_VALUE, 0x04: hge.STATUS_IDLE}
    for address in range(0, 0x100, 4):
        assert block.read(address) == expected.get(address, 0)
    block.write(hge.REG_RES[3], 0xFFFFF123)
    assert block.read(hge.REG_RES[3]) == 0x123
    block.write(hge.REG_ID, 0)
    assert block.read(hge.REG_ID) == hge.ID_VALUE
    block.load(0xC00, 1)
    block.load(0xA00, 9)
    assert block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_LOAD_DROP
    block.write(hge.REG_STATUS, hge.STATUS_BRICK_ERROR)
    assert block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_LOAD_DROP
    block.write(hge.REG_STATUS, hge.STATUS_LOAD_DROP)
    assert block.read(hge.REG_STATUS) == hge.STATUS_IDLE
    assert block.read(hge.REG_LOAD_DROPS) == 1

    block.core_reset()
    assert block.tables.coarse == [0] * 8
    assert block.read(hge.REG_RES[3]) == 0x123 and block.read(hge.REG_LOAD_DROPS) == 1
    block.cfg_reset()
    assert block.read(hge.REG_RES[3]) == 0 and block.read(hge.REG_LOAD_DROPS) == 0


@check
def control_register():
    block = hge.Block()
    assert block.read(hge.REG_CONTROL) == 0
    block.write(hge.REG_CONTROL, 0xFFFFFFFF)
    assert block.read(hge.REG_CONTROL) == hge.CONTROL_CULL_BYPASS | hge.CONTROL_COUNT_HOLD
    block.write(hge.REG_CONTROL, 0xFFFFFFFC)
    assert block.read(hge.REG_CONTROL) == 0
    block.write(hge.REG_CONTROL, 0xFFFFFFFE)
    assert block.read(hge.REG_CONTROL) == hge.CONTROL_COUNT_HOLD
    block.write(hge.REG_CONTROL, 1)
    block.write(0x40, 0)
    block.write(0x48, 0)
    assert block.read(hge.REG_CONTROL) == 1
    block.core_reset()
    assert block.read(hge.REG_CONTROL) == 1
    block.cfg_reset()
    assert block.read(hge.REG_CONTROL) == 0


@check
def count_hold():
    block = full_block()
    block.load(0xA08, 1)
    assert block.read(hge.REG_LOAD_DROPS) == 1
    block.write(hge.REG_CONTROL, hge.CONTROL_COUNT_HOLD)
    block.load(0xA08, 1)
    block.write(hge.REG_STATUS, hge.STATUS_LOAD_DROP)
    block.load(0xB00, 1)
    assert block.read(hge.REG_LOAD_DROPS) == 1
    assert block.read(hge.REG_STATUS) & hge.STATUS_LOAD_DROP
    block.core_reset()
    assert block.read(hge.REG_CONTROL) == hge.CONTROL_COUNT_HOLD
    block.load(0xA08, 1)
    assert block.read(hge.REG_LOAD_DROPS) == 1
    block.write(hge.REG_CONTROL, 0)
    block.load(0xA08, 1)
    assert block.read(hge.REG_LOAD_DROPS) == 2
    block.write(hge.REG_CONTROL, hge.CONTROL_COUNT_HOLD)
    block.cfg_reset()
    assert block.read(hge.REG_CONTROL) == 0 and block.read(hge.REG_LOAD_DROPS) == 0
    block.load(0xA08, 1)
    assert block.read(hge.REG_LOAD_DROPS) == 1


@check
def bypass_keeps_every_present_lane():
    block = full_block()
    brick_a = (2, 2, 2)            # parity 0, fine word empty
    brick_b = (3, 2, 2)            # parity 1, coarse bit cleared
    block.load(hge.fine_load_address(brick_a), 0)
    block.load(hge.COARSE_BASE | 2, ((1 << 64) - 1) & ~(1 << ((2 << 3) | 3)))

    def point(brick):
        return tuple(axis << 13 for axis in brick)

    lanes = [hge.pack_lane(*point(brick_a), 0), 0, hge.pack_lane(*point(brick_b), 1),
             hge.pack_lane(*point(brick_a), 2)]
    result, _ = block.batch(hge.pack_batch(lanes))
    assert result.survivors == [] and result.coarse_culled == [2] and result.fine_culled == [0, 3]

    block.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    result, samples = block.batch(hge.pack_batch(lanes))
    assert result.present == result.candidates == result.survivors == [0, 2, 3]
    assert not result.coarse_culled and not result.fine_culled and not result.errors
    assert [tag for tag, _ in samples] == [0, 1, 2]
    assert block.read(hge.REG_CANDIDATES) == 6
    assert block.read(hge.REG_SURVIVORS) == 3
    assert block.read(hge.REG_SAMPLES) == 3
    assert block.read(hge.REG_BRICK_ERRORS) == 0


@check
def bypass_keeps_the_brick_rule():
    block = full_block()
    brick_a = (2, 2, 2)            # parity 0, coarse bit cleared
    brick_b = (3, 2, 2)            # parity 1
    brick_c = (2, 4, 2)            # parity 0, not adjacent to A
    brick_d = (3, 4, 2)            # parity 1, coarse bit cleared
    plane = (1 << 64) - 1
    block.load(hge.COARSE_BASE | 2, plane & ~(1 << ((2 << 3) | 2)) & ~(1 << ((4 << 3) | 3)))

    def point(brick):
        return tuple(axis << 13 for axis in brick)

    lanes = [hge.pack_lane(*point(brick), tag) for tag, brick in enumerate((brick_a, brick_b, brick_c, brick_d))]
    result, _ = block.batch(hge.pack_batch(lanes))
    assert result.coarse_culled == [0, 3] and result.survivors == [1, 2] and not result.errors

    # A is now the reference of parity 0 and D is checked against B
    block.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    result, _ = block.batch(hge.pack_batch(lanes))
    assert result.candidates == [0, 1, 2, 3] and result.survivors == [0, 1, 2, 3]
    assert result.errors == [2, 3]
    assert block.read(hge.REG_BRICK_ERRORS) == 2
    assert block.read(hge.REG_SURVIVORS) == 6 and block.read(hge.REG_CANDIDATES) == 8
    assert block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_BRICK_ERROR


@check
def bypass_needs_no_fine_word():
    block = hge.Block()
    for address in range(0x800):
        block.load(address, 0)
    block.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    lanes = [hge.pack_lane(0x1000, 0x2000, 0x3000, 5)]
    result, samples = block.batch(hge.pack_batch(lanes))
    assert result.survivors == [0] and [tag for tag, _ in samples] == [5]


@check
def bypass_same_outcome_in_occupied_cells():
    # A legal batch culls alike with and without the bypass exactly when
    # every present lane is occupied at both levels.
    generator = random.Random(5)
    block = hge.Block()
    for address in range(0x800, 0xA08):
        block.load(address, generator.getrandbits(64) | generator.getrandbits(64))
    tables = block.tables
    alike = 0
    for _ in range(4000):
        brick = tuple(generator.randrange(7) for _ in range(3))
        step = generator.choice(((1, 0, 0), (0, 1, 0), (0, 0, 1)))
        other = tuple(a + b for a, b in zip(brick, step))
        lanes = []
        for tag in range(4):
            cell = tuple((axis << 2) | generator.randrange(4) for axis in generator.choice((brick, other)))
            point = tuple((axis << 11) | generator.randrange(2048) for axis in cell)
            lanes.append(hge.unpack_lane(hge.pack_lane(*point, tag, generator.random() < 0.9)))
        normal = hge.cull(tables, lanes)
        bypassed = hge.cull(tables, lanes, bypass=True)
        assert bypassed.survivors == normal.present and not bypassed.errors and not normal.errors
        occupied = not normal.coarse_culled and not normal.fine_culled
        assert (normal.survivors == bypassed.survivors) == occupied
        alike += occupied
    assert 0 < alike < 4000


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
