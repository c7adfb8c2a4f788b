import argparse
import collections
import math
import os
import pathlib
import re
import sys
import textwrap

import flat_views

LEVEL_NAMES = {"gadolinite_slice": "slice", "gadolinite_gradient": "gradient"}
MODES = ["func", "shift"]
REPORT_HEADER = "mode corner check pin dir model flat diff flat path".split()
REPORT_LINE = re.compile(r"^(func|shift)\s+(slow|fast)\s+(setup|hold)\s+(\w+)/(\w+)(\[\d+\])?\s+(input|output)\s+(\S+)\s+(\S+)\s+"
                         r"(\S+)\s+(\S+) -> (\S+)$")
TABLE_COLUMNS = ["bus", "bits", "bits_found", "layers", "stations", "partition_pin_groups"]


class InputError(Exception):
    pass


def shown(path):
    path = pathlib.Path(path).absolute()
    relative = os.path.relpath(path)
    return path.as_posix() if relative.startswith("..") else relative


def read_lines(path):
    try:
        return pathlib.Path(path).read_text().splitlines()
    except OSError as problem:
        raise InputError(f"{path}: {problem.strerror}") from None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if math.isnan(value) or math.isinf(value):
        raise InputError(f"{where}: {text!r} is not a finite number")
    return value


# BOUNDARY REPORT
def read_boundary(path):
    """Worst flat slack over a group's pins and its direction by (mode, corner, check, instance, group)."""
    instances = {instance: level for level, names in flat_views.PARTITIONS.items() for instance in names}
    lines = read_lines(path)
    if not lines or lines[0].split() != REPORT_HEADER:
        raise InputError(f"{path}: the first line is not the boundary report's header")
    slacks = {}
    seen = set()
    for count, line in enumerate(lines[1:], 2):
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise InputError(f"{path}:{count}: cannot parse: {line}")
        mode, corner, check, instance, group, bit, direction, model, flat = match.groups()[:9]
        if instance not in instances:
            raise InputError(f"{path}:{count}: {instance} is no partition instance")
        number(model, f"{path}:{count}")
        pin = (mode, corner, check, instance, group + (bit or ""))
        if pin in seen:
            raise InputError(f"{path}:{count}: {instance}/{group}{bit or ''} {mode} {corner} {check} is listed twice")
        seen.add(pin)
        key = (mode, corner, check, instance, group)
        value = number(flat, f"{path}:{count}")
        if key not in slacks or value < slacks[key][0]:
            slacks[key] = (value, direction)
    for mode in MODES:
        for corner, check in [("slow", "setup"), ("fast", "hold")]:
            if not any(key[:3] == (mode, corner, check) for key in slacks):
                raise InputError(f"{path}: no {mode} {corner} {check} lines")
    return slacks


# CONSTRAINTS
def glob_pattern(text):
    return re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", "."))


def port_patterns(text, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"{where}: cannot parse the port list {text}")
        text = text[1:-1]
    patterns = text.split()
    if not patterns or any(re.search(r"[\[\]{}$]", pattern.replace("[*]", "")) for pattern in patterns):
        raise InputError(f"{where}: cannot parse the port list {text}")
    return patterns


def read_constraints(path):
    """The -max input and output delays in file order, as (direction, patterns, delay)."""
    lists = {}
    budgets = []
    statement = ""
    for count, raw in enumerate(read_lines(path), 1):
        statement += raw.strip()
        if statement.endswith("\\"):
            statement = statement[:-1] + " "
            continue
        line, statement = statement, ""
        where = f"{path}:{count}"
        if line.startswith("set ") and "get_ports" in line:
            match = re.match(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]$", line)
            if not match:
                raise InputError(f"{where}: cannot parse: {line}")
            lists[match.group(1)] = port_patterns(match.group(2), where)
        elif re.match(r"^set_(input|output)_delay\b", line):
            match = re.match(r"^set_(input|output)_delay\s+(?:\{\*\}\$\w+\s+|-clock\s+\S+\s+)*-(max|min)\s+(\S+)\s+"
                             r"(\$\w+|\[get_ports\s+(?:\{[^}]*\}|[^\s\]]+)\])$", line)
            if not match:
                raise InputError(f"{where}: cannot parse: {line}")
            direction, bound, delay, target = match.groups()
            delay = number(delay, where)
            if target.startswith("$"):
                if target[1:] not in lists:
                    raise InputError(f"{where}: {target} is not a port list of this file")
                patterns = lists[target[1:]]
            else:
                patterns = port_patterns(target[len("[get_ports"):-1], where)
            if bound == "max":
                budgets.append((direction, patterns, delay))
    if not budgets:
        raise InputError(f"{path}: no input or output delay")
    return budgets


