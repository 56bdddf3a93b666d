# ==============================================================================
#  test_model.py          Self-checks of the reference model
# ==============================================================================

import itertools
import pathlib
import random
import re
import shutil

import pytest

import rdoq_model as model

CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"

# Survivor counts of the levels; checks whose outcome depends on the count
# run at each of them
SURVIVOR_COUNTS = (6, 8)


@pytest.fixture(autouse=True)
def fresh_scans():
    model.scan_for.cache_clear()
    yield
    model.scan_for.cache_clear()


# ------------------------------------------------------------------------------
#  Helpers
# ------------------------------------------------------------------------------

def random_tables(rng, low=100, high=3000):
    base   = [tuple(rng.randint(low, high) for s in range(4)) for i in range(model.BASE_WORDS)]
    range_ = [tuple(rng.randint(low, high) for s in range(4)) for i in range(model.RANGE_WORDS)]
    eob    = [rng.randint(low, high) for j in range(model.EOB_ENTRIES)]
    return model.Tables(base, range_, eob)


def identity_tables():
    """Entry j of the end-of-block array holds j + 1; words hold their address."""
    base   = [(i, i + 1000, i + 2000, i + 3000) for i in range(model.BASE_WORDS)]
    range_ = [(i, i + 1000, i + 2000, i + 3000) for i in range(model.RANGE_WORDS)]
    return model.Tables(base, range_, [j + 1 for j in range(model.EOB_ENTRIES)])


