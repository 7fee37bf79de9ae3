#!/usr/bin/env python3
"""Partition port budgets in force against the delays that flat timing used.

Reads the functional constraints of rce_bank and rce_sweep for the budget
of each group of ports (the -max and -min of every set_input_delay and
set_output_delay; a group is a port name's first word, as flat timing
groups them), and the budget.txt files that scripts/flat_timing.tcl writes
at SS and FF. A group's budget covers flat timing when the latest delay used
at SS is at most its maximum and the earliest used at FF at least its
minimum. The scan groups are left out: in the functional mode scan_en holds
their paths off, and the shift mode times them.

Prints a reStructuredText list-table with each group's margins, and exits
with status 1 when a group is not covered. It stops on a missing file, a
line it cannot read, a group with figures and no budget, or a budget with
no figures.

Usage: budget_check.py BANK_SDC SWEEP_SDC SLOW_BUDGET FAST_BUDGET
"""

import re
import os
import sys

DELAY = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+"
    r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")


def group_of(pattern):
    """A port pattern's group: its name's first word."""
    return re.sub(r"[\[*].*", "", pattern).split("_")[0]


def port_delays(path):
    """Each port delay of a constraints file, as (line number, direction,
    -max or -min, figure, port patterns); it stops on one it cannot read."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not re.match(r"set_(input|output)_delay\b", text):
                continue
            match = DELAY.match(text)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{text}'")
            direction, side, value, ports = match.groups()
            yield number, direction, side, float(value), ports.strip("{}").split()


def read_budgets(level, path):
    budgets = {}
    for number, direction, side, value, patterns in port_delays(path):
        for pattern in patterns:
            group = group_of(pattern)
            key = (level, group, direction)
            if side in budgets.setdefault(key, {}) and budgets[key][side] != value:
                sys.exit(f"{path}:{number}: group {group} {direction} has two -{side} figures")
            budgets[key][side] = value
    if not budgets:
        sys.exit(f"{path}: no port delay")
    for key, sides in budgets.items():
        if set(sides) != {"max", "min"}:
            sys.exit(f"{path}: {' '.join(key)} lacks a -max or -min figure")
    return budgets


def read_figures(path):
    figures = {}
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such file (it comes from make flat-timing)")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[2] not in ("input", "output"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            level, group, direction, late, _, early, _ = fields
            value = lambda text: None if text == "-" else float(text)
            figures[(level, group, direction)] = (value(late), value(early))
    if not figures:
        sys.exit(f"{path}: no group")
    return figures


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    budgets = read_budgets("rce_bank", sys.argv[1])
    budgets.update(read_budgets("rce_sweep", sys.argv[2]))
    slow = read_figures(sys.argv[3])
    fast = read_figures(sys.argv[4])
    keys = {key for key in budgets if key[1] != "scan"}
    for name, figures in (("SS", slow), ("FF", fast)):
        used = {key for key in figures if key[1] != "scan"}
        if used - keys:
            sys.exit(f"figures at {name} with no budget: {sorted(used - keys)}")
        if keys - used:
            sys.exit(f"budgets with no figure at {name}: {sorted(keys - used)}")
    columns = ["Partition", "Group", "Direction", "Maximum (ps)", "Latest used, SS (ps)",
               "Setup margin (ps)", "Minimum (ps)", "Earliest used, FF (ps)",
               "Hold margin (ps)", "Covered"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - " + "\n     - ".join(columns))
    uncovered = []
    for key in sorted(keys):
        late = slow[key][0]
        early = fast[key][1]
        if late is None or early is None:
            sys.exit(f"{' '.join(key)}: no figure at {'SS' if late is None else 'FF'}")
        maximum = budgets[key]["max"]
        minimum = budgets[key]["min"]
        setup = maximum - late
        hold = early - minimum
        covered = setup >= 0 and hold >= 0
        if not covered:
            uncovered.append(" ".join(key))
        level, group, direction = key
        row = [f"``{level}``", group, direction, f"{maximum:.0f}", f"{late:+.1f}", f"{setup:+.1f}",
               f"{minimum:.0f}", f"{early:+.1f}", f"{hold:+.1f}", "yes" if covered else "no"]
        print("   * - " + "\n     - ".join(row))
    if uncovered:
        print(f"FAIL port budgets do not cover flat timing for: {', '.join(uncovered)}", file=sys.stderr)
        sys.exit(1)
    print(f"PASS port budgets cover flat timing for all {len(keys)} groups", file=sys.stderr)


if __name__ == "__main__":
    main()