def budget_of(budgets, group, direction):
    """The last -max delay that names the group, and its place in the file."""
    found = None
    for index, (kind, patterns, delay) in enumerate(budgets):
        if kind == direction and any(glob_pattern(pattern).fullmatch(name)
                                     for pattern in patterns for name in (group, group + "[0]")):
            found = (index, delay)
    return found


def named_groups(budgets):
    """Ports that the constraints name one by one, which may have no path at all."""
    groups = {}
    for direction, patterns, _ in budgets:
        for pattern in patterns:
            name = pattern[:-3] if pattern.endswith("[*]") else pattern
            if not re.search(r"[*?]", name):
                groups.setdefault(name, direction)
    return groups


# BUDGET TABLE
def ps(value):
    return "no path" if value is None else f"{value:.1f}"


def worst(slacks, mode, corner, check, pairs):
    """The lowest flat slack of the given (instance, group) pairs, and where it is."""
    found = [(slacks[(mode, corner, check, instance, group)][0], f"{instance}/{group}") for instance, group in pairs
             if (mode, corner, check, instance, group) in slacks]
    return min(found) if found else (None, None)


def budget_rows(slacks, constraints):
    rows = []
    for level, instances in flat_views.PARTITIONS.items():
        budgets = {mode: read_constraints(constraints / f"{level}_{mode}.sdc") for mode in MODES}
        groups = {}
        for (_, _, _, instance, group), (_, direction) in slacks.items():
            if instance in instances:
                groups.setdefault((group, direction), set()).add(instance)
        for group, direction in named_groups(budgets["func"]).items():
            groups.setdefault((group, direction), set())

        level_rows = []
        for (group, direction), copies in groups.items():
            found = {}
            for mode in MODES:
                found[mode] = budget_of(budgets[mode], group, direction)
                if found[mode] is None:
                    raise InputError(f"{constraints / f'{level}_{mode}.sdc'}: no {direction} delay covers {group}")
            pairs = [(instance, group) for instance in sorted(copies)]
            setup = {mode: worst(slacks, mode, "slow", "setup", pairs)[0] for mode in MODES}
            hold = {mode: worst(slacks, mode, "fast", "hold", pairs)[0] for mode in MODES}
            shift_hold = "same" if hold["func"] is not None and ps(hold["shift"]) == ps(hold["func"]) \
                else ps(hold["shift"])
            level_rows.append((found["func"][0], group, [
                LEVEL_NAMES[level], group, direction, str(len(copies)), f"{found['func'][1]:g}",
                f"{found['shift'][1]:g}", ps(setup["func"]), ps(hold["func"]), ps(setup["shift"]), shift_hold]))
        rows += [row for _, _, row in sorted(level_rows, key=lambda item: item[:2])]
    return rows


def simple_table(header, rows):
    widths = [max(len(line[column]) for line in header + rows) for column in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule] + ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in header]
    text += [rule] + ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in rows]
    return "\n".join(text + [rule])


# BUS TABLE
def read_bus_table(path):
    lines = read_lines(path)
    if len(lines) < 3 or not lines[0].startswith("# bus plan of "):
        raise InputError(f"{path}: not a bus plan table (no '# bus plan of' line, or no bus)")
    source = re.match(r"^# bus plan of (\S+) \((routed|not routed)\)", lines[0])
    if not source:
        raise InputError(f"{path}:1: cannot parse: {lines[0]}")
    if source.group(2) != "routed":
        raise InputError(f"{path}: the bus plan read an unrouted top, so it has no wire lengths")
    header = lines[1].split("\t")
    layers = header[len(TABLE_COLUMNS):]
    if header[:len(TABLE_COLUMNS)] != TABLE_COLUMNS or not layers \
            or not all(re.fullmatch(r"M\d+", layer) for layer in layers):
        raise InputError(f"{path}:2: unexpected columns: {lines[1]}")
    buses = []
    for count, line in enumerate(lines[2:], 3):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{where}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        hops = []
        for item in row["stations"].split(";"):
            match = re.fullmatch(r"(.+)=(\d+):((?:\d+|none)(?:,(?:\d+|none))*)", item)
            if not match:
                raise InputError(f"{where}: cannot parse the stations {item!r}")
            hops.append((match.group(1), match.group(2), match.group(3).split(",")))
        pins = row["partition_pin_groups"].split()
        if not pins or not all(re.fullmatch(r"\w+/\w+", pin) for pin in pins):
            raise InputError(f"{where}: cannot parse the pin groups {row['partition_pin_groups']!r}")
        if not row["bits"].isdigit() or row["bits"] != row["bits_found"]:
            raise InputError(f"{where}: {row['bits_found']} bits found against {row['bits']} planned")
        buses.append({"name": row["bus"], "bits": row["bits"], "layers": row["layers"].split(), "hops": hops,
                      "pins": [tuple(pin.split("/")) for pin in pins],
                      "lengths": {layer: number(row[layer], where) for layer in layers}})
    return source.group(1), buses