def tiny_block(rng, wcode, hcode, tx_class, e, plane=0):
    header = model.Header(wcode, hcode, tx_class, plane, e, rng.randint(8, 40), rng.randint(8, 40))
    initial, coefs = [], []
    for p in range(e):
        level = rng.choice([0, 1, 1, 2, 2, 3, 4, 5, 17, 20])
        if p == e - 1:
            level = max(level, 1)
        step = header.dc_step if p == 0 else header.ac_step
        sign = rng.choice([-1, 1])
        initial.append(sign * level)
        coefs.append(sign * max(0, level * step + rng.randint(-step // 2, step // 2)))
    return model.Block(header, coefs, initial)


def random_run(seed, survivors=8, threshold=3000, blocks=12):
    rng = random.Random(seed)
    tables = random_tables(rng)
    config = model.Config(threshold, 400, 3)
    results = []
    for _ in range(blocks):
        wcode, hcode = rng.randint(0, 2), rng.randint(0, 2)
        area = (4 << wcode) * (4 << hcode)
        block = tiny_block(rng, wcode, hcode, rng.randint(0, 3), rng.randint(0, min(area, 70)))
        results.append((block, model.run_block(block, tables, config, survivors)))
    return tables, config, results


def path_cost(block, tables, config, levels):
    """Rate, distortion and end of block of one level choice, walked forward."""
    header = block.header
    scan   = header.scan
    e      = header.end
    nonzero = [p for p in range(e) if levels[p]]
    eob = nonzero[-1] + 1 if nonzero else 0

    def neighbour(p, offset):
        q = p + offset
        if q >= e:
            return 0
        return min(abs(block.initial[q]) if offset <= 2 else levels[q], 7)

    rate = 0
    dist = 0
    for p in range(e):
        dist += model.distortion(block.coefs[p], levels[p], block.step(p), config.dist_shift)
        if p >= eob:
            continue
        if p == eob - 1:
            rate += model.first_rate(tables, header.plane, scan, p, levels[p], config.bit_cost)
            continue
        ctx  = model.base_context(scan, p, [neighbour(p, off) for off in scan.base_offsets[p]])
        rctx = model.range_context(scan, p, [neighbour(p, off) for off in scan.range_offsets[p]])
        rate += model.coded_rate(tables.base[model.base_address(header.plane, scan.size_ctx, ctx)],
                                 tables.range[model.range_address(header.plane, scan.size_ctx, rctx)],
                                 levels[p], config.bit_cost)
    if eob:
        rate += tables.coded_block_cost(header.plane, scan.size_ctx)
    else:
        rate += tables.zero_block_cost(header.plane, scan.size_ctx)
    return rate, dist, eob


def hand_candidates(slots, specs):
    """Candidates from (rate, dist, valid) per i; choices 0, 1, 2 have levels 5, 4, 0."""
    candidates = []
    for i, (rate, dist, valid) in enumerate(specs):
        j, c = divmod(i, 3)
        candidates.append(model.Candidate(j, c, valid and slots[j].valid, (5, 4, 0)[c], rate, dist))
    return candidates


def valid_slots(values):
    return [model.Slot(valid=True, s=s) for s in values]


# ------------------------------------------------------------------------------
#  Checks (each raises AssertionError on a wrong model)
# ------------------------------------------------------------------------------

def check_scan_orders():
    for wcode, hcode, tx_class in itertools.product(range(4), range(4), range(4)):
        scan = model.Scan(wcode, hcode, tx_class)
        every = {(r, c) for r in range(scan.height) for c in range(scan.width)}
        assert len(scan.positions) == scan.area
        assert set(scan.positions) == every
        if scan.tx_class == 1:
            assert all(p == r * scan.width + c for p, (r, c) in enumerate(scan.positions))
        if scan.tx_class == 2:
            assert all(p == c * scan.height + r for p, (r, c) in enumerate(scan.positions))
    assert model.Scan(0, 0, 0).positions[:10] == [(0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2),
                                                  (3, 0), (2, 1), (1, 2), (0, 3)]
    assert model.Scan(1, 0, 0).positions[:8] == [(0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2),
                                                 (3, 0), (2, 1)]
    assert model.Scan(0, 1, 0).positions[-3:] == [(7, 2), (6, 3), (7, 3)]
    assert model.Scan(2, 2, 3).positions == model.Scan(2, 2, 0).positions


def check_neighbour_offsets():
    largest = 0
    for wcode, hcode, tx_class in itertools.product(range(4), range(4), range(3)):
        scan = model.Scan(wcode, hcode, tx_class)
        for p in range(scan.area):
            for off in scan.base_offsets[p] + scan.range_offsets[p]:
                assert 1 <= off <= 64
                largest = max(largest, off)
    assert largest == 64
    assert max(max(o, default=0) for o in model.Scan(3, 3, 0).base_offsets) == 64
    scan = model.Scan(0, 0, 0)
    assert scan.base_offsets[0] == (2, 1, 4, 5, 3)
    assert scan.range_offsets[0] == (2, 1, 4)
    assert scan.base_offsets[15] == ()
    scan = model.Scan(1, 0, 1)
    assert scan.base_offsets[0] == (1, 8, 2, 3, 4)
    scan = model.Scan(0, 1, 2)
    assert scan.base_offsets[0] == (8, 1, 2, 3, 4)
    assert scan.range_offsets[0] == (8, 1, 2)


def check_neighbour_levels():
    initial = [0, 9, -2, 5, 1, 0]
    window  = (6, 1, 12, 3) + (0,) * 60
    assert model.neighbour_level(0, 1, 6, initial, window) == 7
    assert model.neighbour_level(0, 2, 6, initial, window) == 2
    assert model.neighbour_level(0, 3, 6, initial, window) == 7
    assert model.neighbour_level(1, 3, 6, initial, window) == 7
    assert model.neighbour_level(0, 4, 6, initial, window) == 3
    assert model.neighbour_level(0, 6, 6, initial, window) == 0
    assert model.neighbour_level(3, 2, 5, initial, window) == 0


def check_contexts():
    expected_size = {(0, 0): 0, (0, 1): 1, (1, 1): 1, (0, 3): 2, (1, 2): 2, (2, 2): 2, (2, 3): 3,
                     (3, 3): 3, (1, 3): 2, (0, 2): 1}
    for (w, h), size_ctx in expected_size.items():
        assert model.Scan(w, h, 0).size_ctx == size_ctx
        assert model.Scan(h, w, 0).size_ctx == size_ctx

    scan = model.Scan(2, 2, 0)
    assert model.base_context(scan, 0, [7, 7, 7, 7, 7]) == 0
    p = scan.positions.index((1, 1))
    assert model.base_context(scan, p, [0, 0, 0, 0, 0]) == 1
    assert model.base_context(scan, p, [1, 0, 0, 0, 0]) == 2
    assert model.base_context(scan, p, [3, 3, 0, 0, 0]) == 4
    p = scan.positions.index((2, 2))
    assert model.base_context(scan, p, [1, 1, 1, 0, 0]) == 8
    p = scan.positions.index((3, 4))
    assert model.base_context(scan, p, [5, 5, 5, 5, 5]) == 15
    p = scan.positions.index((4, 4))
    assert model.base_context(scan, p, [1, 0, 0, 0, 0]) == 17

    rows = model.Scan(2, 2, 1)
    assert model.base_context(rows, 0, [0, 0, 0, 0, 0]) == 21
    assert model.base_context(rows, 3, [2, 2, 0, 0, 0]) == 28
    assert model.base_context(rows, 16, [1, 0, 0, 0, 0]) == 22
    columns = model.Scan(2, 2, 2)
    assert model.base_context(columns, 3, [0, 0, 0, 0, 0]) == 26
    assert model.base_context(columns, 16, [0, 0, 0, 0, 0]) == 21

    assert model.range_context(scan, 0, [7, 7, 7]) == 4
    assert model.range_context(scan, scan.positions.index((1, 1)), [3, 0, 0]) == 7
    assert model.range_context(scan, scan.positions.index((0, 2)), [7, 7, 0]) == 14
    assert model.range_context(rows, 2, [1, 0, 0]) == 11
    assert model.range_context(rows, 16, [0, 0, 0]) == 5
    assert model.range_context(rows, 17, [0, 0, 0]) == 10
    assert model.range_context(columns, 16, [1, 1, 1]) == 7

    assert model.base_address(1, 2, 17) == 0b1_10_10001
    assert model.range_address(1, 3, 14) == 0b1_11_1110


def check_candidates():
    assert model.candidate_levels(0) == ((0, True), (0, False), (0, False))
    assert model.candidate_levels(1) == ((1, True), (0, False), (0, True))
    assert model.candidate_levels(-1) == ((1, True), (0, False), (0, True))
    assert model.candidate_levels(2) == ((2, True), (1, True), (0, True))
    assert model.candidate_levels(-8192) == ((8192, True), (8191, True), (0, True))
    assert model.apply_sign(3, -7) == -3 and model.apply_sign(3, 7) == 3
    assert model.apply_sign(0, -1) == 0


def check_rates():
    assert [model.literal_bits(L) for L in (0, 1, 2, 14, 15, 16, 17, 18, 21, 22, 8192)] == \
           [0, 1, 1, 1, 2, 4, 4, 6, 6, 8, 26]
    word = (10, 20, 30, 1000)
    assert [model.range_part(word, L) for L in (0, 1, 2, 3, 4, 5, 6, 7, 14, 15, 16, 500)] == \
           [0, 0, 0, 10, 20, 30, 1010, 1020, 3030, 4000, 4000, 4000]
    base = (5, 6, 7, 8)
    assert model.coded_rate(base, word, 0, 99) == 5
    assert model.coded_rate(base, word, 2, 99) == 7 + 99
    assert model.coded_rate(base, word, 6, 99) == 8 + 1010 + 99
    assert model.coded_rate(base, word, 16, 99) == 8 + 4000 + 4 * 99
    assert model.coded_rate((0xFFFF,) * 4, (0xFFFF,) * 4, 8191, 0xFFFF) == model.MAX20
    assert [model.eob_class(n) for n in (1, 2, 3, 4, 5, 9, 1024)] == [0, 1, 2, 2, 3, 4, 10]
    assert [model.eob_context(p, 64) for p in (0, 1, 8, 9, 16, 17, 63)] == [0, 1, 1, 2, 2, 3, 3]


def check_end_of_block_array():
    tables = identity_tables()
    used = set()
    for plane in range(2):
        for cls in range(11):
            used.add(tables.eob_class_cost(plane, cls) - 1)
        for ectx in range(4):
            for symbol in range(3):
                used.add(tables.base_eob_cost(plane, ectx, symbol) - 1)
        for group in range(3):
            used.update(j - 1 for j in tables.last_range_word(plane, group))
        for size_ctx in range(4):
            used.add(tables.zero_block_cost(plane, size_ctx) - 1)
            used.add(tables.coded_block_cost(plane, size_ctx) - 1)
    assert used == set(range(86))
    assert tables.eob_class_cost(1, 4) == 16
    assert tables.base_eob_cost(1, 2, 2) == 43
    assert tables.last_range_word(1, 2) == (67, 68, 69, 70)
    assert tables.zero_block_cost(1, 3) == 78
    assert tables.coded_block_cost(0, 1) == 80

    # 8x8 two-dimensional, chroma, position 9 = (0, 3): cls 4, xbits 3, ectx 2, group 2
    scan = model.Scan(1, 1, 0)
    assert model.first_rate(tables, 1, scan, 9, 4, 10) == 16 + 30 + 43 + 68 + 10
    assert model.first_rate(tables, 0, scan, 0, 1, 10) == 1 + 23 + 10
    assert model.first_rate(tables, 0, scan, 4, 3, 10) == 4 + 20 + 28 + 51 + 10
    assert model.first_rate(tables, 0, scan, 8, 1, 10) == 5 + 30 + 26 + 10
    big = model.Tables(tables.base, tables.range, [0xFFFF] * 86)
    assert model.first_rate(big, 0, model.Scan(3, 3, 0), 1023, 8191, 0xFFFF) == model.MAX20


def check_distortion():
    assert model.distortion(-100, 3, 30, 2) == 25
    assert model.distortion(5, 1, 20, 0) == 225
    assert model.distortion(1000, 0, 7, 15) == 30
    assert model.distortion(0, 0, 0xFFFF, 0) == 0
    assert model.distortion(131071, 0, 16, 0) == model.MAX20
    assert model.distortion(0, 8192, 0xFFFF, 15) == model.MAX20
    assert model.distortion(-131072, 1, 1, 15) == (131071 * 131071) >> 15


def check_value_formula():
    assert model.candidate_value(100, 40, 5, 7) == 72
    assert model.candidate_value(40, 40, 0, 0) == 0
    assert model.candidate_value(model.MAX20, 10, 0, 0) == model.MAX20
    assert model.candidate_value(model.MAX20 - 1, 0, 1, 0) == model.MAX20
    assert model.candidate_value(10, 0, model.MAX20, model.MAX20) == model.MAX20


def check_least_cost():
    assert model.least_cost([5, 3, 3, 1], [True, True, True, False]) == 1
    assert model.least_cost([4, 4, 4], [False, True, True]) == 1
    assert model.least_cost([model.MAX20] * 6, [True] * 6) == 0


def check_slot_zero_rule():
    # slots 0..2 survive with dearer candidates, slot 5's choice 1 is the cheapest
    slots = valid_slots([20, 30, 40, 90, 95, 20, 99, 98])
    specs = []
    for j in range(8):
        for c in range(3):
            if j <= 2:
                specs.append((10 * c, 20, True))
            elif j == 5 and c == 1:
                specs.append((0, 0, True))
            else:
                specs.append((200, 0, True))
    candidates = hand_candidates(slots, specs)
    new, D, record, fell_back = model.survivor_step(slots, 20, candidates, 7, -5, 100)
    assert D == 0
    assert new[0].s == 0 and record.codes[0] == 3 * 5 + 1
    assert [new[k].s for k in range(1, 8)] == [20, 30, 40, 30, 40, 50, 40]
    assert record.codes[1:] == [0, 1, 2, 3, 4, 5, 6]
    assert not fell_back


def check_fixed_order_and_duplicate():
    # least-cost candidate 4 is the fourth in the mask: slot 4 is invalid, the eighth is not taken
    slots = valid_slots([0, 10, 10, 10, 10, 10, 10, 10])
    specs = [(50, 0, True), (60, 0, True), (0, 0, False),
             (10, 0, True), (0, 0, True), (30, 0, True)] + [(40 + i, 0, True) for i in range(18)]
    candidates = hand_candidates(slots, specs)
    new, D, record, fell_back = model.survivor_step(slots, 0, candidates, 3, 2, 100)
    assert record.codes[0] == 4 and D == 10
    assert [new[k].valid for k in range(8)] == [True, True, True, True, False, True, True, True]
    assert record.codes == [4, 0, 1, 3, 0, 5, 6, 7]
    assert [new[k].s for k in (1, 2, 3, 5, 6, 7)] == [50, 60, 20, 40, 50, 51]

    # fewer survivors than slots: the rest are invalid
    slots = valid_slots([0] + [0] * 7)
    slots[1:] = [model.Slot() for _ in range(7)]
    specs = [(10, 0, True), (5, 0, True), (7, 0, True)] + [(0, 0, True)] * 21
    new, D, record, _ = model.survivor_step(slots, 0, hand_candidates(slots, specs), 0, 2, 100)
    assert record.codes == [1, 0, 0, 2, 0, 0, 0, 0]
    assert [s.valid for s in new] == [True, True, False, True, False, False, False, False]


def check_threshold_and_fallback(survivors=model.SURVIVORS):
    slots = valid_slots([0, 5])
    specs = [(100, 0, True), (99, 0, True), (0, 0, False), (98, 0, True), (97, 0, True), (0, 0, False)]
    new, D, record, fell_back = model.survivor_step(slots, 0, hand_candidates(slots, specs), 1, 2, 100)
    assert not fell_back and D == 99
    assert record.codes == [1, 0] and not new[1].valid

    new, D, record, fell_back = model.survivor_step(slots, 0, hand_candidates(slots, specs), 1, 2, 99)
    assert fell_back and D == 99
    assert record.codes == [1, 0] and new[1].valid and new[1].s == 100

    _, _, results = random_run(3, survivors, threshold=0)
    for block, result in results:
        assert result.fallback_steps == block.header.end
    _, _, results = random_run(3, survivors, threshold=model.MAX20)
    assert all(result.fallback_steps == 0 for _, result in results)


def check_new_state(survivors=model.SURVIVORS):
    parent = model.Slot(valid=True, s=7, window=(1, 2) + (0,) * 62, acc_rate=model.MAX24 - 3,
                        acc_dist=model.MAX32 - 1, eob=0, nz=0)
    child = model.child_slot(parent, model.Candidate(0, 0, True, 9, 5, 5), 33, 12, -9)
    assert child.s == 33 and child.window[:3] == (7, 1, 2) and len(child.window) == 64
    assert child.acc_rate == model.MAX24 and child.acc_dist == model.MAX32
    assert child.nz == 1 and child.eob == 13 and child.path[0] == -9
    zero = model.child_slot(parent, model.Candidate(0, 2, True, 0, 0, 1), 8, 12, -9)
    assert zero.nz == 0 and zero.eob == 0 and zero.window[0] == 0 and zero.acc_dist == model.MAX32
    coded = model.Slot(valid=True, eob=40, nz=1)
    assert model.child_slot(coded, model.Candidate(0, 0, True, 3, 1, 1), 8, 12, 3).eob == 40
    assert model.child_slot(coded, model.Candidate(0, 2, True, 0, 1, 1), 8, 12, 3).nz == 1

    # D is the least value and no valid slot falls below it
    rng = random.Random(9)
    tables = random_tables(rng)
    config = model.Config(2500, 300, 2)
    block = tiny_block(rng, 2, 2, 0, 120)
    slots, D = model.initial_slots(survivors), 0
    for p in range(119, -1, -1):
        candidates = model.evaluate(block, tables, config, p, slots)
        slots, D, _, _ = model.survivor_step(slots, D, candidates, p, block.initial[p], config.threshold)
        assert slots[0].s == D
        assert all(s.s >= D for s in slots if s.valid)


def check_final_step():
    slots = [model.Slot(valid=True, s=10, nz=1), model.Slot(valid=True, s=5, nz=0),
             model.Slot(), model.Slot(valid=True, s=4, nz=1)]
    assert model.final_step(slots, 10, 5) == (3, 5)
    assert model.final_step(slots, 4, 5) == (1, 4)
    assert model.final_step(slots, 0, 6) == (1, 0)
    assert model.final_step(slots, 5, 6) == (1, 5)
    slots[0].s = 0
    assert model.final_step(slots, 20, 4) == (0, 4)
    saturated = [model.Slot(valid=True, s=model.MAX20, nz=1)] * 3
    assert model.final_step(saturated, 0xFFFF, 0xFFFF) == (0, 0xFFFF)


def check_brute_force():
    rng = random.Random(1)
    shapes = [(0, 0, 0), (0, 0, 1), (0, 0, 2), (1, 0, 0), (0, 1, 2), (1, 1, 1)]
    for n in range(36):
        wcode, hcode, tx_class = shapes[n % len(shapes)]
        e = 1 + n % 6
        tables = random_tables(rng)
        config = model.Config(model.MAX20, rng.randint(100, 600), rng.randint(0, 3))
        block = tiny_block(rng, wcode, hcode, tx_class, e, plane=n % 2)
        result = model.run_block(block, tables, config, survivors=3 ** e + 1)

        choices = [[level for level, ok in model.candidate_levels(L0) if ok] for L0 in block.initial]
        best = min(sum(path_cost(block, tables, config, levels)[:2])
                   for levels in itertools.product(*choices))
        magnitudes = [abs(level) for level in result.levels]
        rate, dist, eob = path_cost(block, tables, config, magnitudes)
        assert (rate, dist, eob) == (result.rate, result.dist, result.eob)
        assert rate + dist == best
        assert result.rate < model.MAX24 and result.fallback_steps == 0


def check_traceback(survivors=model.SURVIVORS):
    for seed in range(3):
        for threshold in (0, 2000, model.MAX20):
            _, _, results = random_run(seed, survivors, threshold=threshold)
            for block, result in results:
                assert len(result.slots) == survivors
                assert all(len(record.codes) == survivors for record in result.records)
                chosen = result.slots[result.final_slot]
                traced = model.traceback(result.records, result.final_slot, result.eob)
                assert traced == model.path_levels(chosen.path, block.header.end)
                assert traced == result.levels
                for p, level in enumerate(result.levels):
                    assert level == 0 or (level > 0) == (block.initial[p] > 0)
                    assert abs(level) in (abs(block.initial[p]), abs(block.initial[p]) - 1, 0)
                assert all(level == 0 for level in result.levels[result.eob:])
                assert result.eob == 0 or result.levels[result.eob - 1] != 0


def check_saturation(survivors=model.SURVIVORS):
    rng = random.Random(4)
    tables = model.Tables([(0xFFFF,) * 4] * 256, [(0xFFFF,) * 4] * 128, [0xFFFF] * 86)
    config = model.Config(model.MAX20, 0xFFFF, 0)
    header = model.Header(3, 3, 0, 0, 80, 16, 16)
    initial = [rng.choice([8191, -8192]) for _ in range(80)]
    block = model.Block(header, [131071 if L > 0 else -131072 for L in initial], initial)
    result = model.run_block(block, tables, config, survivors)
    assert result.fallback_steps == 80
    assert all(slot.s == model.MAX20 for slot in result.slots if slot.valid)
    assert result.final_slot == 0
    assert result.levels == initial and result.eob == 80
    assert result.rate == model.MAX24
    assert result.dist == sum(model.distortion(c, abs(L), 16, 0) for c, L in zip(block.coefs, initial))
    assert all(record.codes[0] == 0 for record in result.records)

    # a saturated path stays saturated while a cheaper one sets D
    slots = [model.Slot(valid=True, s=0), model.Slot(valid=True, s=model.MAX20), model.Slot(), model.Slot()]
    specs = [(10, 0, True), (0, 0, False), (30, 0, True)] * 2 + [(0, 0, False)] * 6
    slots, D, record, fell_back = model.survivor_step(slots, 0, hand_candidates(slots, specs), 1, 1, 0)
    assert fell_back and D == 10 and record.codes == [0, 0, 2, 3]
    assert slots[3].s == model.MAX20
    slots = [slots[0], slots[3], model.Slot()]
    specs = [(0, 0, True), (0, 0, False), (0, 0, False)] * 2 + [(0, 0, False)] * 3
    slots, D, record, _ = model.survivor_step(slots, 10, hand_candidates(slots, specs), 0, 2, 0)
    assert D == 0 and record.codes == [0, 0, 3] and slots[2].s == model.MAX20


def check_beats():
    header = model.Header(2, 1, 3, 1, 0x5A5, 0xBEEF, 0x1234, 0x3)
    data = header.encode()
    assert data & 0x3FFFFFFFFFFFF == (2 | 1 << 2 | 3 << 4 | 1 << 6 | 0x5A5 << 7
                                      | 0xBEEF << 18 | 0x1234 << 34)
    assert data >> 50 == 3
    assert model.Header.decode(data) == header
    assert header.end == 128 and header.groups == 32

    block = model.Block(model.Header(0, 0, 0, 0, 6, 10, 10),
                        [1, -2, 3, -4, 131071, -131072], [0, -1, 2, -3, 8191, -8192],
                        [(7, 7), (-1, -1)])
    beats = model.input_beats(block)
    assert len(beats) == 3 and beats[0][0] == 1 and beats[1][0] == 0 == beats[2][0]
    assert beats[1][1] == (model.lane_word(131071, 8191) | model.lane_word(-131072, -8192) << 32
                           | model.lane_word(7, 7) << 64 | model.lane_word(-1, -1) << 96)
    assert beats[2][1] & 0xFFFFFFFF == 1
    assert (beats[2][1] >> 96) & 0xFFFFFFFF == (0x3FFF - 2) << 18 | (0x3FFFF - 3)
    assert model.input_beats(model.Block(model.Header(3, 3, 0, 0, 0, 1, 1), [], [])) == \
           [(1, model.Header(3, 3, 0, 0, 0, 1, 1).encode())]

    stream = [(0, 123), (0, 0)] + beats[:2] + [(1, beats[2][1])] + [(0, 9)] + beats
    parsed = model.parse_stream(stream)
    assert len(parsed) == 2
    for found in parsed:
        assert found.coefs == block.coefs and found.initial == block.initial

    result = model.Result([3, -1, 0, 0, 0, 2, 0, -8192, 5], 8, 0x123456, 0x89ABCDEF, 0, 0, [], [])
    out = model.output_beats(result)
    assert len(out) == 2
    assert out[0] >> 131 == 0b10 and out[1] >> 131 == 0b01
    assert (out[0] >> 120) & 0x7FF == 8 and (out[1] >> 96) & 0xFFFFFF == 0x123456
    assert (out[1] >> 64) & 0xFFFFFFFF == 0x89ABCDEF
    assert out[0] & (1 << 64) - 1 == 0x0000_0000_FFFF_0003
    assert out[1] & (1 << 64) - 1 == 0xE000_0000_0002_0000
    single = model.output_beats(model.Result([], 0, 7, 0, 0, 0, [], []))
    assert single == [0b11 << 131 | 7 << 96]


def check_folder_round_trip(tmp_path, survivors=model.SURVIVORS):
    rng = random.Random(12)
    tables = random_tables(rng)
    config = model.Config(2800, 350, 2)
    blocks = [tiny_block(rng, rng.randint(0, 3), rng.randint(0, 3), rng.randint(0, 3),
                         rng.randint(0, 40)) for _ in range(6)]
    beats = [beat for block in blocks for beat in model.input_beats(block)]
    out = [beat for block in blocks
           for beat in model.output_beats(model.run_block(block, tables, config, survivors))]
    model.write_hex(tmp_path / "config.hex", config.lines(), model.WORD_DIGITS)
    model.write_hex(tmp_path / "tables.hex", tables.lines(), model.TABLE_DIGITS)
    model.write_hex(tmp_path / "in.hex", [f << 128 | d for f, d in beats], model.IN_DIGITS)
    model.write_hex(tmp_path / "out.hex", out, model.OUT_DIGITS)
    model.write_hex(tmp_path / "counts.hex", [len(beats), len(out)], model.WORD_DIGITS)
    assert model.main([str(tmp_path), "--survivors", str(survivors), "--check"]) == 0


CHECKS = {
    "scan_orders":           check_scan_orders,
    "neighbour_offsets":     check_neighbour_offsets,
    "neighbour_levels":      check_neighbour_levels,
    "contexts":              check_contexts,
    "candidates":            check_candidates,
    "rates":                 check_rates,
    "end_of_block_array":    check_end_of_block_array,
    "distortion":            check_distortion,
    "value_formula":         check_value_formula,
    "least_cost":            check_least_cost,
    "slot_zero_rule":        check_slot_zero_rule,
    "fixed_order":           check_fixed_order_and_duplicate,
    "threshold_fallback":    check_threshold_and_fallback,
    "new_state":             check_new_state,
    "final_step":            check_final_step,
    "brute_force":           check_brute_force,
    "traceback":             check_traceback,
    "saturation":            check_saturation,
    "beats":                 check_beats,
}


SURVIVOR_CHECKS = {"threshold_fallback", "new_state", "traceback", "saturation"}


@pytest.mark.parametrize("name", sorted(set(CHECKS) - SURVIVOR_CHECKS))
def test_model(name):
    CHECKS[name]()


@pytest.mark.parametrize("survivors", SURVIVOR_COUNTS)
@pytest.mark.parametrize("name", sorted(SURVIVOR_CHECKS))
def test_model_survivors(name, survivors):
    CHECKS[name](survivors)


@pytest.mark.parametrize("survivors", SURVIVOR_COUNTS)
def test_folder_round_trip(tmp_path, survivors):
    check_folder_round_trip(tmp_path, survivors)


# ------------------------------------------------------------------------------
#  Stored vectors
# ------------------------------------------------------------------------------

def vector_folders():
    return sorted(path.parent for path in CASES.rglob("out.hex"))


def folder_survivors(folder):
    """Survivor count of a vector folder: sN/ holds the set for N."""
    top = folder.relative_to(CASES).parts[0]
    return int(top[1:]) if re.fullmatch(r"s[0-9]+", top) else model.SURVIVORS


def test_stored_vectors():
    folders = vector_folders()
    assert folders, "no vector folders under tests/cases"
    assert {folder_survivors(folder) for folder in folders} == set(SURVIVOR_COUNTS)
    for folder in folders:
        survivors = folder_survivors(folder)
        assert model.main([str(folder), "--survivors", str(survivors), "--check"]) == 0, folder


# ------------------------------------------------------------------------------
#  Negative tests: each check must fail on a model with one rule broken
# ------------------------------------------------------------------------------

def wrong_diagonal(width, height, tx_class):
    if tx_class:
        return ORIGINAL["scan_order"](width, height, tx_class)
    return [(r, d - r) for d in range(width + height - 1)
            for r in range(max(0, d - width + 1), min(d, height - 1) + 1)]


ROW_NEIGHBOURS_BACKWARD = {**model.NEIGHBOURS,
                           1: (((0, 1), (1, 0), (0, 2), (0, 3), (0, -1)), ((0, 1), (1, 0), (0, 2)))}


def window_off_by_one(p, offset, e, initial, window):
    q = p + offset
    if q >= e:
        return 0
    if offset <= 2:
        return min(abs(initial[q]), 7)
    return min(window[offset], 7)


def range_group_any_line(scan, p):
    return 0 if p == 0 else 2


def choice_one_from_one(initial):
    m0 = abs(initial)
    return ((m0, True), (max(m0 - 1, 0), m0 >= 1), (0, m0 >= 1))


def literal_bits_shifted(level):
    return (1 if level >= 1 else 0) + (2 * (level - 15).bit_length() + 1 if level >= 15 else 0)


def eob_context_strict(p, area):
    return 0 if p == 0 else 1 if p < area // 8 else 2 if p < area // 4 else 3


def distortion_unclamped(coef, level, step, shift):
    return ((abs(coef) - level * step) ** 2) >> shift


def value_without_offset(s, D, rate, dist):
    return model.MAX20 if s == model.MAX20 else model.saturate(s + rate + dist, model.MAX20)


def value_without_max_rule(s, D, rate, dist):
    return model.saturate(s - D + rate + dist, model.MAX20)


def ties_to_highest(values, valid):
    best = None
    for i, v in enumerate(values):
        if valid[i] and (best is None or v <= values[best]):
            best = i
    return best


def fixed_order_only(mask, least, survivors):
    order = [i for i, taken in enumerate(mask) if taken]
    return [order[k] if k < len(order) else None for k in range(survivors)]


def duplicate_kept(mask, least, survivors):
    order = [i for i, taken in enumerate(mask) if taken]
    return [least] + [order[k - 1] if k - 1 < len(order) else None for k in range(1, survivors)]


def least_cost_only(mask, least, survivors):
    return [least] + [None] * (survivors - 1)


def survivor_step_inclusive(slots, D, candidates, p, initial, threshold):
    return ORIGINAL["survivor_step"](slots, D, candidates, p, initial, threshold + 1)


def child_without_window(parent, candidate, v, p, initial):
    child = ORIGINAL["child_slot"](parent, candidate, v, p, initial)
    child.window = parent.window
    return child


def child_eob_at_p(parent, candidate, v, p, initial):
    child = ORIGINAL["child_slot"](parent, candidate, v, p, initial)
    if not parent.nz and candidate.level:
        child.eob = p
    return child


def final_step_swapped(slots, zero_cost, coded_cost):
    return ORIGINAL["final_step"](slots, coded_cost, zero_cost)


def traceback_swapped(records, final_slot, eob):
    levels = []
    slot = final_slot
    for p, record in enumerate(records):
        choice, parent = divmod(record.codes[slot], 3)
        magnitude = model.candidate_levels(record.initial)[min(choice, 2)][0]
        levels.append(0 if p >= eob else model.apply_sign(magnitude, record.initial))
        slot = min(parent, len(record.codes) - 1)
    return levels


def groups_forward(block):
    beats = ORIGINAL["input_beats"](block)
    return beats[:1] + beats[:0:-1]


ORIGINAL = {name: getattr(model, name) for name in
            ("scan_order", "survivor_step", "child_slot", "final_step", "input_beats")}

BREAKS = [
    ("scan_orders",         "scan_order",        wrong_diagonal),
    ("neighbour_offsets",   "NEIGHBOURS",        ROW_NEIGHBOURS_BACKWARD),
    ("neighbour_levels",    "neighbour_level",   window_off_by_one),
    ("contexts",            "range_group",       range_group_any_line),
    ("candidates",          "candidate_levels",  choice_one_from_one),
    ("rates",               "literal_bits",      literal_bits_shifted),
    ("end_of_block_array",  "eob_context",       eob_context_strict),
    ("distortion",          "distortion",        distortion_unclamped),
    ("value_formula",       "candidate_value",   value_without_offset),
    ("least_cost",          "least_cost",        ties_to_highest),
    ("slot_zero_rule",      "fill_slots",        fixed_order_only),
    ("fixed_order",         "fill_slots",        duplicate_kept),
    ("threshold_fallback",  "survivor_step",     survivor_step_inclusive),
    ("new_state",           "child_slot",        child_eob_at_p),
    ("final_step",          "final_step",        final_step_swapped),
    ("brute_force",         "child_slot",        child_without_window),
    ("brute_force",         "fill_slots",        least_cost_only),
    ("traceback",           "traceback",         traceback_swapped),
    ("saturation",          "candidate_value",   value_without_max_rule),
    ("beats",               "input_beats",       groups_forward),
]


@pytest.mark.negative
@pytest.mark.parametrize("name, rule, broken", BREAKS, ids=[f"{n}-{r}" for n, r, _ in BREAKS])
def test_check_bites(monkeypatch, name, rule, broken):
    monkeypatch.setattr(model, rule, broken)
    with pytest.raises(AssertionError):
        CHECKS[name]()


def test_every_check_has_a_negative():
    assert {name for name, _, _ in BREAKS} == set(CHECKS)


@pytest.mark.negative
@pytest.mark.parametrize("survivors, other", [(6, 8), (8, 6)])
def test_vector_set_needs_its_count(survivors, other):
    folder = CASES / "workload" if survivors == model.SURVIVORS else CASES / f"s{survivors}" / "workload"
    if not (folder / "out.hex").exists():
        pytest.fail(f"{folder} is missing")
    assert model.main([str(folder), "--survivors", str(other), "--check"]) == 1


@pytest.mark.negative
def test_folder_check_bites(tmp_path):
    source = CASES / "ahb"
    if not (source / "out.hex").exists():
        pytest.fail("tests/cases/ahb is missing")
    folder = tmp_path / "ahb"
    shutil.copytree(source, folder)
    lines = (folder / "out.hex").read_text().splitlines()
    last = lines[-1]
    lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
    (folder / "out.hex").write_text("\n".join(lines) + "\n")
    assert model.main([str(folder), "--check"]) == 1
