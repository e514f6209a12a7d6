import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import seaward_me_model as m


def check_rounding():
    assert m.rnd(3, 3) == 0
    assert m.rnd(4, 3) == 1
    assert m.rnd(12, 3) == 2
    assert m.rnd(20, 3) == 3
    assert m.rnd(-3, 3) == 0
    assert m.rnd(-4, 3) == -1
    assert m.rnd(-12, 3) == -2
    assert m.rnd(-20, 3) == -3
    assert m.rnd(8191, 14) == 0
    assert m.rnd(8192, 14) == 1
    assert m.rnd(-8192, 14) == -1
    assert m.rnd(-8191, 14) == 0


def check_reciprocal():
    assert m.RECIPROCAL[1] == 16384
    assert m.RECIPROCAL[1] >= 1 << 14  # does not fit 14 bits
    assert m.RECIPROCAL[1] < 1 << 15
    assert m.RECIPROCAL[2:6] == (8192, 5461, 4096, 3276)
    assert m.RECIPROCAL[31] == 528


def check_projection():
    # d0 = 1 is exact
    dist = [1, 2, -1, 40, -40, 0, 3]
    assert m.project(dist, (24, -40)) == [
        (48, -80), (-24, 40), (744, -1240), (-744, 1240), (0, 0), (72, -120)]

    # d0 = 2, halves round away from zero
    assert m.project([2, 1, 3, 0, 0, 0, 0], (5, -5))[:2] == [(3, -3), (8, -8)]

    # d0 = 3: 8 * 5461 = 43688, (43688 + 8192) >> 14 = 3
    assert m.project([3, 1, 0, 0, 0, 0, 0], (8, -8))[0] == (3, -3)

    # d0 = -1 moves its sign to the numerator
    assert m.project([-1, 2, -3, 0, 0, 0, 0], (24, -40))[:2] == [(-48, 80), (72, -120)]

    # d0 = 0 projects to zero whatever the other distances
    assert m.project([0, 5, -7, 9, 1, 2, 3], (800, -800)) == [(0, 0)] * 6

    # d0 = -40 uses 31, num = clamp(-127) = -31
    # 16376 * 31 * 528 = 268042368, (268042368 + 8192) >> 14 = 16360
    assert m.project([-40, 127, -128, 0, 0, 0, 0], (16376, -16376))[:2] == [
        (-16360, 16360), (16360, -16360)]

    # saturation and centre clamp
    mvk = m.project([1, 31, -31, 0, 0, 0, 0], (16376, -16376))
    assert mvk[0] == (16383, -16383)
    assert mvk[1] == (-16383, 16383)
    assert m.projected_centre(mvk[0]) == (2040, -2039)
    assert m.projected_centre((-16312, 16320)) == (-2039, 2040)
    assert m.projected_centre((16324, -16316)) == (2040, -2039)
    assert m.projected_centre((-4, 4)) == (-1, 1)


def check_clamps():
    flat = [[0] * 16 for _ in range(16)]
    block = m.Block(0, 4095, 20000, -32768, flat)
    assert block.captured_pred() == (16383, -16383)
    assert block.full_pel_pred() == (2048, -2048)
    assert m.centre_clamp(block.full_pel_pred()) == (2040, -2039)

    block = m.Block(0, 0, 16320, -16312, flat)
    assert m.centre_clamp(block.full_pel_pred()) == (2040, -2039)
    block = m.Block(0, 0, 16324, -16316, flat)
    assert block.full_pel_pred() == (2041, -2040)
    assert m.centre_clamp(block.full_pel_pred()) == (2040, -2039)

    # every candidate stays within +/-2047 pel
    assert 8 * (m.CENTRE_MAX + 7) == 16376
    assert 8 * (m.CENTRE_MIN - 8) == -16376


def check_vector_cost():
    table = list(range(64))
    table[63] = 200
    assert m.vector_cost(table, (0, 0), (0, 0), (0, 0)) == 0
    assert m.vector_cost(table, (5, -3), (2, 1), (0, 0)) == 7 + 2
    assert m.vector_cost(table, (62, 0), (0, 0), (0, 0)) == 62
    assert m.vector_cost(table, (63, 0), (0, 0), (0, 0)) == 200
    assert m.vector_cost(table, (0, 100), (-8, 7), (0, 0)) == 8 + 200
    assert m.vector_cost(table, (-2039, 0), (-8, 0), (2048, 0)) == 200


def check_cost():
    assert m.cost(1000, 10, 3) == 1030
    assert m.cost(65280, 1, 255) == 65535
    assert m.cost(65280, 255, 0) == 65280
    assert m.cost(65000, 510, 255) == 65535
    assert m.cost(65535, 0, 0) == 65535


def check_search_ties():
    pixels = [[10] * 16 for _ in range(16)]
    window = [[20] * 32 for _ in range(32)]
    config = m.Config(lambda_=0)

    # equal costs everywhere: the first raster candidate
    result = m.search(config, pixels, (5, 5), (5, 5), window)
    assert (result.cost, result.index, result.mv) == (2560, 0, (8 * (5 - 8), 8 * (5 - 8)))

    # equal vector cost over |m| <= 1: the first of those nine
    config = m.Config(lambda_=2, table=[1, 1] + [9] * 62)
    result = m.search(config, pixels, (5, 5), (5, 5), window)
    assert (result.cost, result.index, result.mv) == (2564, m.raster_index(-1, -1), (32, 32))

    # saturation makes every cost equal again
    pixels = [[255] * 16 for _ in range(16)]
    window = [[0] * 32 for _ in range(32)]
    config = m.Config(lambda_=32, table=[4] * 64)
    result = m.search(config, pixels, (0, 0), (0, 0), window)
    assert (result.cost, result.index) == (65535, 0)


