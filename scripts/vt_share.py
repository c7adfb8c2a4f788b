#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from cell_report import FLAVOURS, SLVT_LIMIT, read_modules


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of one level.")
    parser.add_argument("netlist", help="placed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        print(f"{arguments.netlist}: no module {arguments.top}")
        return 1

    # Partitions and macros are counted in their own levels.
    flavours = Counter()
    for cell, count in modules[arguments.top].items():
        if "_ASAP7_" in cell:
            flavours[FLAVOURS.get(cell.rsplit("_", 1)[-1], "other")] += count
    total = sum(flavours.values())
    if total == 0:
        print(f"{arguments.top}: no standard cells in {arguments.netlist}")
        return 1
    share = flavours["SLVT"] / total

    print(f"{'level':<22}{'cells':>8}{'SLVT':>8}{'LVT':>8}{'RVT':>8}{'share':>8}{'limit':>8}")
    print(f"{arguments.top:<22}{total:>8}{flavours['SLVT']:>8}{flavours['LVT']:>8}{flavours['RVT']:>8}"
          f"{share:>8.1%}{arguments.limit:>8.0%}")
    if share > arguments.limit:
        print(f"{arguments.top}: SLVT is {share:.1%} of the cells, over the {arguments.limit:.0%} limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
