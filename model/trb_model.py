"""Bit-exact reference model of the Javari-TRB treelet search and node output."""

import trb_schedule

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
INF = 0x7F800000
QNAN = 0x7FC00000
ROOT = 0x7F
DEFAULT_SCALES = (0x3F800000, 0x40000000, 0x40400000, 0x40800000,
                  0x40A00000, 0x40C00000, 0x40E00000)


# FP32 arithmetic

def is_nan(x):
    return (x & 0x7FFFFFFF) > INF


def unpack(x):
    """Return (sign, kind, significand, exponent) with value significand * 2**exponent."""
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0xFF:
        return sign, "nan" if fraction else "inf", 0, 0
    if biased == 0:
        # subnormal inputs read as zero
        return sign, "zero", 0, 0
    return sign, "num", fraction | 0x800000, biased - 150


def round_pack(sign, significand, exponent):
    """Round significand * 2**exponent (> 0) to 24 bits, ties to even, then flush or overflow."""
    extra = significand.bit_length() - 24
    if extra > 0:
        rest = significand & ((1 << extra) - 1)
        half = 1 << (extra - 1)
        significand >>= extra
        exponent += extra
        if rest > half or (rest == half and significand & 1):
            significand += 1
            if significand >> 24:
                significand >>= 1
                exponent += 1
    else:
        significand <<= -extra
        exponent += extra
    top = exponent + 23
    if top < -126:
        return sign << 31
    if top > 127:
        return (sign << 31) | INF
    return (sign << 31) | ((top + 127) << 23) | (significand & 0x7FFFFF)


