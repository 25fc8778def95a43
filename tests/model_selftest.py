#!/usr/bin/env python3
"""Self-check of the reference model; MODEL_SELFTEST_BREAK=1 perturbs one expected value."""

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import trb_model as m  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def cube(low, high):
    return tuple(bits(v) for v in low + high)


# FP corner cases: (a, op, b, expected)
ONE = 0x3F800000
CORNERS = [
    (ONE, "+", 0x33800000, 0x3F800000),            # 1 + 2^-24, tie to even
    (ONE, "+", 0x34400000, 0x3F800002),            # 1 + 3*2^-24, tie rounds up
    (ONE, "+", 0x33800001, 0x3F800001),            # just above the tie
    (0x3F800001, "+", 0x33800000, 0x3F800002),     # tie from an odd significand
    (ONE, "+", 0xB3000000, 0x3F800000),            # 1 - 2^-25, tie to even
    (ONE, "+", 0xB3800000, 0x3F7FFFFF),            # 1 - 2^-24, exact
    (ONE, "+", 0x0D800000, 0x3F800000),            # 1 + 2^-100
    (ONE, "+", 0xBF800000, 0x00000000),            # x + (-x) = +0
    (0xBF800000, "+", ONE, 0x00000000),
    (0x80000000, "+", 0x80000000, 0x80000000),     # -0 + -0
    (0x00000000, "+", 0x80000000, 0x00000000),
    (0x00000001, "+", 0x00000001, 0x00000000),     # subnormals read as zero
    (0x80000001, "+", 0x80000001, 0x80000000),
    (0x80400000, "+", 0x00400000, 0x00000000),
    (0x007FFFFF, "+", ONE, ONE),
    (0x00C00000, "+", 0x80800000, 0x00000000),     # 2^-127 result flushes, sign kept
    (0x80C00000, "+", 0x00800000, 0x80000000),
    (0x00800001, "+", 0x80800000, 0x00000000),
    (0x7F7FFFFF, "+", 0x7F7FFFFF, 0x7F800000),     # overflow
    (0x7F7FFFFF, "+", 0x73000000, 0x7F800000),     # half ulp at the top rounds up
    (0x7F7FFFFF, "+", 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, "+", 0xF3000000, 0xFF800000),
    (0x7F800000, "+", 0xFF800000, m.QNAN),         # inf - inf
    (0x7F800000, "+", 0xFF7FFFFF, 0x7F800000),
    (0xFF800000, "+", 0xFF800000, 0xFF800000),
    (0xFFFFFFFF, "+", ONE, m.QNAN),                # NaN input canonical
    (0x7F800001, "+", 0x7F800000, m.QNAN),
    (ONE, "*", 0x7F800000, 0x7F800000),
    (0x00000000, "*", 0x7F800000, m.QNAN),         # 0 * inf
    (0x00000001, "*", 0xFF800000, m.QNAN),         # subnormal * inf
    (0x80000000, "*", 0x40A00000, 0x80000000),     # -0 * 5
    (0xC0000000, "*", 0x40400000, 0xC0C00000),     # -2 * 3
    (0x00400000, "*", 0x71800000, 0x00000000),     # subnormal * 2^100
    (0x00800000, "*", 0x3F000000, 0x00000000),     # 2^-127 flushes
    (0x80800000, "*", 0x3F000000, 0x80000000),
    (0x3F7FFFFE, "*", 0x00800001, 0x00800000),     # rounds up to 2^-126
    (0x3F7FFFFF, "*", 0x00800000, 0x00000000),     # (1 - 2^-24) * 2^-126 stays below
    (0x7F7FFFFF, "*", 0x40000000, 0x7F800000),
    (0xFF7FFFFF, "*", 0x40000000, 0xFF800000),
    (0x3FFFFFFF, "*", 0x3FFFFFFF, 0x407FFFFE),     # (2 - 2^-23)^2
    (0x3F800001, "*", 0x3F800001, 0x3F800002),     # 1 + 2^-22 + 2^-46
    (0x7FC00000, "*", 0x00000000, m.QNAN),
]
if os.environ.get("MODEL_SELFTEST_BREAK") == "1":
    CORNERS[0] = (ONE, "+", 0x33800000, 0x3F800001)
for a, op, b, expected in CORNERS:
    got = m.fp32_add(a, b) if op == "+" else m.fp32_mul(a, b)
    check(f"fp {a:08x} {op} {b:08x}", f"{got:08x}", f"{expected:08x}")
    # both operations commute bit for bit
    again = m.fp32_add(b, a) if op == "+" else m.fp32_mul(b, a)
    check(f"fp commute {a:08x} {op} {b:08x}", again, got)
