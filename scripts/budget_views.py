#!/usr/bin/env python3
"""A partition's timing view with its port arcs made from the port budgets.

The top is built on the partitions' timing views, whose arcs hold the
partitions' real inside delays, so the top can spend more of a crossing's
period than its share while flat timing still passes. In this view each
budgeted port's arcs to the clock pin say instead what the partition's
constraints promised it, counted from the clock pin:

- an input's setup (and recovery) constraint is T - Ll - max - Us, so
  that the data must reach the pin max after the partition's registers'
  mean late clock arrival;
- its hold (and removal) constraint is Le + min - Uh;
- an output's clock-to-output delay, as the top reads it after its
  derate, is Ll + T - max in a slow or typical view and Le - min in a fast
  one, since one arc holds one figure at each corner and the slow corner
  binds setup, the fast one hold.

T is the partition's clock period, Ll and Le its registers' mean late and
early clock latency at the view's corner (the .latency file beside the
view: 'clk late' and 'clk early' lines, or else the midway 'clk' figure
for both) and max and min the group's -max and -min from the partition's
functional constraints. Us and Uh are the clock's setup and hold
uncertainty in those constraints. The top's constraints charge their own
uncertainty (35 and 8 ps, as in the partitions' constraints) on the check
at the view's input pin, while the partition already charges its own on
the inside of the crossing, and the input figures of the port budgets
(scripts/budget_check.py) count the data's arrival alone; without Us and
Uh the view held each input 35 ps (setup) and 8 ps (hold) tighter than its
budget. An output's figure keeps the uncertainty, since the budgets'
output figures count from the top's required time, uncertainty included,
as the top's check on the view does. Both rise and fall tables take the figure;
the transition tables, the pins' capacitances and the clock pin's own
groups stay as they were.

The top derates every cell's delay, a view's arcs among them (5% late
and early in its constraints, as in the partitions'), but not the setup and
hold figures of a check. So an output's clock-to-output table holds its
figure divided by the late derate in a slow or typical view and by the
early derate in a fast one, taken from the partition's constraints' derate
of every cell; without that the top read a slow view's outputs about 60 ps
late (5% of some 1,240 ps) and a fast view's about 9 ps early.

The view sessions have so far written only the midway figure, taken
midway between the registers' early and late clock arrival, while flat
timing counts a setup budget from the registers' mean late arrival and a
hold budget from their mean early one. Read on the tenth top (a scratch
session on its final database, against flat timing's register means): at
the slow corner the sweep's registers' mean late arrival came 18.3 ps
after its clock pin's late arrival plus the midway figure, so a view on it
held the sweep's inputs' setup that much tighter than flat timing's
reading of the same budget; the sweep alone gave a mean late latency of
216.5 ps against the midway 199.7 ps, which closes that to 1.5 ps. The
top's setup checks on a view count from the clock pin's early arrival
plus reconvergence credit, which on the sweep's pin was 7.1 ps before its
late arrival; that stays.

The scan ports keep their real arcs: the functional mode, which the top's
stages time, holds their paths off with scan_en, and a chain may run from
one partition's scan_out straight into the next one's scan_in, a path that
budgets for each side alone do not describe.

It stops on a missing file, a line it cannot read, constraints without
the clock's uncertainty or the derate of every cell, a latency file with a
late figure and no early one, a timing group on a budgeted pin that is not
to the clock, or a budgeted port with no arc, and it lists the pins that
it left alone.

Usage: budget_views.py VIEW_LIB LATENCY FUNC_SDC CORNER OUT_LIB
"""

import fnmatch
import re
import sys

from budget_check import port_delays

