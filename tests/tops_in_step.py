#!/usr/bin/env python3
"""The five-lane top must stay the four-lane top with its own name and lane count.

Exits 1 on any other difference; TOPS_IN_STEP_BREAK=1 changes one line of the derivative's copy in
memory, which must fail.
"""

import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
ALLOWED = {
    0: ("// Javari-TRB top: the treelet-restructuring block, one flat level",
        "// Javari-TRB5 top: the five-lane derivative of javari_trb, one flat level"),
    1: ("module javari_trb #(", "module javari_trb5 #("),
    2: ("  parameter int LANES = 4", "  parameter int LANES = 5"),
}


def lines(name):
    with open(os.path.join(ROOT, "rtl", name)) as handle:
        return handle.read().split("\n")


def main():
    try:
        four = lines("javari_trb.sv")
        five = lines("javari_trb5.sv")
    except OSError as error:
        print(f"tops_in_step: FAIL, can't read a top: {error}")
        return 1
    if os.environ.get("TOPS_IN_STEP_BREAK") == "1":
        five[len(five) // 2] += " "
    misses = []
    if len(four) != len(five):
        misses.append(f"javari_trb.sv has {len(four)} lines, javari_trb5.sv {len(five)}")
    for number, (old, new) in enumerate(zip(four, five)):
        if number in ALLOWED:
            if (old, new) != ALLOWED[number]:
                misses.append(f"line {number + 1}: {old!r} / {new!r}, not the allowed pair")
        elif old != new:
            misses.append(f"line {number + 1} differs: {old!r} / {new!r}")
    for miss in misses[:20]:
        print(f"tops_in_step: {miss}")
    if misses:
        print(f"tops_in_step: FAIL, {len(misses)} differences")
        return 1
    print(f"tops_in_step: PASS, javari_trb5.sv is javari_trb.sv with its name and LANES = 5 ({len(four)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
