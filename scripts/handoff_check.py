import argparse
import collections
import pathlib
import re
import statistics
import sys

import flat_views

CORNERS = ["slow", "typical", "fast"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MACRO = re.compile(r"^fakeram")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(", re.M)


class CheckError(Exception):
    pass


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path.read_text(errors="replace")


# NETLIST
def netlist_module(path):
    """The first module of a netlist: its name, port bits by direction and instance counts by master."""
    text = read_text(path)
    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if not modules or "endmodule" not in text:
        raise CheckError(f"{path}: no module")
    body = text[re.search(r"^module", text, re.M).start():text.index("endmodule")]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    masters = collections.Counter(master for master, _ in INSTANCE.findall(body)
                                  if master not in ("module", "input", "output", "inout", "wire", "assign"))
    return {"name": modules[0], "modules": modules, "ports": ports, "masters": masters}


# LEF
def lef_macro(path, name):
    """Pins (direction, use, layers) and obstruction layers of one MACRO of a LEF file."""
    text = read_text(path)
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no MACRO {name}")
    body = match.group(1)
    pins = {}
    for pin, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        layers = collections.Counter()
        for layer, shapes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", block, re.S):
            layers[layer] += len(re.findall(r"\b(?:RECT|POLYGON)\b", shapes))
        pins[pin] = {"direction": direction and direction.group(1), "use": use and use.group(1) or "SIGNAL",
                     "layers": layers}
    obstruction = collections.Counter()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, shapes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|$)", obs.group(1), re.S):
            obstruction[layer] += len(re.findall(r"\b(?:RECT|POLYGON)\b", shapes))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    return {"pins": pins, "obstruction": obstruction, "size": size and (float(size.group(1)), float(size.group(2)))}


def config_value(path, key):
    match = re.search(rf"^export {key}\s*=\s*(\S+)", read_text(path), re.M)
    if not match:
        raise CheckError(f"{path}: no {key}")
    return match.group(1)


def check_abstract(args):
    netlist = netlist_module(args.netlist)
    if netlist["name"] != args.level:
        raise CheckError(f"{args.netlist}: module {netlist['name']}, not {args.level}")
    lef = lef_macro(args.lef, args.level)
    problems = []

    # SIGNAL PINS
    signals = {pin: data for pin, data in lef["pins"].items() if pin not in SUPPLIES}
    for pin, data in sorted(signals.items()):
        if not sum(data["layers"].values()):
            problems.append(f"pin {pin} has no shape on a layer")
    missing = sorted(set(netlist["ports"]) - set(signals))
    extra = sorted(set(signals) - set(netlist["ports"]))
    if missing:
        problems.append(f"{len(missing)} ports of the netlist have no pin, first {missing[:5]}")
    if extra:
        problems.append(f"{len(extra)} pins are no port of the netlist, first {extra[:5]}")
    for pin in sorted(set(signals) & set(netlist["ports"])):
        if (signals[pin]["direction"] or "").lower() != netlist["ports"][pin]:
            problems.append(f"pin {pin} is {signals[pin]['direction']}, the netlist says {netlist['ports'][pin]}")

    # SUPPLY PINS
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if not pin:
            problems.append(f"no {supply} pin")
        elif pin["use"] != use or not sum(pin["layers"].values()):
            problems.append(f"{supply} is USE {pin['use']} with {sum(pin['layers'].values())} shapes")

    # OBSTRUCTIONS
    # Every metal layer up to the level's top routing layer must carry obstructions.
    top_layer = int(config_value(args.config, "MAX_ROUTING_LAYER")[1:])
    for layer in [f"M{index}" for index in range(1, top_layer + 1)]:
        if not lef["obstruction"][layer]:
            problems.append(f"no obstruction on {layer}")

    if not lef["size"]:
        problems.append("no SIZE")

    # PARTITIONS AS INSTANCES
    if args.level == flat_views.TOP:
        for block, instances in flat_views.PARTITIONS.items():
            if block in netlist["modules"]:
                problems.append(f"the netlist defines {block} instead of instantiating it")
            if netlist["masters"][block] != len(instances):
                problems.append(f"{netlist['masters'][block]} instances of {block}, expected {len(instances)}")

    if problems:
        raise CheckError(f"{args.lef}: " + "; ".join(problems))
    layers = sorted({layer for data in signals.values() for layer in data["layers"]})
    print(f"{args.level}: {len(signals)} signal pins on {', '.join(layers)}, "
          f"VDD and VSS on {', '.join(sorted(set(lef['pins']['VDD']['layers']) | set(lef['pins']['VSS']['layers'])))}, "
          f"obstructions on {', '.join(sorted(lef['obstruction']))}, "
          f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f} um")


# GDS
def occurrences(netlists, top):
    """How often each partition and macro stands in the top, from the netlists' instance counts."""
    modules = {module["name"]: module for module in netlists}
    counts = collections.Counter()

    def walk(name, factor):
        for master, count in modules[name]["masters"].items():
            if master in modules:
                counts[master] += factor * count
                walk(master, factor * count)
            elif MACRO.match(master):
                counts[master] += factor * count
    walk(top, 1)
    return counts


def check_gds(args):
    import klayout.db as kdb

    expected = occurrences([netlist_module(path) for path in args.netlist], args.top)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"{args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds}: no cell {args.top}")

    # Instances are counted top down, arrays with all their members.
    found = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not found[index]:
            continue
        for instance in layout.cell(index).each_inst():
            found[instance.cell_index] += found[index] * instance.size()

    problems = []
    notes = []
    for name, count in sorted(expected.items()):
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"no cell {name}")
            continue
        if found[cell.cell_index()] != count:
            problems.append(f"{name} stands {found[cell.cell_index()]} times, the netlists place it {count} times")
        if cell.is_empty():
            if MACRO.match(name):
                notes.append(f"{name} is an empty cell, because the kit has an abstract of it and no layout")
            else:
                problems.append(f"{name} is empty")
    if not any(not MACRO.match(name) for name in expected):
        problems.append("the netlists name no partition")
    if problems:
        raise CheckError(f"{args.gds}: " + "; ".join(problems))
    holds = ", ".join(f"{count} {name}" for name, count in sorted(expected.items()))
    print(f"{args.gds}: top cell {args.top} holds {holds}")
    for note in notes:
        print(f"note: {note}")