PERIOD = re.compile(r"^set\s+clk_period\s+([0-9.]+)\s*$")
DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+-cell_delay\s+-net_delay\s+([0-9.]+)\s*$")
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
    output load, the clock's setup and hold uncertainty and the early and
    late derate of every cell."""
    period = None
    load = None
    uncertainty = {}
    derate = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if PERIOD.match(text):
                period = float(PERIOD.match(text).group(1))
            elif LOAD.match(text):
                load = float(LOAD.match(text).group(1))
            elif DERATE.match(text):
                side, value = DERATE.match(text).groups()
                if side in derate:
                    sys.exit(f"{path}:{number}: a second -{side} derate of every cell")
                derate[side] = float(value)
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
    for side in ("early", "late"):
        if side not in derate:
            sys.exit(f"{path}: no 'set_timing_derate -{side} -cell_delay -net_delay ...' for every cell")
    for pattern, entry in budgets.items():
        if "max" not in entry or "min" not in entry:
            sys.exit(f"{path}: {pattern} lacks a -max or -min figure")
    if not budgets:
        sys.exit(f"{path}: no port delay")
    return period, load, uncertainty, derate, budgets


def read_latency(path):
    """The clock's mean register latency: the midway figure on a line 'clk
    L', and the late and early means on lines 'clk late L' and 'clk early
    L' where the view session wrote them; without those both take the
    midway figure."""
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and NUMBER.fullmatch(fields[1]):
                key = "midway"
            elif len(fields) == 3 and fields[1] in ("late", "early") and NUMBER.fullmatch(fields[2]):
                key = fields[1]
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] != "clk":
                continue
            if key in figures:
                sys.exit(f"{path}:{number}: a second {key} latency of clk")
            figures[key] = float(fields[-1])
            if figures[key] <= 0:
                sys.exit(f"{path}:{number}: latency {figures[key]} ps; the view is of a partition "
                         "without a clock tree")
    if "midway" not in figures:
        sys.exit(f"{path}: no latency of clk")
    if ("late" in figures) != ("early" in figures):
        sys.exit(f"{path}: a late latency of clk without an early one, or the reverse")
    figures["both"] = "late" in figures
    figures.setdefault("late", figures["midway"])
    figures.setdefault("early", figures["midway"])
    return figures


def budget_for(pin, budgets):
    found = [entry for pattern, entry in budgets.items() if fnmatch.fnmatchcase(pin, pattern)]
    if len(found) > 1:
        sys.exit(f"pin {pin} matches more than one budget")
    return found[0] if found else None


def figure(entry, timing_type, corner, period, latency, uncertainty):
    """Setup arcs and the slow and typical outputs count from the late
    latency, hold arcs and the fast outputs from the early one."""
    late, early = latency["late"], latency["early"]
    if entry["direction"] == "input":
        if timing_type in ("setup_rising", "recovery_rising"):
            return period - late - entry["max"] - uncertainty["setup"]
        if timing_type in ("hold_rising", "removal_rising"):
            return early + entry["min"] - uncertainty["hold"]
    elif timing_type == "rising_edge":
        if corner == "fast":
            return early - entry["min"]
        return late + period - entry["max"]
    return None


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    lib_path, latency_path, sdc_path, corner, out_path = sys.argv[1:]
    if corner not in ("slow", "fast", "typical"):
        sys.exit(f"corner {corner}: slow, fast or typical")
    period, load, uncertainty, derate, budgets = read_budgets(sdc_path)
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
    context = {"path": lib_path, "templates": templates, "load": load, "uncertainty": uncertainty,
               "derate": derate}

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
          f"(T {period:g} ps, L late {latency['late']:g} ps, early {latency['early']:g} ps"
          f"{'' if latency['both'] else ' (the midway figure for both)'}, "
          f"Us {uncertainty['setup']:g} ps, Uh {uncertainty['hold']:g} ps, "
          f"derate {derate['late']:g} late, {derate['early']:g} early, {corner}); left alone: "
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
        # the arc keeps its own rise with load about that point. The top
        # derates the arc as a cell delay, late in a slow or typical view
        # and early in a fast one, so the table holds the figure before
        # that derate.
        load = context["load"]
        scale = context["derate"]["early" if corner == "fast" else "late"]

        def remake(numbers, index):
            if index is None or len(index) != len(numbers):
                sys.exit(f"{lib_path}: pin {pin}: a delay table without its load index")
            return [(target + number - interpolate(index, numbers, load)) / scale for number in numbers]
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
