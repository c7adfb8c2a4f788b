#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cell_report import FLAVOURS, SLVT_LIMIT

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(.*\)\s*$", re.S)

# Taps, fillers and decaps are left out of the share. They carry no logic, the kit places them in a single
# flavour, and their number follows the free area of the rows, so counting them would hide the logic's share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def read_cells(path, top):
    """Counter of the cells that module top instantiates, refusing any statement that is not understood."""
    try:
        text = Path(path).read_text()
    except OSError as problem:
        raise NetlistError(f"{path}: {problem.strerror}") from None
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    module = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*[(;].*?;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise NetlistError(f"{path}: no complete module {top}")
    cells = Counter()
    for statement in module[1].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement in {top}: {' '.join(statement.split())[:80]}")
        cells[instance[1].lstrip("\\")] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of one level.")
    parser.add_argument("netlist", help="placed or routed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.netlist, arguments.top)
    except NetlistError as problem:
        print(f"error: {problem}")
        return 1

    # Partitions and macros are counted in their own levels.
    flavours = Counter()
    physical = 0
    for cell, count in cells.items():
        if "_ASAP7_" not in cell:
            continue
        if PHYSICAL.match(cell):
            physical += count
            continue
        flavours[FLAVOURS.get(cell.rsplit("_", 1)[-1], "other")] += count
    total = sum(flavours.values())
    if total == 0:
        print(f"error: {arguments.top}: no standard cells in {arguments.netlist}")
        return 1
    share = flavours["SLVT"] / total

    print(f"{'level':<22}{'cells':>8}{'SLVT':>8}{'LVT':>8}{'RVT':>8}{'other':>7}{'share':>8}{'limit':>7}"
          f"{'physical':>10}")
    print(f"{arguments.top:<22}{total:>8}{flavours['SLVT']:>8}{flavours['LVT']:>8}{flavours['RVT']:>8}"
          f"{flavours['other'] + flavours['SRAM']:>7}{share:>8.1%}{arguments.limit:>7.0%}{physical:>10}")
    if share > arguments.limit:
        print(f"error: {arguments.top}: SLVT is {share:.1%} of the cells, over the {arguments.limit:.0%} limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
