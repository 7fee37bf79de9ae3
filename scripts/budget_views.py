#!/usr/bin/env python3
"""A partition's timing view with its port arcs made from the port budgets.

The top is built on the partitions' timing views, whose arcs hold the
partitions' real inside delays, so the top can spend more of a crossing's
period than its share while flat timing still passes. In this view each
budgeted port's arcs to the clock pin say instead what the partition's
constraints promised it, counted from the clock pin:

- an input's setup (and recovery) constraint is T - L - max - Us, so that
  the data must reach the pin max after the partition's mean register
  clock;
- its hold (and removal) constraint is L + min - Uh;
- an output's clock-to-output delay is L + T - max in a slow or typical
  view and L - min in a fast one, since one arc holds one figure at each
  corner and the slow corner binds setup, the fast one hold.

T is the partition's clock period, L its registers' mean clock latency at
the view's corner (the .latency file beside the view) and max and min the
group's -max and -min from the partition's functional constraints. Us and
Uh are the clock's setup and hold uncertainty in those constraints. The
top's constraints charge their own uncertainty (35 and 8 ps, as in the
partitions' constraints) on the check at the view's input pin, while the
partition already charges its own on the inside of the crossing, and the
input figures of the port budgets (scripts/budget_check.py) count the
data's arrival alone; without
Us and Uh the view held each input 35 ps (setup) and 8 ps (hold) tighter
than its budget. An output's figure stays as it was, since the budgets'
output figures count from the top's required time, uncertainty included,
as the top's check on the view does. Both rise and fall tables take the
figure; the transition tables, the pins' capacitances and the clock pin's
own groups stay as they were.

L is one figure a corner, taken midway between the registers' early and
late clock arrival. Flat timing counts a setup budget from the registers'
mean late arrival and a hold budget from their mean early one, and the
top's checks on the view count from the clock pin's early or late arrival,
less reconvergence credit. Read on the tenth top (a scratch session on its
final database, against flat timing's register means): at the slow corner
the sweep's registers' mean late arrival came 18.3 ps after its clock
pin's late arrival plus L, and the pin's early arrival with the credit was
7.1 ps before its late one, so the view held the sweep's inputs' setup
25.4 ps tighter than flat timing's reading of the same budget, and its
outputs' setup about 18 ps looser. At the fast corner the banks' mean
early arrival came 12.1 ps before their pins' early arrival plus L, which
makes the view's outputs' hold about 12 ps looser and its inputs' hold at
least that much tighter.

The scan ports keep their real arcs: the functional mode, which the top's
stages time, holds their paths off with scan_en, and a chain may run from
one partition's scan_out straight into the next one's scan_in, a path that
budgets for each side alone do not describe.

It stops on a missing file, a line it cannot read, a timing group on a
budgeted pin that is not to the clock, or a budgeted port with no arc, and
it lists the pins that it left alone.

Usage: budget_views.py VIEW_LIB LATENCY FUNC_SDC CORNER OUT_LIB
"""

import fnmatch
import re
import sys

from budget_check import port_delays

PERIOD = re.compile(r"^set\s+clk_period\s+([0-9.]+)\s*$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+\{?clk\}?\]\s*$")
LOAD = re.compile(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$")
GROUP_OPEN = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*\"?([^\";]*)\"?\s*;\s*$")
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"),
          "recovery_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint"),
          "removal_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall")}
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?")


def read_budgets(path):
    """Port patterns with direction, max and min (ps), the period, the
    output load and the clock's setup and hold uncertainty."""
    period = None
    load = None
    uncertainty = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if PERIOD.match(text):
                period = float(PERIOD.match(text).group(1))
            elif LOAD.match(text):
                load = float(LOAD.match(text).group(1))
            elif UNCERTAINTY.match(text):
                side, value = UNCERTAINTY.match(text).groups()
                if side in uncertainty:
                    sys.exit(f"{path}:{number}: a second -{side} uncertainty of clk")
                uncertainty[side] = float(value)
            elif text.startswith("set_load") or text.startswith("set_clock_uncertainty"):
                sys.exit(f"{path}:{number}: cannot read '{text}'")
    budgets = {}
    for number, direction, side, value, patterns in port_delays(path):
        for pattern in patterns:
            if pattern.startswith("scan_"):
                continue
            entry = budgets.setdefault(pattern, {"direction": direction})
            if entry["direction"] != direction or side in entry:
                sys.exit(f"{path}:{number}: {pattern} has two -{side} figures or directions")
            entry[side] = value
    if period is None:
        sys.exit(f"{path}: no 'set clk_period'")
    if load is None:
        sys.exit(f"{path}: no 'set_load ... [all_outputs]'")
    for side in ("setup", "hold"):
        if side not in uncertainty:
            sys.exit(f"{path}: no 'set_clock_uncertainty -{side} ... [get_clocks clk]'")
    for pattern, entry in budgets.items():
        if "max" not in entry or "min" not in entry:
            sys.exit(f"{path}: {pattern} lacks a -max or -min figure")
    if not budgets:
        sys.exit(f"{path}: no port delay")
    return period, load, uncertainty, budgets


