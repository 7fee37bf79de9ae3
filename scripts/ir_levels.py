#!/usr/bin/env python3
"""Static IR drop of the top and each partition added per rail.

With --top-voltages, the top's share is read from the sign-off run's
ir/RAIL.voltage.csv over the top's own cells instead of from its ir check.
That check models each partition's power as one load at the partition's
centre (the CSV holds one row for each partition), so its worst drop lands
on those rows and says nothing of the top's own cells.
"""

import argparse
import csv
import json
import re
import sys

RAILS = ("VDD", "VSS")
PARTITIONS = ("rce_bank", "rce_sweep")
LEVELS = ("rce_top",) + PARTITIONS
PARTITION_INSTANCES = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_sweep")
DROP = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*%")


def read_level(level, path, failures):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        failures.append(f"{level}: cannot read {path} ({error})")
        return None
    if report.get("top") != level:
        failures.append(f"{level}: {path} is the report of {report.get('top')}")
        return None

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        failures.append(f"{level}: {path} has no ir check")
        return None

    # The figure holds the worse rail, so it must equal the larger of the items.
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        failures.append(f"{level}: {path} has no figure ir_drop_pct")

    drops = {}
    items = {item.get("name"): item for item in ir.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = DROP.match(item.get("text", "")) if item else None
        if not match:
            failures.append(f"{level}: {path} has no drop for {rail}")
            continue
        drops[rail] = float(match.group(1))

    if figure is not None and len(drops) == len(RAILS):
        if abs(max(drops.values()) - figure) > 0.01:
            failures.append(f"{level}: ir_drop_pct {figure:.3f} % is not the worse rail's "
                            f"{max(drops.values()):.3f} %")
    return drops


def read_voltages(directory, supply, failures):
    """Worst drop in percent over the top's own cells, per rail."""
    drops = {}
    for rail in RAILS:
        path = f"{directory}/{rail}.voltage.csv"
        worst = None
        rows = 0
        try:
            with open(path, newline="") as source:
                for row in csv.DictReader(source):
                    rows += 1
                    try:
                        instance = row["Instance"]
                        volts = float(row["Voltage"])
                    except (KeyError, TypeError, ValueError):
                        failures.append(f"rce_top: {path} line {rows + 1} does not parse")
                        break
                    if instance in PARTITION_INSTANCES:
                        continue
                    drop = volts if rail == "VSS" else supply - volts
                    if worst is None or drop > worst[0]:
                        worst = (drop, instance)
        except OSError as error:
            failures.append(f"rce_top: cannot read {path} ({error})")
            continue
        if worst is None:
            failures.append(f"rce_top: {path} holds no cell of the top")
            continue
        drops[rail] = 100.0 * worst[0] / supply
        print(f"rce_top {rail}: worst of its own cells {1000 * worst[0]:.1f} mV "
              f"({drops[rail]:.3f} %) at {worst[1]}, from {path}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of rce_top")
    parser.add_argument("--bank", required=True, help="report.json of rce_bank")
    parser.add_argument("--sweep", required=True, help="report.json of rce_sweep")
    parser.add_argument("--limit", type=float, default=3.0, help="drop per rail in percent")
    parser.add_argument("--top-voltages", help="the top run's ir folder, for its own cells' drop")
    parser.add_argument("--top-limit", type=float, default=2.0, help="the top's share in percent")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    arguments = parser.parse_args()

    failures = []
    paths = {"rce_top": arguments.top, "rce_bank": arguments.bank, "rce_sweep": arguments.sweep}
    drops = {level: read_level(level, paths[level], failures) for level in LEVELS}
    if arguments.top_voltages:
        drops["rce_top"] = read_voltages(arguments.top_voltages, arguments.supply, failures)
        for rail, drop in drops["rce_top"].items():
            if drop > arguments.top_limit:
                failures.append(f"{rail}: rce_top's own cells {drop:.3f} % "
                                f"(its share at most {arguments.top_limit:.1f})")

    # table
    print(f"{'rail':<5}" + "".join(f"{level:>11}" for level in LEVELS)
          + "".join(f"{'top+' + level[4:]:>11}" for level in PARTITIONS) + f"{'limit':>8}")
    for rail in RAILS:
        values = {level: (drops[level] or {}).get(rail) for level in LEVELS}
        sums = {}
        for partition in PARTITIONS:
            if values["rce_top"] is not None and values[partition] is not None:
                sums[partition] = values["rce_top"] + values[partition]
        cells = [f"{values[level]:>11.3f}" if values[level] is not None else f"{'-':>11}"
                 for level in LEVELS]
        cells += [f"{sums[partition]:>11.3f}" if partition in sums else f"{'-':>11}"
                  for partition in PARTITIONS]
        print(f"{rail:<5}" + "".join(cells) + f"{arguments.limit:>8.1f}")
        for partition, total in sums.items():
            if total > arguments.limit:
                failures.append(f"{rail}: rce_top {values['rce_top']:.3f} % + {partition} "
                                f"{values[partition]:.3f} % = {total:.3f} % "
                                f"(at most {arguments.limit:.1f})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"pass: top and each partition add to at most {arguments.limit:.1f} % on {', '.join(RAILS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
