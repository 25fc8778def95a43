#!/usr/bin/env python3
"""Lane counts in the model and the schedule; MODEL_LANES_BREAK=1 breaks one expected value."""

import glob
import os
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import trb_model as m  # noqa: E402
import trb_schedule as schedule  # noqa: E402

failures = []
checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got == expected:
        return
    failures.append(name)
    if isinstance(got, list) and isinstance(expected, list):
        # node streams are long, so name the first beat that differs
        index = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b),
                     min(len(got), len(expected)))
        print(f"FAIL {name}: {len(got)} items against {len(expected)}, first differs at {index}")
    else:
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


# Enumeration order of the schedule against the model's
order_ok = all(schedule.split_part(mask, index) == part
               for mask in range(1, 128) for index, part in enumerate(m.splits_of(mask)))
check("split order", order_ok, True)
every_split = [(mask, part) for mask in m.masks_by_size() for part in m.splits_of(mask)]
for lanes in (3, 4, 5):
    cycles = schedule.split_cycles(lanes)
    check(f"{lanes} lanes issue every split once, in order",
          [(mask, part) for cycle in cycles for mask, part, _, _ in cycle], every_split)
    widths = {len(cycle) for cycle in cycles}
    sizes = {len({bin(mask).count("1") for mask, _, _, _ in cycle}) for cycle in cycles}
    check(f"{lanes} lanes, at most {lanes} splits of one size a cycle",
          (min(widths) > 0, max(widths) <= lanes, sizes), (True, True, {1}))


# Schedule count: per size (read cycles, cycles from first issue to last cost readable)
TABLES = {
    4: {1: (0, 7), 2: (17, 39), 3: (28, 71), 4: (62, 103), 5: (79, 106), 6: (55, 70), 7: (16, 25)},
    5: {1: (0, 7), 2: (17, 39), 3: (28, 71), 4: (49, 88), 5: (63, 90), 6: (44, 58), 7: (13, 22)},
}
INTERVALS = {3: 491, 4: 421, 5: 375}
for lanes, interval in INTERVALS.items():
    table, got = schedule.count(lanes)
    check(f"treelet interval at {lanes} lanes", got, interval)
    if lanes in TABLES:
        check(f"schedule table at {lanes} lanes", table, TABLES[lanes])
    print(f"schedule: {got} cycles per treelet at {lanes} lanes")


# Case files
def hex_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def beats(path):
    return [(word & ((1 << 256) - 1), word >> 256) for word in hex_words(path)]


cases = sorted(glob.glob(os.path.join(HERE, "cases", "*.cfg.hex")))
check("case files found", len(cases) > 0, True)
for config_path in cases:
    base = config_path[:-len(".cfg.hex")]
    name = os.path.basename(base)
    config = hex_words(config_path)
    stream = beats(base + ".in.hex")
    runs = [("out", tuple(config[0:7]))]
    if os.path.exists(base + ".alt.hex"):
        runs.append(("alt", tuple(config[7:14])))

    for kind, scales in runs:
        expected = beats(base + f".{kind}.hex")
        four, counts = m.run_stream(stream, scales, lanes=4)
        five, _ = m.run_stream(stream, scales, lanes=5)
        check(f"{name}.{kind} at 5 lanes equals 4 lanes", five, four)
        check(f"{name}.{kind} at 4 lanes equals the file", four, expected)
        if kind == "out":
            totals = [len(stream), counts["nodes"], counts["treelets"], counts["framing_errors"]]
            check(f"{name} counts", totals, config[14:18])
        print(f"case {name}.{kind}: {counts['treelets']} treelets, {len(four)} nodes")


# Root ties. In each treelet two root splits have the same least sum and every other split costs
# more. In the first the pair shares an issue cycle at four lanes and not at five, where the earlier
# split is on lane 4 and the later on lane 0 of the next cycle. The second is the other way round.
def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def grid_box(low, high):
    return tuple(f32(v) for v in low) + tuple(f32(v) for v in high)


TIES = [
    ("tie shares a cycle at 4 lanes only", [
        ((6, 2, 2), (7, 3, 3)), ((0, 1, 6), (2, 2, 8)), ((6, 1, 7), (8, 3, 8)),
        ((5, 2, 2), (6, 3, 3)), ((4, 2, 4), (5, 3, 6)), ((1, 7, 5), (3, 9, 6)),
        ((1, 3, 4), (3, 4, 6))], 4, 5),
    ("tie shares a cycle at 5 lanes only", [
        ((6, 5, 2), (7, 6, 3)), ((7, 0, 4), (8, 1, 5)), ((3, 7, 2), (5, 9, 3)),
        ((5, 5, 6), (7, 7, 7)), ((3, 7, 2), (4, 9, 4)), ((5, 0, 3), (7, 2, 5)),
        ((7, 3, 5), (8, 5, 6))], 5, 4),
]


def placement(lanes, mask, part):
    for number, cycle in enumerate(schedule.split_cycles(lanes)):
        for lane, (cycle_mask, cycle_part, _, _) in enumerate(cycle):
            if (cycle_mask, cycle_part) == (mask, part):
                return number, lane
    return None


for name, corners, shared, apart in TIES:
    boxes = [grid_box(low, high) for low, high in corners]
    reference = m.search(boxes, m.DEFAULT_SCALES, lanes=4)
    sums = [m.fp32_add(reference["cost"][part], reference["cost"][m.ROOT ^ part])
            for part in m.splits_of(m.ROOT)]
    least = min(sums, key=m.fp32_key)
    tied = [part for part, total in zip(m.splits_of(m.ROOT), sums) if total == least]
    check(f"{name}: two splits share the least sum", len(tied), 2)
    if len(tied) != 2:
        continue
    first, second = tied
    check(f"{name}: root kept as a split", reference["collapse"][m.ROOT], False)

    # where the two splits are issued
    places = {lanes: (placement(lanes, m.ROOT, first), placement(lanes, m.ROOT, second))
              for lanes in (3, 4, 5)}
    (shared_first, shared_second), (apart_first, apart_second) = places[shared], places[apart]
    check(f"{name}: one cycle at {shared} lanes", shared_first[0] == shared_second[0], True)
    check(f"{name}: two cycles at {apart} lanes", apart_first[0] != apart_second[0], True)
    if apart == 5:
        check(f"{name}: two lanes at 5 lanes", apart_first[1] != apart_second[1], True)

    expected = {3: first, 4: first, 5: first}
    if os.environ.get("MODEL_LANES_BREAK") == "1" and shared == 4:
        expected[5] = second
    beats_by_lanes = {}
    for lanes in (3, 4, 5):
        result = m.search(boxes, m.DEFAULT_SCALES, lanes)
        check(f"{name}: root split at {lanes} lanes", f"{result['split'][m.ROOT]:02x}",
              f"{expected[lanes]:02x}")
        beats_by_lanes[lanes] = m.emit(boxes, result["split"], result["collapse"])
    check(f"{name}: node beats at 3 and 5 lanes equal 4 lanes",
          [beats_by_lanes[3], beats_by_lanes[5]], [beats_by_lanes[4]] * 2)
    check(f"{name}: root beat's left part", beats_by_lanes[4][0] >> 199 & 0x7F, first)
    where = ", ".join(f"{lanes} lanes {places[lanes][0]} {places[lanes][1]}" for lanes in (3, 4, 5))
    print(f"{name}: splits {first:02x} and {second:02x} sum to {least:08x}; (cycle, lane) {where}")

if failures:
    print(f"model lanes FAIL ({len(failures)} of {checks} checks)")
    sys.exit(1)
print(f"model lanes PASS ({checks} checks)")
