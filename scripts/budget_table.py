#!/usr/bin/env python3
"""Port budgets of rce_bank and rce_sweep from flat timing.

Reads the budget.txt files that scripts/flat_timing.tcl writes for the
functional mode at SS and FF, and prints a reStructuredText list-table with,
for each group of partition ports, the budget before, the figure that flat
timing used, and the budget that follows from it:

- maximum after: the latest figure at SS plus SETUP_MARGIN, rounded up to
  5 ps;
- minimum after: the earliest figure at FF less HOLD_MARGIN, rounded down
  to 5 ps.

The scan groups keep their budgets: in the functional mode scan_en holds
their paths off, and the shift mode times them on half its period.

Usage: budget_table.py SLOW_BUDGET FAST_BUDGET

It stops on a missing file, a line it cannot read, or a group that has a
figure at one corner and not the other.
"""

import math
import sys

SETUP_MARGIN = 20.0
HOLD_MARGIN = 10.0

# the budgets in the partitions' constraints before the rebudget, in ps
BEFORE = {
    "input": (235.0, 24.0),
    "output": (188.0, -12.0),
}


def read(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            level, group, direction, late, late_port, early, early_port = fields
            if direction not in BEFORE:
                sys.exit(f"{path}:{number}: unknown direction '{direction}'")
            value = lambda text: None if text == "-" else float(text)
            figures[(level, group, direction)] = (value(late), late_port, value(early), early_port)
    if not figures:
        sys.exit(f"{path}: no group")
    return figures


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow = read(sys.argv[1])
    fast = read(sys.argv[2])
    if slow.keys() != fast.keys():
        sys.exit(f"groups differ between the corners: {sorted(slow.keys() ^ fast.keys())}")
    columns = ["Partition", "Group", "Direction", "Maximum before (ps)", "Latest used, SS (ps)",
               "Maximum after (ps)", "Minimum before (ps)", "Earliest used, FF (ps)",
               "Minimum after (ps)"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - " + "\n     - ".join(columns))
    for key in sorted(slow):
        level, group, direction = key
        late = slow[key][0]
        early = fast[key][2]
        if late is None or early is None:
            sys.exit(f"{' '.join(key)}: no figure at {'SS' if late is None else 'FF'}")
        maximum, minimum = BEFORE[direction]
        if group == "scan":
            new_maximum, new_minimum = maximum, minimum
        else:
            new_maximum = 5 * math.ceil((late + SETUP_MARGIN) / 5)
            new_minimum = 5 * math.floor((early - HOLD_MARGIN) / 5)
        row = [f"``{level}``", group, direction, f"{maximum:.0f}", f"{late:+.1f}", f"{new_maximum:.0f}",
               f"{minimum:.0f}", f"{early:+.1f}", f"{new_minimum:.0f}"]
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()
