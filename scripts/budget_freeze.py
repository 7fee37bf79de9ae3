#!/usr/bin/env python3
"""The partitions' port budgets against their frozen table.

Reads the frozen table (one line per group: partition, group, direction,
maximum and minimum in ps; '#' starts a comment), the functional
constraints of rce_bank and rce_sweep, and their shift constraints. It
passes when every group's -max and -min in the functional constraints,
the scan groups among them, equal the table's, and when every non-scan
group's -min in the shift constraints equals the table's minimum (the
shift mode takes each group's functional minimum; its maximums are shares
of the shift period, which the table does not hold).

It stops on a missing file or a line that it cannot read, and exits with
status 1, naming each difference, when a figure differs, a group is in
the table and not in the constraints, or the other way round.

Usage: budget_freeze.py TABLE BANK_FUNC BANK_SHIFT SWEEP_FUNC SWEEP_SHIFT
"""

import re
import sys

from budget_check import group_of, read_budgets

SHIFT_MIN = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-min\s+(-?[0-9.]+)\s+"
    r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
SHIFT_OTHER = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+\$\w+\s+"
    r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")


def read_table(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 5 or fields[2] not in ("input", "output"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                maximum, minimum = float(fields[3]), float(fields[4])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            key = tuple(fields[:3])
            if key in table:
                sys.exit(f"{path}:{number}: {' '.join(key)} twice")
            table[key] = {"max": maximum, "min": minimum}
    if not table:
        sys.exit(f"{path}: no group")
    return table


def read_shift_minimums(level, path):
    minimums = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not re.match(r"set_(input|output)_delay\b", text):
                continue
            match = SHIFT_MIN.match(text)
            if match:
                direction, value, ports = match.groups()
                for pattern in ports.strip("{}").split():
                    key = (level, group_of(pattern), direction)
                    if key in minimums and minimums[key] != float(value):
                        sys.exit(f"{path}:{number}: {' '.join(key)} has two -min figures")
                    minimums[key] = float(value)
            elif not SHIFT_OTHER.match(text):
                sys.exit(f"{path}:{number}: cannot read '{text}'")
    if not minimums:
        sys.exit(f"{path}: no -min figure")
    return minimums


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    table = read_table(sys.argv[1])
    functional = read_budgets("rce_bank", sys.argv[2])
    functional.update(read_budgets("rce_sweep", sys.argv[4]))
    shift = read_shift_minimums("rce_bank", sys.argv[3])
    shift.update(read_shift_minimums("rce_sweep", sys.argv[5]))
    differences = []
    for key in sorted(set(table) | set(functional)):
        name = " ".join(key)
        if key not in functional:
            differences.append(f"{name}: in the table, not in the functional constraints")
            continue
        if key not in table:
            differences.append(f"{name}: in the functional constraints, not in the table")
            continue
        for side in ("max", "min"):
            if functional[key][side] != table[key][side]:
                differences.append(f"{name}: functional -{side} {functional[key][side]:g}, "
                                   f"frozen {table[key][side]:g}")
        if key[1] == "scan":
            continue
        if key not in shift:
            differences.append(f"{name}: no -min in the shift constraints")
        elif shift[key] != table[key]["min"]:
            differences.append(f"{name}: shift -min {shift[key]:g}, frozen {table[key]['min']:g}")
    for key in sorted(set(shift) - set(table)):
        if key[1] != "scan":
            differences.append(f"{' '.join(key)}: in the shift constraints, not in the table")
    for line in differences:
        print(line, file=sys.stderr)
    if differences:
        print(f"FAIL port budgets differ from the frozen table: {len(differences)} differences",
              file=sys.stderr)
        sys.exit(1)
    print(f"PASS port budgets equal the frozen table: {len(table)} groups", file=sys.stderr)


if __name__ == "__main__":
    main()