def bus_rows(buses, slacks):
    rows = []
    for bus in buses:
        stations = [f"{name}: {','.join(found)}" if found == [planned] else f"{name}: {','.join(found)} (plan {planned})"
                    for name, planned, found in bus["hops"]]
        sides = collections.defaultdict(set)
        for instance, group in bus["pins"]:
            for key, (_, direction) in slacks.items():
                if key[3:] == (instance, group):
                    sides[instance].add(direction)
        feedthroughs = [instance for instance in sorted(sides) if sides[instance] == {"input", "output"}]
        lengths = ", ".join(f"{layer} {length:.0f}" for layer, length in bus["lengths"].items() if length >= 0.5)
        setup, setup_group = worst(slacks, "func", "slow", "setup", bus["pins"])
        hold, hold_group = worst(slacks, "func", "fast", "hold", bus["pins"])
        if setup is None or hold is None:
            raise InputError(f"no pin group of the {bus['name']} bus is in the boundary report")
        rows.append([bus["name"], bus["bits"], stations, ", ".join(bus["layers"]), ", ".join(feedthroughs) or "none",
                     lengths, f"{setup:.1f} ({setup_group})", f"{hold:.1f} ({hold_group})"])
    return rows


def list_table(header, widths, rows):
    text = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            if isinstance(cell, list):
                text.append(lead + "* " + cell[0])
                text += ["       * " + item for item in cell[1:]]
            else:
                text.append(lead + cell)
    return "\n".join(text)


def comment(text):
    return textwrap.fill(text, width=100, initial_indent=".. ", subsequent_indent="   ", break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser(description="The plan's budget and bus tables from a run's reports.")
    parser.add_argument("--run", required=True, help="name of the run that made the layouts, as in runs/")
    parser.add_argument("--bus-plan", required=True, help="table written by the bus plan check")
    parser.add_argument("--boundary", required=True, help="boundary timing report")
    parser.add_argument("--constraints", default="constraints", help="folder of the partitions' constraints")
    args = parser.parse_args()

    constraints = pathlib.Path(args.constraints)
    try:
        slacks = read_boundary(args.boundary)
        budgets = budget_rows(slacks, constraints)
        layout, buses = read_bus_table(args.bus_plan)
        bus_lines = bus_rows(buses, slacks)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1

    files = [shown(constraints / f"{level}_{mode}.sdc") for level in flat_views.PARTITIONS for mode in MODES]
    print(comment(f"Made by make plan-tables from run {args.run}: flat slack from {shown(args.boundary)}, "
                  f"budgets from {', '.join(files)}."))
    print()
    header = [["Level", "Pin group", "Dir", "Copies", "Budget", "Budget", "Setup SS", "Hold FF", "Setup SS",
               "Hold FF"],
              ["", "", "", "", "func", "shift", "func", "func", "shift", "shift"]]
    print(simple_table(header, budgets))
    print()
    print(comment(f"Made by make plan-tables from run {args.run}: {shown(args.bus_plan)} (bus plan of "
                  f"{shown(layout)}) and flat slack from {shown(args.boundary)}."))
    print()
    print(list_table(["Bus", "Bits", "Stations in the top, found", "Layers planned", "Feedthroughs",
                      "Routed length (um)", "Worst setup SS, func (ps)", "Worst hold FF, func (ps)"],
                     [14, 6, 22, 10, 12, 14, 11, 11], bus_lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