check("sub 1 - 1", m.fp32_sub(ONE, ONE), 0)
check("sub -0 - +0", m.fp32_sub(0x80000000, 0), 0x80000000)


# Independent reference: binary64 arithmetic, then rounding to 24 bits by frexp
def reference(op, a, b):
    values = []
    for x in (a, b):
        if (x >> 23) & 0xFF == 0:
            values.append(-0.0 if x >> 31 else 0.0)
        else:
            values.append(struct.unpack("<f", struct.pack("<I", x))[0])
    exact = values[0] + values[1] if op == "+" else values[0] * values[1]
    if math.isnan(exact):
        return m.QNAN
    if math.isinf(exact) or exact == 0:
        return bits(exact)
    sign = 0x80000000 if exact < 0 else 0
    fraction, exponent = math.frexp(abs(exact))
    rounded = round(fraction * 2 ** 24) * 2.0 ** (exponent - 24)
    if rounded < 2.0 ** -126:
        return sign
    if rounded >= 2.0 ** 128:
        return sign | m.INF
    return sign | bits(rounded)


rng = random.Random(7)
SPECIALS = [0, 0x80000000, m.INF, 0xFF800000, m.QNAN, 0xFFFFFFFF, 1, 0x807FFFFF,
            0x7F7FFFFF, 0x00800000, ONE]


def random_operand():
    if rng.random() < 0.1:
        return rng.choice(SPECIALS)
    exponent = rng.choice([rng.randrange(256), rng.randrange(118, 136), rng.randrange(8),
                           rng.randrange(248, 256)])
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


mismatches = 0
for _ in range(30000):
    a = random_operand()
    b = random_operand()
    if rng.random() < 0.3:
        # near cancellation
        b = ((a ^ rng.choice([0, 0x80000000])) + rng.randrange(-3, 4)) & m.MASK32
    for op, function in (("+", m.fp32_add), ("*", m.fp32_mul)):
        if function(a, b) != reference(op, a, b):
            mismatches += 1
            if mismatches <= 5:
                print(f"FAIL random {a:08x} {op} {b:08x}: {function(a, b):08x} "
                      f"vs {reference(op, a, b):08x}")
check("random FP against binary64 reference", mismatches, 0)


# Total order
ORDER = [0xFFFFFFFF, 0xFFC00000, 0xFF800000, 0xFF7FFFFF, 0xBF800000, 0x80000001,
         0x80000000, 0x00000000, 0x00000001, ONE, 0x7F7FFFFF, 0x7F800000, 0x7FC00000,
         0x7FFFFFFF]
check("total order", sorted(ORDER, key=m.fp32_key), ORDER)
check("less strict", m.fp32_less(ONE, ONE), False)


# Areas
check("area 1x2x3", m.box_area(cube((0, 0, 0), (1, 2, 3))), bits(11.0))
check("area sum order", m.box_area(cube((0, 0, 0), (1, 1, 2.0 ** -24))), ONE)
check("area inverted x", m.box_area(cube((1, 0, 0), (0, 2, 3))), bits(6.0))
check("area inf x", m.box_area(cube((0, 0, 0), (math.inf, 2, 3))), m.INF)
check("area inf meets zero", m.box_area(cube((0, 0, 0), (math.inf, 0, 3))), m.QNAN)
check("area NaN extent", m.box_area((m.QNAN, 0, 0, ONE, bits(2.0), bits(3.0))), bits(6.0))
check("area -inf low", m.box_area(cube((-math.inf, 0, 0), (1, 1, 1))), m.INF)
check("area subnormal extent", m.box_area((0, 0, 0, 0x00400000, ONE, ONE)), ONE)
NAN_BOXES = [(0xFFC00001, 0, 0, ONE, ONE, ONE), (0x7FC00000, 0, 0, 0x7FC00001, ONE, ONE)]
check("NaN box min/max", m.subset_box(NAN_BOXES + [(0,) * 6] * 5, 0x03),
      (0xFFC00001, 0, 0, 0x7FC00001, ONE, ONE))


# Worked example of the interface document
def tree_text(result, mask):
    if bin(mask).count("1") == 1:
        return str(mask.bit_length() - 1)
    if result["collapse"][mask]:
        return "{" + ",".join(str(i) for i in range(7) if mask >> i & 1) + "}"
    part = result["split"][mask]
    return "(" + tree_text(result, part) + "," + tree_text(result, mask ^ part) + ")"