# LIBERTY AND PARASITICS
def liberty_summary(path, level, corner):
    text = read_text(path)
    library = re.search(r"^library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"{level}_{corner}":
        raise CheckError(f"{path}: library {library and library.group(1)}, expected {level}_{corner}")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text, re.M):
        raise CheckError(f"{path}: no cell {level}")
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text, re.M))
    # First entry of each clock-to-output table, over every early and late arc.
    outputs = [float(value) for value in re.findall(
        r"timing_type : rising_edge;\s*(?:sdf_cond : [^;]*;\s*)?cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.]+)", text)]
    if not outputs:
        raise CheckError(f"{path}: no clock-to-output arc")
    return {"pins": pins, "clock_to_output": statistics.mean(outputs), "arcs": len(outputs)}


def spef_summary(path):
    """Net count and total capacitance in pF of a SPEF file."""
    nets = 0
    total = 0.0
    scale = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {b"PF": 1.0, b"FF": 1e-3}[unit.upper()]
            elif line.startswith(b"*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if scale is None:
        raise CheckError(f"{path}: no *C_UNIT")
    return nets, total * scale


def check_views(args):
    handoff = pathlib.Path(args.handoff)
    problems = []
    lines = []
    for level in args.level:
        netlist = netlist_module(handoff / "netlist" / f"{level}.v")

        # Each corner's model carries every port, and the fast clock-to-output is below the typical and
        # that below the slow, which a model written with another corner loaded would not show.
        summaries = {}
        for corner in CORNERS:
            try:
                summaries[corner] = liberty_summary(handoff / "lib" / f"{level}_{corner}.lib", level, corner)
            except CheckError as error:
                problems.append(str(error))
                continue
            missing = sorted(set(netlist["ports"]) - summaries[corner]["pins"])
            if missing:
                problems.append(f"{level}_{corner}.lib lacks {len(missing)} ports, first {missing[:5]}")
        if len(summaries) == len(CORNERS):
            delays = [summaries[corner]["clock_to_output"] for corner in CORNERS]
            if not delays[0] > delays[1] > delays[2]:
                problems.append(f"{level}: mean clock-to-output of slow, typical, fast is "
                                f"{', '.join(f'{delay:.1f}' for delay in delays)} ps, not falling")
            lines.append(f"{level}: mean clock-to-output {' / '.join(f'{delay:.1f}' for delay in delays)} ps "
                         f"(slow / typical / fast, {summaries['slow']['arcs']} arcs)")

        # The kit has one set of extraction rules, so the corners' parasitics must be alike.
        spefs = {}
        for corner in CORNERS:
            path = handoff / "spef" / f"{level}_{corner}.spef"
            if not path.is_file():
                problems.append(f"{path} is missing")
                continue
            spefs[corner] = spef_summary(path)
        if spefs:
            nets, total = spefs[next(iter(spefs))]
            if any(count != nets or abs(value - total) > 1e-3 * total for count, value in spefs.values()):
                problems.append(f"{level}: the parasitics differ between " + ", ".join(
                    f"{name} ({count} nets, {value:.6g})" for name, (count, value) in spefs.items())
                    + ", so they are not of one layout")
            else:
                lines.append(f"{level}: {nets} nets, {total:.2f} pF in all, alike at every corner")

        # Every other view is there.
        for path in [handoff / "lef" / f"{level}.lef"] + [handoff / "sdc" / f"{level}_{mode}.sdc"
                                                          for mode in ("func", "shift")]:
            if not path.is_file() or not path.stat().st_size:
                problems.append(f"{path} is missing or empty")
    if not (handoff / "gds" / f"{flat_views.TOP}.gds").is_file():
        problems.append("the merged GDS is missing")

    for line in lines:
        print(line)
    if problems:
        raise CheckError("; ".join(problems))

    # CONTENTS
    listing = ["Written by scripts/handoff_check.py from the views it checked.", ""]
    for path in sorted(path for path in handoff.glob("*/*") if path.parent.name != "work" and path.is_file()):
        listing.append(f"{path.relative_to(handoff).as_posix():45s} {path.stat().st_size:>12d}")
    listing += ["", "The kit has one set of extraction rules, so the three corners' SPEF files carry the same",
                "wires and the corners differ in their cells alone."] + [""] + lines
    (handoff / "CONTENTS.txt").write_text("\n".join(listing) + "\n")
    print(f"hand-off views in {handoff} checked, listed in {handoff / 'CONTENTS.txt'}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--level", required=True)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--config", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--netlist", action="append", required=True)
    views = commands.add_parser("views")
    views.add_argument("--handoff", required=True)
    views.add_argument("--level", action="append", required=True)
    args = parser.parse_args()
    try:
        {"abstract": check_abstract, "gds": check_gds, "views": check_views}[args.command](args)
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
