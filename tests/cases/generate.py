# ==============================================================================
#  generate.py            Bench vector folders from the reference model
# ==============================================================================
"""Usage: python3 tests/cases/generate.py [--check] [--survivors N] [RUN ...]

Writes one folder per bench run next to this file (RUN/s0, RUN/s1 for runs
with several segments), or with --check compares the stored folders with a
fresh generation. The set for SURVIVORS = 6, the model's default, lies next
to this file and the set for another count N under sN/; without --survivors
every set in SURVIVOR_SETS is written or checked. Every file starts with a
comment line and is read with $readmemh:

  config.hex   3 lines of 8 digits: THRESHOLD, BIT_COST, DIST_SHIFT
  tables.hex   1622 lines of 4 digits: base words 0..255 (cost 0..3 each),
               range words 0..127 (cost 0..3 each), end-of-block entries 0..85
  in.hex       one input beat a line, 33 digits: {first, data[127:0]}
  out.hex      one level beat a line, 34 digits:
               {first, last, eob[10:0], rate[23:0], dist[31:0], data[63:0]}
  counts.hex   2 lines of 8 digits: input beats, output beats
  blocks.hex   one block a line, 16 digits:
               [10:0] e after the limit to width * height
               [21:11] chosen end of block
               [30:22] input beats of the block (header included)
               [39:31] output beats of the block
               [41:40] wcode  [43:42] hcode  [45:44] class  [46] plane
               [58:48] steps of the block that took the fallback
               other bits 0

Dropped beats (coef_first = 0 while a header is expected) count in
counts.hex but belong to no block.
"""

import argparse
import copy
import math
import pathlib
import random
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import rdoq_model as model                                     # noqa: E402

COEF_MAX  = (1 << 17) - 1
LEVEL_MAX = (1 << 13) - 1

SURVIVOR_SETS       = (6, 8)
LATENCY_FULL_BLOCKS = 6


# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------

def symbol_costs(probabilities, scale):
    total = sum(probabilities)
    return tuple(min(0xFFFF, max(1, round(-math.log2(p / total) * 512 * scale)))
                 for p in probabilities)


def level_probabilities(rng, zero_probability, spread):
    """Probabilities of base symbols 0, 1, 2 and 3 (three or more)."""
    p0 = min(0.98, max(0.03, zero_probability + rng.uniform(-0.06, 0.06)))
    rest = 1.0 - p0
    weights = [1.0, spread * rng.uniform(0.8, 1.2), spread * spread * rng.uniform(0.7, 1.3)]
    return [p0] + [rest * w / sum(weights) for w in weights]


def range_probabilities(rng, m):
    p = [0.55 - 0.07 * m, 0.2 + 0.01 * m, 0.1 + 0.01 * m]
    p = [x * rng.uniform(0.8, 1.2) for x in p]
    return p + [max(0.03, 1.0 - sum(p))]


def base_word(rng, ctx, plane, size_ctx, scale):
    if ctx == 0:
        probabilities = level_probabilities(rng, 0.35 + 0.05 * plane, 0.7)
    elif ctx <= 20:
        group, m = divmod(ctx - 1, 5)
        probabilities = level_probabilities(rng, 0.82 + 0.04 * group - 0.17 * m - 0.02 * size_ctx,
                                            0.35 + 0.1 * m)
    elif ctx <= 30:
        line_zero = ctx < 26
        m = (ctx - 21) % 5
        probabilities = level_probabilities(rng, 0.75 - 0.15 * m + (0 if line_zero else 0.08),
                                            0.35 + 0.1 * m)
    else:
        probabilities = level_probabilities(rng, 0.5, 0.5)
    return symbol_costs(probabilities, scale)


def random_tables(rng, scale):
    base = []
    for address in range(model.BASE_WORDS):
        plane, size_ctx, ctx = address >> 7, (address >> 5) & 3, address & 31
        base.append(base_word(rng, ctx, plane, size_ctx, scale))

    range_ = []
    for address in range(model.RANGE_WORDS):
        rctx = address & 15
        m = rctx % 5 if rctx < 15 else 2
        range_.append(symbol_costs(range_probabilities(rng, m), scale))

    eob = []
    for plane in range(2):
        classes = [math.exp(-0.35 * abs(cls - 3 - plane)) * rng.uniform(0.7, 1.3) for cls in range(11)]
        eob += list(symbol_costs(classes, scale))
    for plane in range(2):
        for ectx in range(4):
            eob += list(symbol_costs([rng.uniform(0.55, 0.8), rng.uniform(0.12, 0.25),
                                      rng.uniform(0.06, 0.2)], scale))
    for plane in range(2):
        for group in range(3):
            eob += list(symbol_costs(range_probabilities(rng, 1 + group), scale))
    skip = [[rng.uniform(0.2, 0.8) for size_ctx in range(4)] for plane in range(2)]
    for plane in range(2):
        eob += [symbol_costs([p, 1 - p], scale)[0] for p in skip[plane]]
    for plane in range(2):
        eob += [symbol_costs([p, 1 - p], scale)[1] for p in skip[plane]]
    return model.Tables(base, range_, eob)