def fields(beat):
    return (beat >> 192 & 0x7F, beat >> 199 & 0x7F, beat >> 206 & 0x7F, beat >> 213 & 1,
            beat >> 214 & 1, beat >> 215 & 7, beat >> 218 & 7, beat >> 221 & 7,
            beat >> 224 & 1, beat >> 225 & 1, beat >> 226)


EXAMPLE_BOXES = [cube((0, 0, 0), (1, 1, 1)), cube((2, 0, 0), (3, 1, 1)),
                 cube((7, 0, 0), (8, 1, 1)), cube((10, 0, 0), (11, 1, 1)),
                 cube((12, 0, 0), (13, 1, 1)), cube((30, 0, 0), (31, 1, 1)),
                 cube((30, 0, 0), (31, 1, 1))]
# mask, left, right, left leaf, right leaf, index, left index, right index, collapsed, last, zero
EXAMPLE_BEATS = [
    (0x7F, 0x1F, 0x60, 0, 1, 0, 1, 0, 0, 0, 0),
    (0x1F, 0x03, 0x1C, 0, 0, 1, 2, 3, 0, 0, 0),
    (0x03, 0x01, 0x02, 1, 1, 2, 0, 0, 0, 0, 0),
    (0x1C, 0x04, 0x18, 1, 0, 3, 0, 4, 0, 0, 0),
    (0x18, 0x08, 0x10, 1, 1, 4, 0, 0, 0, 1, 0),
]
example = m.search(EXAMPLE_BOXES, m.DEFAULT_SCALES)
check("example tree", tree_text(example, m.ROOT), "(((0,1),(2,(3,4))),{5,6})")
example_beats = m.emit(EXAMPLE_BOXES, example["split"], example["collapse"])
check("example beats", [fields(beat) for beat in example_beats], EXAMPLE_BEATS)
check("example root box", m.beat_box(example_beats[0]), cube((0, 0, 0), (31, 1, 1)))
check("example node 3 box", m.beat_box(example_beats[3]), cube((7, 0, 0), (13, 1, 1)))
leaf_beats = [m.box_bits(box) | (0x1000 + i) << 192 | 0xABCD << 224
              for i, box in enumerate(EXAMPLE_BOXES)]
check("example from beats", m.treelet_nodes(leaf_beats, m.DEFAULT_SCALES), example_beats)


# Ties: all splits equal pick the first, split kept on a tie with collapse
UNIT = [cube((0, 0, 0), (1, 1, 1))] * 7
HUGE = bits(1e30)
CHAIN = "(0,(1,(2,(3,(4,(5,6))))))"
split_tie = m.search(UNIT, (ONE,) + (HUGE,) * 6)
check("split tie takes first", tree_text(split_tie, m.ROOT), CHAIN)
EDGE_SCALES = tuple(bits(2.0 * k - 1) for k in range(1, 8))
edge_tie = m.search(UNIT, EDGE_SCALES)
check("split kept on collapse tie", tree_text(edge_tie, m.ROOT), CHAIN)
check("collapse tie cost", edge_tie["cost"][m.ROOT], bits(39.0))
below = m.search(UNIT, EDGE_SCALES[:6] + (EDGE_SCALES[6] - 1,))
check("collapse one ulp cheaper", below["collapse"][m.ROOT], True)
check("collapsed root beat", [fields(b) for b in m.emit(UNIT, below["split"], below["collapse"])],
      [(0x7F, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0)])
check("equal boxes default scales", tree_text(m.search(UNIT, m.DEFAULT_SCALES), m.ROOT),
      "{0,1,2,3,4,5,6}")
chain_beats = m.emit(UNIT, split_tie["split"], split_tie["collapse"])
check("chain beats", [fields(b)[:8] for b in chain_beats],
      [(0x7F >> k << k, 1 << k, 0x7F >> (k + 1) << (k + 1), 1, int(k == 5), k,
        0, k + 1 if k < 5 else 0) for k in range(6)])


# Brute force over every tree, collapses included
def all_trees(boxes, scales, area, mask, memo):
    """Every tree over mask as (cost, text), costed in the specification's order."""
    if mask in memo:
        return memo[mask]
    size = bin(mask).count("1")
    members = ",".join(str(i) for i in range(7) if mask >> i & 1)
    trees = [(m.fp32_mul(scales[size - 1], area[mask]), members if size == 1 else "{" + members + "}")]
    lowest = mask & -mask
    for part in range(1, mask):
        if part & ~mask or not part & lowest:
            continue
        for left_cost, left in all_trees(boxes, scales, area, part, memo):
            for right_cost, right in all_trees(boxes, scales, area, mask ^ part, memo):
                cost = m.fp32_add(area[mask], m.fp32_add(left_cost, right_cost))
                trees.append((cost, "(" + left + "," + right + ")"))
    memo[mask] = trees
    return trees


