#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cell_report import ESTIMATES, flatten, read_modules
from scan_chains import DefError, read_def

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TREE_NAME = re.compile(r"^clkbuf_")
COLUMNS = ("logic", "clock tree", "taps", "fill", "macros")


def count_layout(path, levels, macros):
    """Cells of one routed level by kind, and the partitions that it places."""
    design, masters, _, nets, uses = read_def(path)

    # A clock-tree cell is a buffer or inverter that drives a net marked as a clock net. The rule takes in the
    # macros' clock buffers, which the tree builder does not name.
    clock_driven = set()
    for net, connections in nets.items():
        if uses[net] == "CLOCK":
            clock_driven.update(inst for inst, pin in connections if pin == "Y")

    counts = Counter()
    partitions = Counter()
    named = 0
    for inst, master in masters.items():
        if master in levels:
            partitions[master] += 1
        elif master in macros:
            counts["macros"] += 1
        elif not STANDARD_CELL.search(master):
            raise DefError(f"{path}: {inst} is a {master}, which is no standard cell, macro or level")
        elif TAP.match(master):
            counts["taps"] += 1
        elif FILL.match(master):
            counts["fill"] += 1
        elif BUFFER_OR_INVERTER.match(master) and inst in clock_driven:
            counts["clock tree"] += 1
            named += bool(TREE_NAME.match(inst))
        else:
            counts["logic"] += 1
    return design, counts, partitions, named


def synthesized_cells(path, level):
    modules = read_modules(path)
    if level not in modules:
        return None
    return sum(count for cell, count in flatten(modules, level).items() if "_ASAP7_" in cell)


def pairs(items, option):
    table = {}
    for item in items:
        level, separator, path = item.partition("=")
        if not separator:
            raise SystemExit(f"error: {option} {item} is not LEVEL=FILE")
        table[level] = path
    return table


def main():
    parser = argparse.ArgumentParser(description="Flat cell count of the routed design, every partition copy included.")
    parser.add_argument("--top", required=True, help="level that places the partitions")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF", required=True,
                        help="final DEF of a level")
    parser.add_argument("--synth", action="append", default=[], metavar="LEVEL=NETLIST", required=True,
                        help="synthesized netlist of a level")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the macros")
    arguments = parser.parse_args()
    defs = pairs(arguments.defs, "--def")
    synthesized = pairs(arguments.synth, "--synth")
    if arguments.top not in defs or set(defs) != set(synthesized):
        print(f"error: every level needs a DEF and a synthesized netlist, the top {arguments.top} included")
        return 1

    # LAYOUTS
    rows = {}
    try:
        macros = set()
        for lef in arguments.macro_lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.M))
        for level, path in defs.items():
            design, counts, partitions, named = count_layout(path, set(defs), macros)
            if design != level:
                raise DefError(f"{path} holds {design}, not {level}")
            synthesis = synthesized_cells(synthesized[level], level)
            if synthesis is None:
                raise DefError(f"{synthesized[level]}: no module {level}")
            rows[level] = (counts, partitions, named, synthesis)
    except OSError as problem:
        print(f"error: {problem.filename}: {problem.strerror}")
        return 1
    except DefError as problem:
        print(f"error: {problem}")
        return 1

    # COPIES
    copies = {arguments.top: 1}
    for master, count in rows[arguments.top][1].items():
        copies[master] = count
    for level in rows:
        if level not in copies:
            print(f"error: {arguments.top} places no {level}")
            return 1
        if level != arguments.top and rows[level][1]:
            print(f"error: partition {level} places partitions of its own")
            return 1

    # TABLE
    head = (f"{'level':<22}{'copies':>7}{'synthesized':>13}{'logic':>9}{'clock tree':>12}{'taps':>9}"
            f"{'fill, decap':>13}{'macros':>8}{'estimate':>10}")
    print(head)
    print("-" * len(head))
    flat = Counter()
    flat_synthesized = flat_estimate = 0
    for level in sorted(rows, key=lambda name: name == arguments.top):
        counts, _, _, synthesis = rows[level]
        estimate = ESTIMATES.get(level, 0)
        print(f"{level:<22}{copies[level]:>7}{synthesis:>13,}" + "".join(
            f"{counts[column]:>{width},}" for column, width in zip(COLUMNS, (9, 12, 9, 13, 8))) + f"{estimate:>10,}")
        for column in COLUMNS:
            flat[column] += copies[level] * counts[column]
        flat_synthesized += copies[level] * synthesis
        flat_estimate += copies[level] * estimate
    print("-" * len(head))
    print(f"{'whole design':<22}{sum(copies.values()):>7}{flat_synthesized:>13,}" + "".join(
        f"{flat[column]:>{width},}" for column, width in zip(COLUMNS, (9, 12, 9, 13, 8))) + f"{flat_estimate:>10,}")

    placed = flat["logic"] + flat["clock tree"]
    named = sum(copies[level] * rows[level][2] for level in rows)
    print(f"\nplaced standard cells, logic and clock tree: {placed:,}, {placed / flat_estimate:.2f} of the "
          f"estimate of {flat_estimate:,}")
    print(f"with taps, fill and decaps: {placed + flat['taps'] + flat['fill']:,}")
    print(f"clock tree: buffers and inverters that drive a clock net, {named:,} of them named by the tree builder")
    return 0


if __name__ == "__main__":
    sys.exit(main())
