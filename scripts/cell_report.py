#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

ESTIMATES = {"gadolinite_slice": 24000, "gadolinite_gradient": 19000, "gadolinite": 10000}
SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_modules(path):
    """{module: Counter of instantiated cell or module names} of a structural netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+\\?(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S)
            if found and found[1] not in KEYWORDS:
                cells[found[1].lstrip("\\")] += 1
        modules[name] = cells
    return modules


def flatten(modules, top):
    """Counter of leaf cells under top, through every kept module."""
    leaves = Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell).items():
                leaves[leaf] += count * inner
        else:
            leaves[cell] += count
    return leaves


def read_sizes():
    """{cell: area in um2} from the kit's LEF files."""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    sizes = {}
    for lef in folder.glob("*.lef"):
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M | re.S):
            sizes.setdefault(name, float(width) * float(height))
    return sizes


def summarize(path, sizes):
    modules = read_modules(path)
    top = Path(path).stem
    if top not in modules:
        raise SystemExit(f"{path}: no module {top}")
    leaves = flatten(modules, top)
    cells = {cell: count for cell, count in leaves.items() if "_ASAP7_" in cell}
    blocks = {cell: count for cell, count in leaves.items() if cell not in cells}
    flavours = Counter()
    for cell, count in cells.items():
        flavours[FLAVOURS.get(cell.rsplit("_", 1)[-1], "other")] += count
    total = sum(cells.values())
    buffers = sum(count for cell, count in cells.items() if re.match(r"(BUF|HB\d)", cell))
    ties = sum(count for cell, count in cells.items() if cell.startswith("TIE"))
    flops = sum(count for cell, count in cells.items() if re.match(r"(S?DFF|SDF)", cell))
    return {
        "level": top,
        "cells": total,
        "logic": total - buffers - ties,
        "flops": flops,
        "estimate": ESTIMATES.get(top),
        "slvt": flavours["SLVT"] / total if total else 0.0,
        "lvt": flavours["LVT"] / total if total else 0.0,
        "rvt": flavours["RVT"] / total if total else 0.0,
        "cell_area": sum(count * sizes.get(cell, 0.0) for cell, count in cells.items()),
        "macro_area": sum(count * sizes.get(cell, 0.0) for cell, count in blocks.items()),
        "blocks": blocks,
    }


def main():
    parser = argparse.ArgumentParser(description="Cell counts of synthesized netlists against the planned size of each level.")
    parser.add_argument("netlists", nargs="+", help="build/LEVEL/synth/LEVEL.v")
    arguments = parser.parse_args()

    sizes = read_sizes()
    rows = [summarize(path, sizes) for path in arguments.netlists if Path(path).is_file()]
    missing = [path for path in arguments.netlists if not Path(path).is_file()]

    # TABLE
    head = f"{'level':<22}{'cells':>8}{'logic':>8}{'flops':>8}{'estimate':>10}{'ratio':>7}{'SLVT':>7}{'LVT':>7}{'RVT':>7}{'cell um2':>10}{'macro um2':>11}"
    print(head)
    print("-" * len(head))
    for row in rows:
        ratio = f"{row['cells'] / row['estimate']:.2f}" if row["estimate"] else "-"
        print(f"{row['level']:<22}{row['cells']:>8}{row['logic']:>8}{row['flops']:>8}{row['estimate'] or '-':>10}{ratio:>7}"
              f"{row['slvt']:>7.1%}{row['lvt']:>7.1%}{row['rvt']:>7.1%}{row['cell_area']:>10.0f}{row['macro_area']:>11.0f}")
    for row in rows:
        if row["blocks"]:
            print(f"{row['level']}: " + ", ".join(f"{count} x {cell}" for cell, count in sorted(row["blocks"].items())))

    # TARGETS
    failed = False
    for row in rows:
        if row["slvt"] > SLVT_LIMIT:
            print(f"{row['level']}: SLVT is {row['slvt']:.1%} of the cells, over the {SLVT_LIMIT:.0%} limit")
            failed = True
    for path in missing:
        print(f"{path}: no such netlist")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