def random_treelet(rng, grid):
    boxes = []
    for _ in range(7):
        box = []
        for axis in range(3):
            if grid:
                low = rng.randrange(4) * 0.5
                size = rng.randrange(3) * 0.5
            else:
                low = rng.uniform(0, 10)
                size = rng.uniform(0, 3)
            box.append((low, low + size))
        boxes.append(tuple(bits(b[0]) for b in box) + tuple(bits(b[1]) for b in box))
    if grid and rng.random() < 0.5:
        leaf = rng.randrange(7)
        coordinate = rng.randrange(6)
        odd = rng.choice([m.INF, 0xFF800000, m.QNAN, 0xFFFFFFFF, 0x00000001, 0x80000000])
        boxes[leaf] = boxes[leaf][:coordinate] + (odd,) + boxes[leaf][coordinate + 1:]
    return boxes


def random_scales(rng):
    return tuple(bits(rng.uniform(0.5, 1.5) * k * 2.0 ** rng.randrange(-2, 2)) for k in range(1, 8))


rng = random.Random(11)
unique = 0
for trial in range(int(os.environ.get("MODEL_SELFTEST_TREES", "8"))):
    boxes = random_treelet(rng, grid=trial % 2 == 1)
    scales = random_scales(rng) if trial % 3 else m.DEFAULT_SCALES
    result = m.search(boxes, scales)
    trees = all_trees(boxes, scales, result["area"], m.ROOT, {})
    best = min(m.fp32_key(cost) for cost, _ in trees)
    winners = [text for cost, text in trees if m.fp32_key(cost) == best]
    chosen = tree_text(result, m.ROOT)
    check(f"brute force cost {trial}", m.fp32_key(result["cost"][m.ROOT]), best)
    check(f"brute force tree {trial} is optimal", chosen in winners, True)
    if len(winners) == 1:
        unique += 1
        check(f"brute force unique tree {trial}", chosen, winners[0])
    for lanes in (1, 3, 5):
        check(f"brute force {trial} at {lanes} lanes", m.search(boxes, scales, lanes), result)
print(f"brute force: {trial + 1} treelets, {len(trees)} trees each, {unique} with one optimum")


# Min-cost tree, one issue cycle: lanes are (sum, mask, part, first, last)
TWO = bits(2.0)
cycle_tie = [(TWO, 0x0F, 0x01, True, False), (TWO, 0x0F, 0x03, False, False),
             (ONE, 0x0F, 0x05, False, False), (ONE, 0x0F, 0x07, False, False)]
check("min tree first of equal lanes", m.min_tree(cycle_tie, None), ([], (ONE, 0x05)))
check("min tree running keeps a tie", m.min_tree([(ONE, 0x0F, 0x09, False, True)], (ONE, 0x05)),
      ([(0x0F, ONE, 0x05)], None))
check("min tree lane under the running one",
      m.min_tree([(0, 0x0F, 0x09, False, True)], (ONE, 0x05)), ([(0x0F, 0, 0x09)], None))
packed = [(ONE, 0x07, 0x05, False, True), (TWO, 0x0B, 0x01, True, False),
          (m.QNAN, 0x0B, 0x03, False, True), (m.QNAN, 0x0D, 0x01, True, False),
          (m.QNAN, 0x0D, 0x05, False, True)]
check("min tree segments", m.min_tree(packed, (TWO, 0x03)),
      ([(0x07, ONE, 0x05), (0x0B, TWO, 0x01), (0x0D, m.QNAN, 0x01)], None))
check("min tree open segment", m.min_tree(packed[:4], (TWO, 0x03)),
      ([(0x07, ONE, 0x05), (0x0B, TWO, 0x01)], (m.QNAN, 0x01)))


# Framing
GOOD = [(beat, int(i == 6)) for i, beat in enumerate(leaf_beats)]
stream = ([(1, 0), (2, 1)] + GOOD + [(3, 0)] * 7 + GOOD
          + [(4, 0)] * 6 + [(5, 0), (6, 1)] + [(7, 1)] + GOOD)
nodes, counts = m.run_stream(stream, m.DEFAULT_SCALES)
check("framing counts", counts, {"treelets": 3, "framing_errors": 5, "nodes": 15})
check("framing nodes", [beat for beat, _ in nodes], example_beats * 3)
check("node_last", [last for _, last in nodes], [0, 0, 0, 0, 1] * 3)

if failures:
    print(f"model self-test FAIL ({len(failures)} checks)")
    sys.exit(1)
print("model self-test PASS")