def read_latency(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "clk":
                latency = float(fields[1])
                if latency <= 0:
                    sys.exit(f"{path}:{number}: latency {latency} ps; the view is of a partition "
                             "without a clock tree")
                return latency
    sys.exit(f"{path}: no latency of clk")


def budget_for(pin, budgets):
    found = [entry for pattern, entry in budgets.items() if fnmatch.fnmatchcase(pin, pattern)]
    if len(found) > 1:
        sys.exit(f"pin {pin} matches more than one budget")
    return found[0] if found else None


def figure(entry, timing_type, corner, period, latency, uncertainty):
    if entry["direction"] == "input":
        if timing_type in ("setup_rising", "recovery_rising"):
            return period - latency - entry["max"] - uncertainty["setup"]
        if timing_type in ("hold_rising", "removal_rising"):
            return latency + entry["min"] - uncertainty["hold"]
    elif timing_type == "rising_edge":
        if corner == "fast":
            return latency - entry["min"]
        return latency + period - entry["max"]
    return None


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    lib_path, latency_path, sdc_path, corner, out_path = sys.argv[1:]
    if corner not in ("slow", "fast", "typical"):
        sys.exit(f"corner {corner}: slow, fast or typical")
    period, load, uncertainty, budgets = read_budgets(sdc_path)
    latency = read_latency(latency_path)
    with open(lib_path) as source:
        lines = source.read().split("\n")

    unit_ps = None
    for line in lines:
        match = ATTRIBUTE.match(line)
        if match and match.group(1) == "time_unit":
            unit_ps = {"1ps": 1.0, "1ns": 1000.0}.get(match.group(2).replace(" ", ""))
            if unit_ps is None:
                sys.exit(f"{lib_path}: time_unit {match.group(2)} not read")
            break
    if unit_ps is None:
        sys.exit(f"{lib_path}: no time_unit")
    if not any(re.match(r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)\s*;", line)
               for line in lines):
        sys.exit(f"{lib_path}: capacitive_load_unit is not 1 fF")
    templates = {}
    for number, line in enumerate(lines):
        opened = GROUP_OPEN.match(line)
        if opened and opened.group(1) == "lu_table_template":
            name = opened.group(2).strip().strip('"')
            body = " ".join(lines[number + 1:number + 6])
            axis = re.search(r"\bindex_1\s*\((.*?)\)\s*;", body)
            if "variable_2" in body or not axis or "total_output_net_capacitance" not in body:
                continue
            templates[name] = numbers_in(axis.group(1))
    context = {"path": lib_path, "templates": templates, "load": load, "uncertainty": uncertainty}

    out = []
    stack = []          # (group name, argument) of the open groups
    timing = None       # lines of the timing group being read
    timing_pin = None
    timing_depth = 0
    done = {}           # budgeted pin -> arcs changed
    untouched = set()
    pins = set()
    for number, line in enumerate(lines, 1):
        if timing is not None:
            timing.append(line)
            timing_depth += line.count("{") - line.count("}")
            if timing_depth == 0:
                out.extend(rewrite(timing, timing_pin, budgets, corner, period, latency,
                                   unit_ps, context, done, untouched))
                timing = None
            continue
        opened = GROUP_OPEN.match(line)
        if opened:
            name, argument = opened.group(1), opened.group(2).strip().strip('"')
            if name == "timing" and stack and stack[-1][0] in ("pin", "bus"):
                timing = [line]
                timing_pin = stack[-1][1]
                timing_depth = 1
                continue
            stack.append((name, argument))
            if name == "pin":
                pins.add(argument)
        elif line.strip() == "}":
            if not stack:
                sys.exit(f"{lib_path}:{number}: '}}' with no group open")
            stack.pop()
        elif "{" in line or "}" in line:
            sys.exit(f"{lib_path}:{number}: cannot read '{line.strip()}'")
        out.append(line)
    if stack or timing is not None:
        sys.exit(f"{lib_path}: a group is not closed")

    missing = sorted(pattern for pattern in budgets
                     if not any(fnmatch.fnmatchcase(pin, pattern) for pin in pins))
    if missing:
        sys.exit(f"{lib_path}: no pin for the budgeted ports {', '.join(missing)}")
    if not done:
        sys.exit(f"{lib_path}: no arc changed")
    idle = sorted(pin for pin in pins if pin not in done and budget_for(pin, budgets))
    with open(out_path, "w") as target:
        target.write("\n".join(out))
    print(f"{out_path}: {sum(done.values())} arcs on {len(done)} pins from the budgets "
          f"(T {period:g} ps, L {latency:g} ps, Us {uncertainty['setup']:g} ps, "
          f"Uh {uncertainty['hold']:g} ps, {corner}); left alone: "
          f"{', '.join(sorted(untouched)) or 'none'}; budgeted pins without an arc: "
          f"{len(idle)} ({', '.join(sorted({pin.split('[')[0] for pin in idle})) or 'none'})")



def rewrite(timing, pin, budgets, corner, period, latency, unit_ps, context, done, untouched):
    attributes = {}
    for line in timing:
        match = ATTRIBUTE.match(line)
        if match:
            attributes[match.group(1)] = match.group(2).strip()
    entry = budget_for(pin, budgets)
    if entry is None:
        untouched.add(pin)
        return timing
    lib_path = context["path"]
    timing_type = attributes.get("timing_type", "combinational")
    if attributes.get("related_pin") != "clk":
        sys.exit(f"{lib_path}: pin {pin} has a {timing_type} arc to "
                 f"{attributes.get('related_pin')}, not to clk")
    value = figure(entry, timing_type, corner, period, latency, context["uncertainty"])
    if value is None or timing_type not in TABLES:
        sys.exit(f"{lib_path}: pin {pin} ({entry['direction']}) has a {timing_type} arc "
                 "that its budget does not give")
    target = value / unit_ps
    if timing_type == "rising_edge":
        # The budget counts from the pin driving the constraints' load, so
        # the arc keeps its own rise with load about that point.
        load = context["load"]

        def remake(numbers, index):
            if index is None or len(index) != len(numbers):
                sys.exit(f"{lib_path}: pin {pin}: a delay table without its load index")
            return [target + number - interpolate(index, numbers, load) for number in numbers]
    else:
        def remake(numbers, index):
            return [target] * len(numbers)
    changed = 0
    for table in TABLES[timing_type]:
        changed += replace_table(timing, table, remake, context["templates"], lib_path)
    if changed == 0:
        sys.exit(f"{lib_path}: pin {pin}, {timing_type}: no {' or '.join(TABLES[timing_type])} table")
    done[pin] = done.get(pin, 0) + 1
    return timing


def interpolate(index, numbers, point):
    """Linear in the table's index, extended past its ends."""
    if len(index) == 1:
        return numbers[0]
    for left in range(len(index) - 1):
        if point <= index[left + 1] or left == len(index) - 2:
            x0, x1 = index[left], index[left + 1]
            y0, y1 = numbers[left], numbers[left + 1]
            return y0 + (y1 - y0) * (point - x0) / (x1 - x0)
    return numbers[-1]


def numbers_in(text):
    return [float(match.group(0)) for match in NUMBER.finditer(text)]


def replace_table(timing, table, remake, templates, lib_path):
    """Each group named 'table' gets values remade from its own; 1-D or scalar."""
    changed = 0
    index = 0
    while index < len(timing):
        opened = GROUP_OPEN.match(timing[index])
        if not (opened and opened.group(1) == table):
            index += 1
            continue
        start = index
        depth = 0
        while True:
            depth += timing[index].count("{") - timing[index].count("}")
            if depth == 0:
                break
            index += 1
            if index == len(timing):
                sys.exit(f"{lib_path}: {table} group not closed")
        body = " ".join(line.strip() for line in timing[start + 1:index])
        if "index_2" in body:
            sys.exit(f"{lib_path}: a two-dimensional {table} table")
        values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body)
        if not values:
            sys.exit(f"{lib_path}: {table} group without values")
        numbers = numbers_in(values.group(1))
        own = re.search(r"\bindex_1\s*\((.*?)\)\s*;", body)
        template = opened.group(2).strip().strip('"')
        if own:
            axis = numbers_in(own.group(1))
        elif template == "scalar":
            axis = None
        elif template in templates:
            axis = templates[template]
        else:
            sys.exit(f"{lib_path}: {table} table on unknown template {template}")
        remade = remake(numbers, axis)
        indent = re.match(r"^(\s*)", timing[start + 1]).group(1)
        kept = [line for line in timing[start + 1:index] if re.match(r"^\s*index_1\s*\(", line)]
        if kept and not kept[0].rstrip().endswith(";"):
            sys.exit(f"{lib_path}: an index_1 over several lines")
        timing[start:index + 1] = ([timing[start]] + kept +
                                   [indent + 'values("' + ", ".join(f"{number:.5f}" for number in remade)
                                    + '");'] + [timing[index]])
        index = start + len(kept) + 3
        changed += 1
    return changed


if __name__ == "__main__":
    main()