def saturating_tables(rng):
    """Costs near 16 bits, so that rates and path costs saturate."""
    base   = [tuple(rng.randint(0xC000, 0xFFFF) for s in range(4)) for i in range(model.BASE_WORDS)]
    range_ = [tuple(rng.randint(0xC000, 0xFFFF) for s in range(4)) for i in range(model.RANGE_WORDS)]
    eob    = [0xFFFF if rng.random() < 0.5 else rng.randint(0x8000, 0xFFFF)
              for j in range(model.EOB_ENTRIES)]
    return model.Tables(base, range_, eob)


def realistic_config(rng, typical_step, scale, threshold_bits):
    """Bit cost, distortion shift and threshold balanced against a typical step."""
    bit_cost = round(512 * scale)
    ratio = 0.12 * typical_step * typical_step / bit_cost
    shift = min(15, max(0, round(math.log2(ratio))))
    return model.Config(threshold  = min(model.MAX20, round(threshold_bits * bit_cost)),
                        bit_cost   = bit_cost,
                        dist_shift = shift)


# ------------------------------------------------------------------------------
#  Blocks
# ------------------------------------------------------------------------------

SIZES = [(w, h) for w in range(4) for h in range(4)]
SIZE_WEIGHTS = {0: 10, 1: 7, 2: 4, 3: 2}                       # by larger side


def quantize(coef, step):
    level = (2 * abs(coef) + step) // (2 * step)
    level = min(level, LEVEL_MAX)
    return -level if coef < 0 else level


