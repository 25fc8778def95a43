#!/usr/bin/env python3
"""Slot-by-slot schedule of the cost loop at a given number of lanes."""

import argparse
import functools
import sys

LEAVES = 7
BOOK_FIRST = 9
BOOK_LAST = 11


def size_of(mask):
    return bin(mask).count("1")


def subset_order():
    """Masks by size, then by value, as the enumerator walks them."""
    return sorted(range(1, 1 << LEAVES), key=lambda mask: (size_of(mask), mask))


def splits_per_subset(size):
    return (1 << (size - 1)) - 1


def split_part(mask, index):
    """Part P of split number index: the lowest leaf, plus the index bits laid into the others."""
    lowest = mask & -mask
    part = lowest
    rank = 0
    for leaf in range(LEAVES):
        bit = 1 << leaf
        if mask & bit and bit != lowest:
            if index >> rank & 1:
                part |= bit
            rank += 1
    return part


class Issue:
    """One cycle of the enumerator: a leaf operation, or up to lanes splits of one size."""

    def __init__(self, cycle, treelet, size, lanes, slots):
        self.cycle = cycle
        self.treelet = treelet
        self.size = size
        # per lane (mask, part, first, last); empty for a leaf operation
        self.lanes = lanes
        # (slot cycle, mask) booked in the cycle before this one
        self.slots = slots


def schedule(lanes, treelets=1):
    """Issue cycles of back-to-back treelets, with areas and split banks always ready."""
    if lanes < 1:
        raise ValueError("at least one lane")
    booked = set()
    last_booked = -BOOK_LAST - 1
    cycle = 0
    issues = []

    def book(issue_cycle, mask):
        nonlocal last_booked
        slot = max(last_booked, issue_cycle + BOOK_FIRST - 1) + 1
        booked.add(slot)
        last_booked = slot
        return slot, mask

    order = subset_order()
    for treelet in range(treelets):
        # leaf operations, one a cycle, from the cycle after the last split before them
        for leaf in range(LEAVES):
            issues.append(Issue(cycle, treelet, 1, [], [book(cycle, 1 << leaf)]))
            cycle += 1

        for size in range(2, LEAVES + 1):
            count = splits_per_subset(size)
            splits = [(mask, split_part(mask, index), index == 0, index == count - 1)
                      for mask in order if size_of(mask) == size for index in range(count)]

            # every cost of the size before is readable
            cycle = max(cycle, last_booked + 1)
            position = 0
            while position < len(splits):
                if cycle in booked:
                    cycle += 1
                    continue

                # longest run whose completed subsets fit the free slots
                free = cycle + BOOK_LAST - max(last_booked, cycle + BOOK_FIRST - 1)
                run = 0
                for length in range(1, lanes + 1):
                    if position + length > len(splits):
                        break
                    ends = sum(last for _, _, _, last in splits[position:position + length])
                    if ends > free:
                        break
                    run = length
                if run == 0:
                    cycle += 1
                    continue

                taken = splits[position:position + run]
                slots = [book(cycle, mask) for mask, _, _, last in taken if last]
                issues.append(Issue(cycle, treelet, size, taken, slots))
                position += run
                cycle += 1
    return issues


@functools.lru_cache(maxsize=None)
def split_cycles(lanes):
    """The split cycles of one treelet, each a tuple of (mask, part, first, last) by lane."""
    return tuple(tuple(issue.lanes) for issue in schedule(lanes) if issue.size > 1)


def count(lanes, treelets=4):
    """Per size (read cycles, cycles to the last cost readable), and the treelet interval.

    Treelet 0 starts from an empty schedule, so the figures are taken from the last treelet. Its
    leaf operations overlap the previous root, so the leaf row counts only the cycles from the
    previous root's cost to the last leaf cost being readable.
    """
    issues = schedule(lanes, treelets)
    readable = {}
    for issue in issues:
        for slot, _ in issue.slots:
            readable[issue.treelet, issue.size] = slot + 1

    def rows(treelet):
        table = {}
        for size in range(1, LEAVES + 1):
            own = [issue for issue in issues if issue.treelet == treelet and issue.size == size]
            reads = sum(1 for issue in own if issue.lanes)
            if size == 1:
                start = readable[treelet - 1, LEAVES]
            else:
                start = own[0].cycle
            table[size] = (reads, readable[treelet, size] - start)
        return table

    last = treelets - 1
    table = rows(last)
    starts = [next(issue.cycle for issue in issues if issue.treelet == t) for t in range(treelets)]
    interval = starts[last] - starts[last - 1]
    if sum(cycles for _, cycles in table.values()) != interval or rows(last - 1) != table:
        raise RuntimeError(f"schedule at {lanes} lanes has not settled")
    return table, interval


def print_table(lanes):
    table, interval = count(lanes)
    print(f"{lanes} lanes")
    heading = "cycles from first issue to last cost readable"
    print(f"  {'subset size':<14}{'read cycles':>12}{heading:>48}")
    for size, (reads, cycles) in table.items():
        name = f"{size} (leaf costs)" if size == 1 else str(size)
        print(f"  {name:<14}{reads:>12}{cycles:>48}")
    print(f"  {'per treelet in steady state':<26}{interval:>48}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", nargs="*", type=int, default=[4], help="cost lanes (default 4)")
    arguments = parser.parse_args()
    for index, lanes in enumerate(arguments.lanes):
        if index:
            print()
        print_table(lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