def fp32_add(a, b):
    sign_a, kind_a, sig_a, exp_a = unpack(a)
    sign_b, kind_b, sig_b, exp_b = unpack(b)
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if kind_a == "inf" and kind_b == "inf":
        return QNAN if sign_a != sign_b else (sign_a << 31) | INF
    if kind_a == "inf":
        return (sign_a << 31) | INF
    if kind_b == "inf":
        return (sign_b << 31) | INF
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return round_pack(sign_b, sig_b, exp_b)
    if kind_b == "zero":
        return round_pack(sign_a, sig_a, exp_a)

    # exact sum on the finer grid
    exponent = min(exp_a, exp_b)
    value_a = (sig_a << (exp_a - exponent)) * (-1 if sign_a else 1)
    value_b = (sig_b << (exp_b - exponent)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return 0
    return round_pack(int(total < 0), abs(total), exponent)


def fp32_sub(a, b):
    return fp32_add(a, b ^ SIGN)


def fp32_mul(a, b):
    sign_a, kind_a, sig_a, exp_a = unpack(a)
    sign_b, kind_b, sig_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return QNAN
        return (sign << 31) | INF
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return round_pack(sign, sig_a * sig_b, exp_a + exp_b)


# Total order

def fp32_key(x):
    return x ^ MASK32 if x >> 31 else x | SIGN


def fp32_less(a, b):
    return fp32_key(a) < fp32_key(b)


# Boxes and areas

def beat_box(data):
    """Six FP32 box values (min x, y, z, max x, y, z) of a treelet or node beat."""
    return tuple((data >> (32 * i)) & MASK32 for i in range(6))


def subset_box(boxes, mask):
    members = [boxes[i] for i in range(7) if mask >> i & 1]
    low = [min((box[axis] for box in members), key=fp32_key) for axis in range(3)]
    high = [max((box[axis] for box in members), key=fp32_key) for axis in range(3, 6)]
    return tuple(low + high)


def extent(low, high):
    # negative, -0 and NaN extents clamp to +0
    difference = fp32_sub(high, low)
    return 0 if difference >> 31 or is_nan(difference) else difference


def box_area(box):
    dx = extent(box[0], box[3])
    dy = extent(box[1], box[4])
    dz = extent(box[2], box[5])
    return fp32_add(fp32_add(fp32_mul(dx, dy), fp32_mul(dy, dz)), fp32_mul(dz, dx))


# Cost search

def masks_by_size():
    return sorted(range(1, 128), key=lambda mask: (bin(mask).count("1"), mask))


def splits_of(mask):
    """Parts P of a subset in enumeration order: P holds the lowest leaf, P != S, increasing."""
    lowest = mask & -mask
    return [part for part in range(lowest, mask) if part & lowest and part & ~mask == 0]


def min_tree(sums, running):
    """One issue cycle of the min-cost tree.

    sums holds (sum, mask, part, first, last) for each lane in use, and running the (sum, part)
    of a subset that continues from an earlier cycle. Returns the completed subsets as (mask, sum,
    part) in lane order and the running minimum for the next cycle.
    """
    segments = []
    for lane in sums:
        if not segments or segments[-1][-1][4]:
            segments.append([])
        segments[-1].append(lane)

    completed = []
    for segment in segments:
        carried = running if not segment[0][3] else None

        # a lane must be strictly less than every lane before it and the running minimum, and no
        # more than every lane after it
        winner = carried
        for index, (total, _, part, _, _) in enumerate(segment):
            if (all(fp32_less(total, earlier[0]) for earlier in segment[:index])
                    and not any(fp32_less(later[0], total) for later in segment[index + 1:])
                    and (carried is None or fp32_less(total, carried[0]))):
                winner = (total, part)

        if segment[-1][4]:
            completed.append((segment[-1][1],) + winner)
            running = None
        else:
            running = winner
    return completed, running


def search(boxes, scales, lanes=4):
    area = [0] * 128
    cost = [0] * 128
    split = [0] * 128
    collapse = [False] * 128
    for mask in range(1, 128):
        area[mask] = box_area(subset_box(boxes, mask))

    for leaf in range(7):
        cost[1 << leaf] = fp32_mul(scales[0], area[1 << leaf])

    # splits as the enumerator issues them, up to lanes a cycle
    running = None
    for cycle in trb_schedule.split_cycles(lanes):
        sums = [(fp32_add(cost[part], cost[mask ^ part]), mask, part, first, last)
                for mask, part, first, last in cycle]
        completed, running = min_tree(sums, running)

        # collapse only when strictly cheaper
        for mask, best, part in completed:
            collapse_cost = fp32_mul(scales[bin(mask).count("1") - 1], area[mask])
            split_cost = fp32_add(area[mask], best)
            split[mask] = part
            collapse[mask] = fp32_less(collapse_cost, split_cost)
            cost[mask] = collapse_cost if collapse[mask] else split_cost

    return {"area": area, "cost": cost, "split": split, "collapse": collapse}


# Emitter

def box_bits(box):
    return sum(value << (32 * i) for i, value in enumerate(box))


def emit(boxes, split, collapse):
    """Node beats (node_data, bit 225 set on the last) of one treelet."""
    if collapse[ROOT]:
        return [box_bits(subset_box(boxes, ROOT)) | ROOT << 192 | 1 << 224 | 1 << 225]

    def is_leaf(mask):
        return bin(mask).count("1") == 1 or collapse[mask]

    # preorder, left part first
    nodes = []
    stack = [ROOT]
    while stack:
        mask = stack.pop()
        nodes.append(mask)
        for child in (mask ^ split[mask], split[mask]):
            if not is_leaf(child):
                stack.append(child)
    index = {mask: i for i, mask in enumerate(nodes)}

    beats = []
    for i, mask in enumerate(nodes):
        left = split[mask]
        right = mask ^ left
        beat = box_bits(subset_box(boxes, mask))
        beat |= mask << 192 | left << 199 | right << 206
        beat |= int(is_leaf(left)) << 213 | int(is_leaf(right)) << 214
        beat |= i << 215 | index.get(left, 0) << 218 | index.get(right, 0) << 221
        if i == len(nodes) - 1:
            beat |= 1 << 225
        beats.append(beat)
    return beats


def treelet_nodes(leaf_beats, scales, lanes=4):
    """Seven treelet beats (trl_data) and seven scales to the treelet's node beats."""
    boxes = [beat_box(data) for data in leaf_beats]
    result = search(boxes, scales, lanes)
    return emit(boxes, result["split"], result["collapse"])


# Input framing

def frame(stream):
    """Split (trl_data, trl_last) beats into good treelets; returns (treelets, framing errors)."""
    treelets = []
    errors = 0
    current = []
    for data, last in stream:
        current.append(data)
        if len(current) == 7 and last:
            treelets.append(current)
        elif len(current) == 7 or last:
            errors += 1
        else:
            continue
        current = []
    return treelets, errors


def run_stream(stream, scales, lanes=4):
    """Input beats to (node beats as (node_data, node_last), counts); one scale set throughout."""
    treelets, errors = frame(stream)
    nodes = []
    for leaf_beats in treelets:
        nodes += [(beat, beat >> 225 & 1) for beat in treelet_nodes(leaf_beats, scales, lanes)]
    counts = {"treelets": len(treelets), "framing_errors": errors, "nodes": len(nodes)}
    return nodes, counts