def check_search_against_direct():
    # the row-wise SAD map against one SAD per candidate
    config = m.Config(lambda_=3, table=[(7 * i) % 40 for i in range(64)], tex_seed=77,
                      noise_seed=[5] * 7, noise_mask=[0x3F] * 7)
    pixels = m.picture_area(config, 0, 103, 54, 16, 16)
    window = m.picture_area(config, 0, 100, 50, 32, 32)
    pf = (9, -4)
    centre = (12, -6)
    best = None
    for dy in range(-8, 8):
        for dx in range(-8, 8):
            value = m.cost(m.sad(pixels, window, dx, dy),
                           m.vector_cost(config.table, centre, (dx, dy), pf), config.lambda_)
            if best is None or value < best[0]:
                best = (value, dx, dy)
    result = m.search(config, pixels, pf, centre, window)
    assert (result.cost, result.mv) == (best[0], (8 * (12 + best[1]), 8 * (-6 + best[2])))
    assert (best[1], best[2]) == (-5, -4)  # block sits at column 3, row 4 of the window


def check_ranking():
    assert m.rank({1: 5, 2: 3, 3: 5, 4: 3, 5: 9, 6: 3}) == [2, 4, 6, 1, 3, 5]
    assert m.rank({k: 7 for k in range(1, 7)}) == [1, 2, 3, 4, 5, 6]


def check_drop_rule():
    centres = {k: (k, -k) for k in range(7)}
    results = {1: 1000, 2: 4400, 3: 700, 4: 900, 5: 300, 6: 50}

    def search_ref(k):
        return m.SearchResult(results[k], (80 + k, 0), 0)

    # rank 2 ignores rank 1, rank 3 uses it
    seeds = {1: 4000, 2: 4500, 3: 4600, 4: 1000, 5: 1000, 6: 60000}
    ranked = [1, 2, 3, 4, 5, 6]
    decisions = m.drop_rule(5000, ranked, seeds, centres, 0, search_ref)
    assert [d.best for d in decisions] == [5000, 5000, 1000, 1000, 1000, 900]
    assert [d.searched for d in decisions] == [True, True, False, True, True, False]
    assert decisions[2].cost == 4600 and decisions[2].mv == (24, -24)
    assert decisions[1].cost == 4400 and decisions[1].mv == (82, 0)

    # equal to best + margin is searched, one above is dropped
    seeds = {1: 5100, 2: 5101, 3: 1, 4: 1, 5: 1, 6: 1}
    decisions = m.drop_rule(5000, ranked, seeds, centres, 100, search_ref)
    assert [d.searched for d in decisions[:2]] == [True, False]

    # the sum is not saturated to 16 bits
    seeds = {1: 65535, 2: 65535, 3: 65535, 4: 65535, 5: 65535, 6: 65535}
    results.update({k: 65535 for k in range(1, 7)})
    decisions = m.drop_rule(60000, ranked, seeds, centres, 10000, search_ref)
    assert all(d.searched for d in decisions)


def check_packing():
    word = m.pack_result(0x1234, (-8, 16), 5, True, True)
    assert word == 0x001D0010FFF81234
    assert m.unpack_result(word) == {
        "cost": 0x1234, "mv": (-8, 16), "ref": 5, "searched": 1, "last": 1}

    assert m.pack_window_request(-2047, 6127, 6) == 0x65FBF801
    assert m.unpack_window_request(0x65FBF801) == (-2047, 6127, 6)

    block = m.Block(4095, 1, -1, 16383, [[0] * 16] * 16, last=True)
    assert m.pack_descriptor(block) == 0x1_3FFF_FFFF_0001_0FFF

    # ignored bits never reach the fields
    block.filler = (1 << 128) - 1
    word = m.pack_descriptor(block)
    assert word & ((1 << 65) - 1) == 0x1_3FFF_FFFF_F001_FFFF
    assert word >> 65 == (1 << 63) - 1
    assert m.unpack_descriptor(word) == {
        "pos_x": 4095, "pos_y": 1, "pred_x": -1, "pred_y": 16383, "last": 1}

    assert m.pack_row(list(range(16))) == 0x0F0E0D0C0B0A09080706050403020100

    # window of ref 0 at pf = (2, -1), and of the others at (0, 0) since d0 = 0
    config = m.Config(tex_mode=1, tex_seed=50)
    block = m.Block(100, 200, 16, -8, [[50] * 16] * 16)
    requests = m.run_block(config, block).window_requests()
    assert requests[0] == 94 | (191 << 14)
    assert requests[6] == 92 | (192 << 14) | (6 << 28)


def main():
    checks = [check_rounding, check_reciprocal, check_projection, check_clamps,
              check_vector_cost, check_cost, check_search_ties, check_search_against_direct,
              check_ranking,
              check_drop_rule, check_packing]
    for check in checks:
        check()
        print(f"pass {check.__name__}")
    print(f"{len(checks)} checks passed")


if __name__ == "__main__":
    main()
