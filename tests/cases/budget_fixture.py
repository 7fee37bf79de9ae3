#!/usr/bin/env python3
"""Writes flat-timing budget figures that sit inside the partitions' port
budgets, for the fault test of scripts/budget_check.py.

Each group's latest figure at SS is its maximum less 1 ps and its earliest
at FF its minimum plus 1 ps. With --late GROUP (e.g. "rce_bank upd input"),
that group's latest figure is its maximum plus 1 ps instead.

Usage: budget_fixture.py BANK_SDC SWEEP_SDC OUT_DIR [--late "LEVEL GROUP DIRECTION"]
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from budget_check import read_budgets  # noqa: E402


def main():
    args = sys.argv[1:]
    late = None
    if "--late" in args:
        at = args.index("--late")
        late = tuple(args[at + 1].split())
        del args[at:at + 2]
    if len(args) != 3:
        sys.exit(__doc__)
    budgets = read_budgets("rce_bank", args[0])
    budgets.update(read_budgets("rce_sweep", args[1]))
    if late is not None and late not in budgets:
        sys.exit(f"no group {' '.join(late)}")
    os.makedirs(args[2], exist_ok=True)
    with open(os.path.join(args[2], "slow.txt"), "w") as slow, \
            open(os.path.join(args[2], "fast.txt"), "w") as fast:
        for key in sorted(budgets):
            level, group, direction = key
            port = f"fixture/{group}"
            maximum = budgets[key]["max"] + (1 if key == late else -1)
            minimum = budgets[key]["min"] + 1
            slow.write(f"{level} {group} {direction} {maximum:.1f} {port} {minimum + 20:.1f} {port}\n")
            fast.write(f"{level} {group} {direction} {maximum - 20:.1f} {port} {minimum:.1f} {port}\n")


if __name__ == "__main__":
    main()