def coefficient_for(rng, level, step):
    """A coefficient that rounds to |level| at this step, with the level's sign."""
    magnitude = abs(level)
    low  = max(0, magnitude * step - step // 2)
    high = magnitude * step + (step - 1) // 2
    if magnitude == 0:
        high = (step - 1) // 2
    value = min(COEF_MAX, rng.randint(low, high))
    if level < 0 or (level == 0 and rng.random() < 0.5):
        value = -value
    return value


def realistic_end(rng, area):
    draw = rng.random()
    if draw < 0.25:
        return rng.randint(1, max(1, area // 16))
    if draw < 0.75:
        return 1 + int(area * 0.5 * rng.random() ** 2)
    return rng.randint(1, area)


def realistic_levels(rng, e, step, big=0.004):
    """Initial level magnitudes, dense near DC, with a nonzero last position."""
    magnitudes = []
    for p in range(e):
        closeness = 1.0 - p / max(e, 1)
        if p == e - 1:
            magnitude = 1 if rng.random() < 0.7 else rng.randint(2, 3)
        elif rng.random() < 0.12 + 0.8 * closeness ** 1.5:
            magnitude = 1
            while rng.random() < 0.25 + 0.45 * closeness and magnitude < 40:
                magnitude += 1
            if rng.random() < big:
                magnitude = rng.randint(40, 2000)
        else:
            magnitude = 0
        magnitudes.append(min(magnitude, LEVEL_MAX, COEF_MAX // step))
    return magnitudes


def make_block(rng, wcode, hcode, tx_class, plane, e=None, step=None, magnitudes=None,
               dc_step=None, reserved=0, junk=True):
    area = (4 << wcode) * (4 << hcode)
    if e is None:
        e = realistic_end(rng, area)
    if step is None:
        step = rng.randint(24, 400)
    if dc_step is None:
        dc_step = max(4, round(step * rng.uniform(0.6, 1.0)))
    header = model.Header(wcode, hcode, tx_class, plane, e, dc_step, step, reserved)
    end = header.end
    if magnitudes is None:
        magnitudes = realistic_levels(rng, end, step)

    coefs, initial = [], []
    for p in range(end):
        this_step = dc_step if p == 0 else step
        magnitude = min(magnitudes[p], COEF_MAX // this_step)
        if p == end - 1:
            magnitude = max(magnitude, 1)
        sign = -1 if rng.random() < 0.5 else 1
        coef = coefficient_for(rng, sign * magnitude, this_step)
        coefs.append(coef)
        initial.append(quantize(coef, this_step))

    padding = []
    if junk:
        padding = [(rng.randint(-COEF_MAX - 1, COEF_MAX), rng.randint(-LEVEL_MAX - 1, LEVEL_MAX))
                   for _ in range(4 * header.groups - end)]
    return model.Block(header, coefs, initial, padding)


def random_shape(rng):
    weights = [SIZE_WEIGHTS[max(w, h)] for w, h in SIZES]
    wcode, hcode = rng.choices(SIZES, weights)[0]
    tx_class = rng.choices([0, 1, 2, 3], [75, 10, 10, 5])[0]
    plane = 1 if rng.random() < 0.35 else 0
    return wcode, hcode, tx_class, plane


def mixed_blocks(rng, positions, step_range):
    """Blocks of random shape until the sum of e + 2 reaches positions."""
    blocks, total = [], 0
    while total < positions:
        wcode, hcode, tx_class, plane = random_shape(rng)
        e = 0 if rng.random() < 0.02 else None
        block = make_block(rng, wcode, hcode, tx_class, plane, e=e, step=rng.randint(*step_range))
        blocks.append(block)
        total += block.header.end + 2
    return blocks


def full_block(rng, plane=0, step=None):
    return make_block(rng, 3, 3, 0, plane, e=1024, step=step)


def result_of(block, segment):
    return model.run_block(block, segment.tables, segment.config, segment.survivors)


# ------------------------------------------------------------------------------
#  Segments
# ------------------------------------------------------------------------------

class Segment:
    def __init__(self, config, tables, survivors):
        self.config    = config
        self.tables    = tables
        self.survivors = survivors
        self.stream    = []            # blocks and raw (first, data) beats

    def add(self, *items):
        self.stream.extend(items)


def realistic_segment(rng, survivors, typical_step=None, threshold_bits=None):
    typical_step   = typical_step or rng.randint(48, 240)
    scale          = rng.uniform(0.6, 1.6)
    threshold_bits = threshold_bits or rng.uniform(8, 14)
    return Segment(realistic_config(rng, typical_step, scale, threshold_bits),
                   random_tables(rng, scale), survivors)


def typical_range(segment):
    step = round(math.sqrt(segment.config.bit_cost * (2 ** segment.config.dist_shift) / 0.12))
    return max(4, step // 2), step * 2


# ------------------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------------------

def run_workload(rng, survivors):
    segment = realistic_segment(rng, survivors)
    steps = typical_range(segment)
    segment.add(full_block(rng, step=rng.randint(*steps)))
    segment.add(*mixed_blocks(rng, 15500, steps))
    segment.add(full_block(rng, plane=1, step=rng.randint(*steps)))
    segment.add(*mixed_blocks(rng, 15500, steps))
    return [segment]


def walked_full_block(rng, segment, steps):
    """A full block whose chosen end of block is its last position, so that
    the traceback reads every decision word."""
    while True:
        step = rng.randint(*steps)
        magnitudes = realistic_levels(rng, 1024, step)
        magnitudes[-1] = rng.randint(4, 8)
        block = make_block(rng, 3, 3, 0, 0, e=1024, step=step, magnitudes=magnitudes)
        if result_of(block, segment).eob == 1024:
            return block


def run_latency(rng, survivors):
    # Full blocks back to back: from the third on, each one's beats wait for
    # the buffer of the block two ahead, which is the worst latency.
    segment = realistic_segment(rng, survivors)
    steps = typical_range(segment)
    segment.add(*[walked_full_block(rng, segment, steps) for _ in range(LATENCY_FULL_BLOCKS)])
    segment.add(make_block(rng, 0, 0, 0, 0, e=8, step=rng.randint(*steps)),
                full_block(rng, step=rng.randint(*steps)))
    return [segment]


def short_block_ending_low(rng, segment, steps, shape=None):
    """A block with e = 5 whose chosen end of block is 4 or less, of the given
    (wcode, hcode, class, plane) or of a random shape."""
    while True:
        wcode, hcode, tx_class, plane = shape or random_shape(rng)
        step = rng.randint(*steps)
        magnitudes = [rng.randint(0, 3) for p in range(4)] + [1]
        block = make_block(rng, wcode, hcode, tx_class, plane, e=5, step=step,
                           magnitudes=magnitudes)
        block.coefs[4] = (1 if block.coefs[4] > 0 else -1) * (step // 2 + rng.randint(0, step // 10))
        block.initial[4] = quantize(block.coefs[4], step)
        if block.initial[4] != 0 and result_of(block, segment).eob <= 4:
            return block


def run_long_short(rng, survivors):
    segment = realistic_segment(rng, survivors)
    steps = typical_range(segment)
    segment.add(make_block(rng, 3, 3, 0, 0, e=400, step=rng.randint(*steps)))
    segment.add(*[make_block(rng, 0, 0, rng.choice([0, 1, 2]), rng.randint(0, 1), e=10,
                             step=rng.randint(*steps)) for _ in range(20)])
    segment.add(full_block(rng, step=rng.randint(*steps)))
    for _ in range(90):
        wcode, hcode, tx_class, plane = random_shape(rng)
        segment.add(make_block(rng, wcode, hcode, tx_class, plane, e=1, step=rng.randint(*steps)))
    segment.add(full_block(rng, plane=1, step=rng.randint(*steps)))
    segment.add(*[short_block_ending_low(rng, segment, steps) for _ in range(40)])
    return [segment]


def run_ring_pairs(rng, survivors):
    # 32x32 blocks of class 0 back to back; a block of e positions takes
    # 1 + ceil(e/4) of the 512 ring words, so the pairs of s0 and s1 take 513
    # words, those of s2 512 and those of s3 514.
    segments = []
    for ends in ((1024, 1020), (1017, 1024), (1020,), (1024,)):
        segment = realistic_segment(rng, survivors)
        steps = typical_range(segment)
        segment.add(*[make_block(rng, 3, 3, 0, rng.randint(0, 1), e=ends[n % len(ends)],
                                 step=rng.randint(*steps)) for n in range(10)])
        segments.append(segment)
    return segments


def run_short_behind(rng, survivors):
    # A full block, then 100 4x4 blocks, which the trellis runs while the
    # traceback reader works on the blocks ahead of them
    segments = []
    for e in (1, 2, 5, 0):
        segment = realistic_segment(rng, survivors)
        steps = typical_range(segment)
        segment.add(full_block(rng, step=rng.randint(*steps)))
        for _ in range(100):
            shape = (0, 0, rng.choice([0, 1, 2]), rng.randint(0, 1))
            if e == 5:
                segment.add(short_block_ending_low(rng, segment, steps, shape))
            else:
                segment.add(make_block(rng, *shape, e=e, step=rng.randint(*steps)))
        segments.append(segment)
    return segments


def short_between_block(rng, segment, steps, e):
    shape = (0, 0, rng.choice([0, 1, 2]), rng.randint(0, 1))
    if e == 5:
        return short_block_ending_low(rng, segment, steps, shape)
    return make_block(rng, *shape, e=e, step=rng.randint(*steps))


def run_short_between(rng, survivors):
    # Full 32x32 blocks with 4x4 blocks between them: the full block behind
    # reaches its initial step while the words of the full block ahead are
    # still unread.  s0 and s1 alternate a full block of e = 1,024 with one
    # 4x4 block of e = 0, 1, 2 or 4, seven pairs each.  s2 puts 1 to 40 4x4
    # blocks of one e between full blocks of e = 1,021, whose highest decision
    # word is done after one step; two blocks of e = 1 leave the reader
    # furthest behind (specification section 5.5).  s3 puts 60 to 300 between
    # full blocks of e = 1,021 to 1,024, all of 257 words.
    segments = []
    for ends in ((0, 1), (2, 4)):
        segment = realistic_segment(rng, survivors)
        steps = typical_range(segment)
        for e in ends:
            for _ in range(7):
                segment.add(full_block(rng, step=rng.randint(*steps)),
                            short_between_block(rng, segment, steps, e))
        segment.add(full_block(rng, step=rng.randint(*steps)))
        segments.append(segment)
    groups = (((1, 0), (2, 0), (3, 0), (6, 0), (40, 0), (1, 1), (2, 1), (3, 1), (6, 1), (40, 1),
               (1, 2), (2, 2), (1, 4), (2, 4), (1, 5), (3, 5)),
              ((60, 0), (150, 1), (230, 0), (260, 0), (300, 1)))
    for n, group in enumerate(groups):
        segment = realistic_segment(rng, survivors)
        steps = typical_range(segment)
        for k, (count, e) in enumerate(group):
            full_e = 1021 if n == 0 else 1024 - k % 4
            segment.add(make_block(rng, 3, 3, 0, rng.randint(0, 1), e=full_e, step=rng.randint(*steps)))
            segment.add(*[short_between_block(rng, segment, steps, e) for _ in range(count)])
        segment.add(make_block(rng, 3, 3, 0, 0, e=1021, step=rng.randint(*steps)))
        segments.append(segment)
    return segments

def run_zero_branch(rng, survivors):
    segment = realistic_segment(rng, survivors)
    steps = typical_range(segment)
    shapes = [(0, 0, 0), (1, 1, 0), (2, 2, 0), (3, 3, 0), (1, 0, 1), (0, 2, 2), (3, 1, 0), (2, 3, 1)]
    for n in range(24):
        wcode, hcode, tx_class = shapes[n % len(shapes)]
        area = (4 << wcode) * (4 << hcode)
        run = rng.randint(3, min(10, area))
        e = rng.randint(run, min(area, run + 60))
        step = rng.randint(*steps)
        magnitudes = realistic_levels(rng, e, step)
        for p in range(e - run, e):
            magnitudes[p] = 1 if rng.random() < 0.6 or n % 4 == 0 else 2
        block = make_block(rng, wcode, hcode, tx_class, n % 2, e=e, step=step, magnitudes=magnitudes)
        for p in range(max(1, e - run), e):
            # near the rounding boundary, so zero and nonzero paths stay close
            magnitude = abs(block.initial[p])
            sign = -1 if block.coefs[p] < 0 else 1
            block.coefs[p] = sign * (magnitude * step - step // 2 + rng.randint(0, step // 4))
            block.initial[p] = quantize(block.coefs[p], step)
        segment.add(block)
    return [segment]


def extreme_block(rng, wcode, hcode, tx_class, plane, e, level_choices, step, dc_step=None):
    """Levels and coefficients at the ends of their ranges, unrelated to a quantizer."""
    header = model.Header(wcode, hcode, tx_class, plane, e, dc_step or step, step,
                          rng.getrandbits(78))
    end = header.end
    initial = [rng.choice(level_choices) for _ in range(end)]
    coefs = [rng.choice([COEF_MAX, -COEF_MAX, -COEF_MAX - 1, 0, rng.randint(-COEF_MAX, COEF_MAX)])
             for _ in range(end)]
    padding = [(rng.randint(-COEF_MAX - 1, COEF_MAX), rng.randint(-LEVEL_MAX - 1, LEVEL_MAX))
               for _ in range(4 * header.groups - end)]
    return model.Block(header, coefs, initial, padding)


def split_distance(block, segment):
    """How far the block is from a split step, where two of candidates 14 to
    17 and two of 18 to 21 survive, candidate 22 survives, at most three of 0
    to 13 do, and the chosen path runs through the slot of candidate 22 or of
    the survivor before it. A split off the chosen path counts 1, each
    survivor too many or too few 2; 0 when some step is a split step."""
    tables, config = segment.tables, segment.config
    slots   = model.initial_slots(segment.survivors)
    best    = 0
    records = [None] * block.header.end
    splits  = {}
    for p in range(block.header.end - 1, -1, -1):
        candidates = model.evaluate(block, tables, config, p, slots)
        values  = [model.candidate_value(slots[c.slot].s, best, c.rate, c.dist) for c in candidates]
        valid   = [c.valid for c in candidates]
        survive = [valid[i] and values[i] < config.threshold for i in range(len(candidates))]
        least   = model.least_cost(values, valid)

        if any(survive):
            earlier = sum(survive[:14])
            splits[p] = (earlier, 2 * abs(sum(survive[14:18]) - 2) + 2 * abs(sum(survive[18:22]) - 2)
                         + 4 * (not survive[22]) + 2 * max(0, earlier - 3))

        mask = survive if any(survive) else valid
        chosen = model.fill_slots(mask, least, len(slots))
        records[p] = [0 if i is None else i for i in chosen]
        slots = [model.Slot() if i is None else
                 model.child_slot(slots[candidates[i].slot], candidates[i], values[i], p,
                                  block.initial[p])
                 for i in chosen]
        best = values[least]

    # chosen path from the final slot
    slot, _ = model.final_step(slots, *end_costs(block, tables))
    distance = 100
    for p, codes in enumerate(records):
        if p in splits:
            earlier, apart = splits[p]
            if apart == 0 and slot not in (4 + earlier, 5 + earlier):
                apart = 1
            distance = min(distance, apart)
        slot = codes[slot] // 3
    return distance


def moved_block(rng, block):
    """The block with one or two positions given another level and coefficient."""
    block = copy.deepcopy(block)
    for _ in range(rng.randint(1, 2)):
        p = rng.randrange(block.header.end)
        magnitude = rng.choice([0, 1, 2, 2, 3, 3, 4, 5])
        sign = rng.choice([1, -1])
        block.coefs[p]   = sign * max(0, round(block.step(p) * (magnitude + rng.uniform(-1.5, 0.5))))
        block.initial[p] = sign * magnitude
    return block


def split_block(rng, segment, wcode, hcode, tx_class, steps):
    """A small block with a split step as split_distance defines it, found by
    moving levels while the distance does not grow."""
    area = (4 << wcode) * (4 << hcode)
    for _ in range(50):
        block = make_block(rng, wcode, hcode, tx_class, rng.randint(0, 1),
                           e=rng.randint(8, min(area, 24)), step=rng.randint(*steps))
        distance = split_distance(block, segment)
        for _ in range(5000):
            if distance == 0:
                return block
            trial = moved_block(rng, block)
            trial_distance = split_distance(trial, segment)
            if trial_distance <= distance:
                block, distance = trial, trial_distance
    raise RuntimeError("no block splits the survivors around candidate 22")


def run_edges(rng, survivors):
    # s0: DIST_SHIFT 0, ends of block 0..4, limits of every header field
    first = realistic_segment(rng, survivors, typical_step=1)
    first.config.dist_shift = 0
    steps = (4, 48)
    first.add((0, rng.getrandbits(128)), (0, 0))
    for e in range(5):
        for wcode, hcode, tx_class in [(0, 0, 0), (3, 3, 1), (1, 2, 2), (2, 0, 3)]:
            first.add(make_block(rng, wcode, hcode, tx_class, e % 2, e=e, step=rng.randint(*steps),
                                 reserved=rng.getrandbits(78)))
    first.add(make_block(rng, 3, 3, 3, 0, e=1024, step=rng.randint(*steps)))
    first.add(make_block(rng, 0, 0, 0, 1, e=2047, step=rng.randint(*steps)))
    first.add(make_block(rng, 1, 1, 1, 0, e=100, step=rng.randint(*steps)))
    first.add(make_block(rng, 3, 3, 2, 1, e=1025, step=rng.randint(*steps)))
    first.add(make_block(rng, 3, 0, 0, 0, e=129, step=rng.randint(*steps)))
    first.add((0, rng.getrandbits(128)))
    first.add(extreme_block(rng, 0, 0, 0, 0, 16, [LEVEL_MAX, -LEVEL_MAX - 1], 0xFFFF))
    first.add(extreme_block(rng, 1, 1, 0, 1, 64, [LEVEL_MAX, -LEVEL_MAX - 1, 1, -1, 2, 0], 0xFFFF, 1))
    first.add(extreme_block(rng, 2, 1, 3, 0, 90, [LEVEL_MAX, -LEVEL_MAX - 1, 15, -16, 3, 0], 1, 0xFFFF))
    first.add(extreme_block(rng, 3, 3, 1, 1, 700, [-1, 1, 0, 0, 2, 14, 15, 29, -30], 16, 16))
    large = make_block(rng, 3, 3, 0, 0, e=1024, step=rng.randint(*steps))
    violation = model.input_beats(large)
    violation[5] = (1, violation[5][1])                       # coefficient beat flagged as a header
    first.add(*violation)

    # s1: DIST_SHIFT 15, BIT_COST and costs at their maximum, T at its maximum
    second = Segment(model.Config(model.MAX20, 0xFFFF, 15), saturating_tables(rng), survivors)
    second.add(extreme_block(rng, 3, 3, 0, 0, 1024, [LEVEL_MAX, -LEVEL_MAX - 1, 40, -41, 3], 1))
    second.add(extreme_block(rng, 3, 3, 2, 1, 1024, [1, -1, 2, 0], 0xFFFF, 0xFFFF))
    second.add(extreme_block(rng, 2, 2, 3, 0, 256, [LEVEL_MAX, -LEVEL_MAX - 1, 0], 0xFFFF, 0))
    second.add(extreme_block(rng, 0, 1, 1, 1, 2047, [LEVEL_MAX, 0, 1], 0, 0))
    for e in range(5):
        second.add(make_block(rng, e % 4, 3 - e % 4, e % 4, e % 2, e=e, step=0xFFFF, dc_step=0xFFFF))
    second.add(make_block(rng, 3, 3, 0, 1, e=1024, step=rng.randint(200, 2000)))

    # s2: T with bit 17 set, 8 to 14 bits over costs scaled up to meet it
    # Candidate 12 (slot 4, choice 0) decides each block, with its value less
    # than 2^17 under T in half of them and less than 2^17 over T in the rest.
    # Candidates are numbered 3 * slot + choice at any survivor count, and the
    # blocks are drawn against the set's own count, so the compare is the same.
    threshold = rng.randint(0x20000, 0x3FFFF)
    bits      = rng.uniform(8, 14)
    scale     = threshold / (512 * bits)
    third = Segment(realistic_config(rng, rng.randint(300, 1500), scale, bits),
                    random_tables(rng, scale), survivors)
    third.config.threshold = threshold
    steps = typical_range(third)
    for below, above in ((1 << 17, 0), (0, 1 << 17)) * 4:
        third.add(compare_edge_block(rng, third, 12, below, above, steps))
    segments = [first, second, third]

    # s3, from eight survivors: steps where two of candidates 14 to 17 and two
    # of 18 to 21 survive with candidate 22, on the chosen path. Only there
    # does the slot select count four marks before candidate 22 from two in
    # each half of its third merge level; the other vectors never give it.
    # Costs up to 4,095 in every table word let the slots' contexts differ.
    if 3 * survivors > 22:
        split = Segment(model.Config(threshold=rng.randint(6000, 12000), bit_cost=rng.randint(0, 1024),
                                     dist_shift=rng.randint(4, 8)),
                        small_cost_tables(rng, 4095), survivors)
        for wcode, hcode, tx_class in ((0, 0, 0), (1, 1, 0)):
            split.add(split_block(rng, split, wcode, hcode, tx_class, (64, 400)))
        segments.append(split)
    return segments


def small_cost_tables(rng, top):
    """Costs of a few units, so that path costs often tie; even block end costs."""
    base   = [tuple(rng.randint(1, top) for s in range(4)) for i in range(model.BASE_WORDS)]
    range_ = [tuple(rng.randint(0, top) for s in range(4)) for i in range(model.RANGE_WORDS)]
    eob    = [rng.randint(1, top) for j in range(model.EOB_ENTRIES)]
    eob[70:86] = [2 * rng.randint(0, top) for j in range(16)]
    return model.Tables(base, range_, eob)


def end_costs(block, tables):
    header = block.header
    return (tables.zero_block_cost(header.plane, header.scan.size_ctx),
            tables.coded_block_cost(header.plane, header.scan.size_ctx))


def slot_outcome(result, block, tables, slot):
    """Levels, end of block, rate and distortion if the block ended in this slot."""
    chosen = result.slots[slot]
    zero_cost, coded_cost = end_costs(block, tables)
    end_cost = coded_cost if chosen.nz else zero_cost
    return (tuple(model.traceback(result.records, slot, chosen.eob)), chosen.eob,
            model.saturate(chosen.acc_rate + end_cost, model.MAX24), chosen.acc_dist)


def final_choice_one_more(result, block, tables, slot):
    """Chosen slot when the given slot's total is one unit higher."""
    zero_cost, coded_cost = end_costs(block, tables)
    best, best_total = None, None
    for j, candidate in enumerate(result.slots):
        if candidate.valid:
            total = candidate.s + (coded_cost if candidate.nz else zero_cost) + (j == slot)
            if best is None or total < best_total:
                best, best_total = j, total
    return best


def final_tie_block(rng, segment, slot):
    """A block that ends in the given slot, with an even end cost, and would end
    elsewhere with another result if that slot's total were one unit higher."""
    for _ in range(200000):
        wcode, hcode, tx_class, plane = random_shape(rng)
        area = (4 << wcode) * (4 << hcode)
        block = make_block(rng, wcode, hcode, tx_class, plane, e=rng.randint(2, min(area, 12)),
                           step=rng.randint(20, 200))
        result = result_of(block, segment)
        zero_cost, coded_cost = end_costs(block, segment.tables)
        if result.final_slot != slot or (coded_cost if result.slots[slot].nz else zero_cost) % 2:
            continue
        other = final_choice_one_more(result, block, segment.tables, slot)
        if slot_outcome(result, block, segment.tables, other) != slot_outcome(result, block, segment.tables, slot):
            return block
    raise RuntimeError(f"no final tie block for slot {slot}")


def outcome_with_compare_flipped(block, segment, index, below, above=0):
    """Block result when candidate index fails its threshold compare at every
    step where its value lies less than below under T, and passes it where the
    value lies less than above over T."""
    tables, config = segment.tables, segment.config
    threshold = config.threshold
    slots     = model.initial_slots(segment.survivors)
    best      = 0
    records   = [None] * block.header.end
    fallback  = 0
    for p in range(block.header.end - 1, -1, -1):
        candidates = model.evaluate(block, tables, config, p, slots)
        values  = [model.candidate_value(slots[c.slot].s, best, c.rate, c.dist) for c in candidates]
        valid   = [c.valid for c in candidates]
        survive = [valid[i] and values[i] < threshold for i in range(len(candidates))]
        if valid[index] and threshold - below <= values[index] < threshold + above:
            survive[index] = not survive[index]
        least = model.least_cost(values, valid)
        mask  = survive if any(survive) else valid
        fallback += not any(survive)
        new_slots, codes = [], []
        for i in model.fill_slots(mask, least, len(slots)):
            if i is None:
                new_slots.append(model.Slot())
                codes.append(0)
            else:
                candidate = candidates[i]
                new_slots.append(model.child_slot(slots[candidate.slot], candidate, values[i], p,
                                                  block.initial[p]))
                codes.append(3 * candidate.slot + candidate.choice)
        slots, best, records[p] = new_slots, values[least], model.Record(codes, block.initial[p])
    zero_cost, coded_cost = end_costs(block, tables)
    final, end_cost = model.final_step(slots, zero_cost, coded_cost)
    chosen = slots[final]
    return (tuple(model.traceback(records, final, chosen.eob)), chosen.eob,
            model.saturate(chosen.acc_rate + end_cost, model.MAX24), chosen.acc_dist, fallback)


def compare_edge_block(rng, segment, index, below, above=0, steps=(200, 800)):
    """A block whose result turns on the threshold compare of candidate index
    for a value less than below under T, or less than above over T."""
    for _ in range(200000):
        wcode, hcode, tx_class, plane = random_shape(rng)
        area = (4 << wcode) * (4 << hcode)
        block = make_block(rng, wcode, hcode, tx_class, plane, e=rng.randint(16, min(area, 48)),
                           step=rng.randint(*steps))
        result = result_of(block, segment)
        plain = (tuple(result.levels), result.eob, result.rate, result.dist, result.fallback_steps)
        if outcome_with_compare_flipped(block, segment, index, below, above) != plain:
            return block
    raise RuntimeError(f"no threshold compare block for candidate {index}")


def run_thresholds(rng, survivors):
    segments = []
    for threshold in (0, model.MAX20):
        segment = realistic_segment(rng, survivors)
        segment.config.threshold = threshold
        steps = typical_range(segment)
        segment.add(full_block(rng, step=rng.randint(*steps)))
        segment.add(*mixed_blocks(rng, 1500, steps))
        segments.append(segment)

    # s2: final choices won by one unit, by every slot from 1 to the last;
    # slot 0 always holds the least cost
    ties = Segment(model.Config(threshold=24, bit_cost=4, dist_shift=12), small_cost_tables(rng, 8),
                   survivors)
    for slot in range(1, survivors):
        ties.add(final_tie_block(rng, ties, slot), final_tie_block(rng, ties, slot))
    segments.append(ties)

    # s3: T with bit 16 set, and survivors up to 2^17 below it that decide the result
    edge = realistic_segment(rng, survivors)
    edge.config.threshold  = rng.randint(0x10000, 0x1FFFF)
    edge.config.dist_shift = 4
    for index in (12, 9, 15):
        edge.add(compare_edge_block(rng, edge, index, 1 << 17))
    segments.append(edge)
    return segments


def run_classes(rng, survivors):
    segment = realistic_segment(rng, survivors)
    steps = typical_range(segment)
    n = 0
    for tx_class in range(3):
        for wcode in range(4):
            for hcode in range(4):
                area = (4 << wcode) * (4 << hcode)
                e = rng.randint(1, area) if area <= 64 else rng.randint(area // 16, area // 3)
                segment.add(make_block(rng, wcode, hcode, tx_class, n % 2, e=e,
                                       step=rng.randint(*steps)))
                n += 1
    return [segment]


def run_mix(positions):
    def run(rng, survivors):
        segment = realistic_segment(rng, survivors)
        segment.add(*mixed_blocks(rng, positions, typical_range(segment)))
        return [segment]
    return run


def run_reset(rng, survivors):
    first = realistic_segment(rng, survivors)
    steps = typical_range(first)
    first.add(full_block(rng, step=rng.randint(*steps)))
    first.add(*mixed_blocks(rng, 800, steps))
    second = Segment(first.config, first.tables, survivors)
    second.add(*mixed_blocks(rng, 600, steps))
    second.add(full_block(rng, step=rng.randint(*steps)))
    return [first, second]


RUNS = {
    "workload":        (101, run_workload),
    "latency":         (102, run_latency),
    "long_short":      (103, run_long_short),
    "zero_branch":     (104, run_zero_branch),
    "edges":           (105, run_edges),
    "thresholds":      (106, run_thresholds),
    "classes":         (107, run_classes),
    "backpressure":    (108, run_mix(3000)),
    "ahb":             (109, run_mix(500)),
    "reset_core":      (110, run_reset),
    "reset_fab":       (111, run_reset),
    "reset_ahb":       (112, run_mix(300)),
    "ring_pairs":      (113, run_ring_pairs),
    "short_behind":    (114, run_short_behind),
    "reset_fab_edges": (115, run_mix(300)),
    "short_between":   (116, run_short_between),
}


# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------

def block_word(block, result, input_count):
    header = block.header
    return (header.end
            | result.eob << 11
            | input_count << 22
            | len(model.output_beats(result)) << 31
            | header.wcode << 40
            | header.hcode << 42
            | header.tx_class << 44
            | header.plane << 46
            | result.fallback_steps << 48)


def segment_files(segment):
    """File name to (values, digits) of one segment, with its statistics."""
    beats, out, blocks = [], [], []
    positions = 0
    fallback = 0
    for item in segment.stream:
        if isinstance(item, model.Block):
            beats += model.input_beats(item)
        else:
            beats.append(item)

    # framing as the port does it, so dropped and odd beats are modelled too
    for block in model.parse_stream(beats):
        result = result_of(block, segment)
        level_beats = model.output_beats(result)
        out += level_beats
        blocks.append(block_word(block, result, 1 + block.header.groups))
        positions += block.header.end + 2
        fallback += result.fallback_steps

    files = {
        "config.hex": (segment.config.lines(), model.WORD_DIGITS),
        "tables.hex": (segment.tables.lines(), model.TABLE_DIGITS),
        "in.hex":     ([first << 128 | data for first, data in beats], model.IN_DIGITS),
        "out.hex":    (out, model.OUT_DIGITS),
        "counts.hex": ([len(beats), len(out)], model.WORD_DIGITS),
        "blocks.hex": (blocks, 16),
    }
    stats = {"blocks": len(blocks), "positions": positions, "in": len(beats),
             "out": len(out), "fallback": fallback}
    return files, stats


def write_folder(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name, (values, digits) in files.items():
        model.write_hex(folder / name, values, digits)


def set_folder(root, survivors):
    return root if survivors == model.SURVIVORS else root / f"s{survivors}"


def generate(names, root, survivors):
    report = []
    for name in names:
        seed, build = RUNS[name]
        segments = build(random.Random(seed), survivors)
        for n, segment in enumerate(segments):
            folder = set_folder(root, survivors) / name
            if len(segments) > 1:
                folder = folder / f"s{n}"
            files, stats = segment_files(segment)
            write_folder(folder, files)
            report.append((folder.relative_to(root), stats))
    return report


def compare(stored, fresh):
    differences = []
    for path in sorted(fresh.rglob("*.hex")):
        relative = path.relative_to(fresh)
        old = stored / relative
        if not old.exists() or old.read_text() != path.read_text():
            differences.append(str(relative))
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench vector folders")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--check", action="store_true", help="compare with the stored folders")
    parser.add_argument("--survivors", type=int, choices=SURVIVOR_SETS, action="append",
                        help="survivor count of the set (default: every set)")
    args = parser.parse_args(argv)
    counts = args.survivors or list(SURVIVOR_SETS)

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            for survivors in counts:
                generate(args.runs, pathlib.Path(scratch), survivors)
            differences = compare(HERE, pathlib.Path(scratch))
        for relative in differences:
            print(f"stale: {relative}", file=sys.stderr)
        return 1 if differences else 0

    for survivors in counts:
        for folder, stats in generate(args.runs, HERE, survivors):
            print(f"{str(folder):20} {stats['blocks']:5} blocks {stats['positions']:6} positions "
                  f"{stats['in']:6} in {stats['out']:6} out {stats['fallback']:6} fallback steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
