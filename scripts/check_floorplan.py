#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the placed DEF, the LEF files it was made with, the level's flow settings and its sign-off limits.
Prints one line per check and exits 1 if any fails.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

UTILIZATION_TARGET = 56.0
# Taps and the buffers of placement repair come on top of the sized 56%.
UTILIZATION_RANGE = (55.0, 60.0)
ASPECT_TARGET = 2.5
ASPECT_TOLERANCE = 0.05
CHANNEL_WIDTH = 10.0
CHANNEL_RANGE = (9.5, 11.0)           # partition origins snap to the top's track grid
CHAINS = 4
CHAIN_LIMIT = 1300
LEGAL_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
TURNED_ORIENTATIONS = {"W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")

# Pin sides and layers by port name, in the bus plan's order. The first pattern that matches binds.
PIN_PLAN = {
    "gadolinite_slice": [
        ("spec_in_*", "west", {"M6"}), ("result_in_*", "west", {"M6"}), ("cfg_in_*", "west", {"M4"}),
        ("spec_out_*", "east", {"M6"}), ("result_out_*", "east", {"M6"}), ("cfg_out_*", "east", {"M4"}),
        ("inc_*", "south", {"M5"}), ("clk", "south", {"M5"}), ("rst_n", "south", {"M5"}),
        ("scan_en", "south", {"M5"}), ("scan_*", "south", {"M3"}),
    ],
    "gadolinite_gradient": [
        ("feed_*", "west", {"M4", "M6"}), ("err_*", "west", {"M4", "M6"}),
        ("inc0_*", "west", {"M4", "M6"}), ("inc1_*", "west", {"M4", "M6"}),
        ("inc2_*", "north", {"M5"}), ("inc3_*", "north", {"M5"}),
        ("clk", "north", {"M5"}), ("rst_n", "north", {"M5"}),
        ("scan_en", "north", {"M5"}), ("scan_*", "north", {"M3"}),
    ],
    "gadolinite": [
        ("rst_n", "west", {"M4", "M6"}), ("in_*", "west", {"M4", "M6"}),
        ("out_*", "east", {"M4", "M6"}),
        ("err_*", "south", {"M5", "M7"}), ("scan_*", "south", {"M5", "M7"}), ("clk", "south", {"M5", "M7"}),
    ],
}
MIRRORED_CHAINS = {"gadolinite_slice": ["spec", "result", "cfg"]}


def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and name is None and len(words) == 2 and re.match(r"^M\d$", words[1]):
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, layers


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    design["rows"] = [tuple(float(value) for value in row) for row in rows]

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, float(x) / dbu, float(y) / dbu, orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        shapes = []
        for port in re.split(r"\+ PORT\b", item)[1:] or [item]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", port)
            px, py = (float(place.group(1)), float(place.group(2))) if place else (0.0, 0.0)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                shapes.append((layer, (px + float(x0)) / dbu, (py + float(y0)) / dbu,
                               (px + float(x1)) / dbu, (py + float(y1)) / dbu))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    nets = {}
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    design["nets"] = nets

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section(text, "SPECIALNETS")))
    design["special_layers"] = special_layers
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def core_box(design):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 270.0)))
    dbu = design["dbu"]
    return (min(box[0] for box in boxes) / dbu, min(box[1] for box in boxes) / dbu,
            max(box[2] for box in boxes) / dbu, max(box[3] for box in boxes) / dbu)


def instance_box(component, masters):
    master, _status, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, design, masters, level):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, status, *_rest in design["components"].values():
        if master in masters:
            width, height = masters[master]["size"]
            used += width * height
    percent = 100.0 * used / core_area
    if level == "gadolinite":
        report.check("utilization", True, f"{percent:.1f}% of the core (no target at the top)")
    else:
        low, high = UTILIZATION_RANGE
        report.check("utilization", low <= percent <= high,
                     f"{percent:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                     f"sized for {UTILIZATION_TARGET:.0f}%, allowed {low:.0f} to {high:.0f}%")


def check_macros(report, design, masters, settings):
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component[0], {}).get("class", "").startswith("BLOCK")}
    names = {**LEGAL_ORIENTATIONS, **TURNED_ORIENTATIONS}
    turned = [f"{name} {names.get(component[4], component[4])}" for name, component in macros.items()
              if component[4] not in LEGAL_ORIENTATIONS]
    used = sorted({names.get(component[4], component[4]) for component in macros.values()})
    report.check("macro orientation", bool(macros) and not turned,
                 f"{len(macros)} macros in {', '.join(used)}" + (f"; turned by 90 degrees: {turned}" if turned else ""))

    outside = [name for name, component in macros.items()
               if not (component[2] is not None and core[0] - 1e-3 <= instance_box(component, masters)[0]
                       and instance_box(component, masters)[2] <= core[2] + 1e-3
                       and core[1] - 1e-3 <= instance_box(component, masters)[1]
                       and instance_box(component, masters)[3] <= core[3] + 1e-3)]
    names = sorted(macros)
    overlapping = [f"{a}/{b}" for index, a in enumerate(names) for b in names[index + 1:]
                   if overlap(instance_box(macros[a], masters), instance_box(macros[b], masters))]
    report.check("macro keep-out", not outside and not overlapping,
                 "every macro inside the core and apart" if not outside and not overlapping
                 else f"outside {outside}, overlapping {overlapping}")

    halo = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halos = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
             for name, box in ((name, instance_box(component, masters)) for name, component in macros.items())]
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component[0])
        if master is None or master["class"].startswith("BLOCK") or component[2] is None:
            continue
        box = instance_box(component, masters)
        for macro, halo_box in halos:
            if overlap(box, halo_box):
                intruders.append(f"{name} in the halo of {macro}")
                break
    report.check("cell keep-out", not intruders,
                 f"no cell within {halo} um of a macro" if not intruders
                 else f"{len(intruders)} cells, first {intruders[:3]}")
    return macros


def pin_side(shape, die):
    _layer, x0, y0, x1, y1 = shape
    sides = []
    if abs(x0 - die[0]) < 1e-3:
        sides.append("west")
    if abs(x1 - die[2]) < 1e-3:
        sides.append("east")
    if abs(y0 - die[1]) < 1e-3:
        sides.append("south")
    if abs(y1 - die[3]) < 1e-3:
        sides.append("north")
    return sides


def check_pins(report, design, level, top_layer, layer_order):
    plan = PIN_PLAN[level]
    misplaced = []
    unplanned = []
    too_high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((entry for entry in plan if fnmatch.fnmatchcase(name, entry[0])), None)
        if rule is None:
            unplanned.append(name)
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        shape = pin["shapes"][0]
        if rule[1] not in pin_side(shape, design["die"]) or shape[0] not in rule[2]:
            misplaced.append(f"{name} on {shape[0]} {pin_side(shape, design['die'])}")
        if layer_order.index(shape[0]) > layer_order.index(top_layer):
            too_high.append(name)
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check("pin sides", not misplaced and not unplanned,
                 f"{signal_pins} pins on their planned sides and layers" if not misplaced and not unplanned
                 else f"misplaced {misplaced[:5]} ({len(misplaced)}), not in the plan {unplanned[:5]}")

    uneven = []
    for chain in MIRRORED_CHAINS.get(level, []):
        for name, pin in design["pins"].items():
            if name.startswith(f"{chain}_in_") and pin["shapes"]:
                partner = design["pins"].get(name.replace("_in_", "_out_", 1))
                if partner is None or not partner["shapes"] or \
                        abs(partner["shapes"][0][2] - pin["shapes"][0][2]) > 1e-3:
                    uneven.append(name)
    if level in MIRRORED_CHAINS:
        report.check("chain pin heights", not uneven,
                     "every chain input faces its output at the same height" if not uneven
                     else f"{len(uneven)} differ, first {uneven[:3]}")
    return too_high


def check_layers(report, design, settings, limits, level, layer_order, too_high):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", high == top_layer and low == "M2" and not too_high,
                 f"flow {low} to {high}, limit {top_layer}"
                 + (f"; pins above it: {too_high[:5]}" if too_high else ""))

    grid_top = max(design["special_layers"], key=layer_order.index) if design["special_layers"] else None
    supply_pins = {shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for shape in pin["shapes"]}
    if level == "gadolinite":
        passed = grid_top == supply_layer
        detail = f"grid up to {grid_top}, limit {supply_layer}"
    else:
        passed = grid_top == supply_layer and supply_pins == {supply_layer}
        detail = f"grid up to {grid_top}, supply pins on {sorted(supply_pins)}, limit {supply_layer}"
    report.check("supply layers", passed, detail)


def trace_chains(design, masters, level):
    """Follows every chain from its scan_in port through buffers and scan flops."""
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def successors(net, seen):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components.get(inst, ("",))[0]
            if re.match(r"^SDF", master) and pin == "SI":
                found.append(("flop", inst))
            elif masters.get(master, {}).get("class", "").startswith("BLOCK") and pin.startswith("scan_in"):
                found.append(("block", f"{inst}/{pin}"))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = net_of.get((inst, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(successors(output, seen))
        return found

    chains = {}
    on_chain = set()
    faults = []
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        net = net_of.get(("PIN", port))
        length = 0
        end = None
        while net:
            step = successors(net, {net})
            if len(step) != 1:
                faults.append(f"{port} forks or stops after {length} flops: {step[:3]}")
                break
            kind, item = step[0]
            if kind != "flop":
                end = item
                break
            if item in on_chain:
                faults.append(f"{port} meets {item} twice")
                break
            on_chain.add(item)
            length += 1
            net = net_of.get((item, "QN"))
        chains[port] = (length, end)

    scan_flops = {name for name, component in components.items() if re.match(r"^SDF", component[0])}
    plain_flops = [name for name, component in components.items() if re.match(r"^DFF", component[0])]
    return chains, scan_flops - on_chain, plain_flops, faults


def check_scan(report, design, masters, level):
    chains, orphans, plain_flops, faults = trace_chains(design, masters, level)
    own = {port: value for port, value in chains.items() if value[1] and value[1].startswith("scan_out")}
    lengths = sorted(value[0] for value in own.values())
    into_blocks = [port for port, value in chains.items() if value[1] and "/" in value[1]]
    passed = (len(own) == CHAINS and not faults and not orphans and not plain_flops
              and lengths and lengths[-1] <= CHAIN_LIMIT and lengths[-1] - lengths[0] <= 1)
    detail = f"{len(own)} chains of {lengths} flops"
    if into_blocks:
        detail += f", {len(into_blocks)} scan_in ports lead into partitions"
    if faults:
        detail += f"; {faults[:3]}"
    if orphans:
        detail += f"; {len(orphans)} scan flops on no chain"
    if plain_flops:
        detail += f"; {len(plain_flops)} flops without scan"
    report.check("scan chains", passed, detail)

    enable = design["nets"].get("scan_en", [])
    report.check("scan_en buffered", 0 < len(enable) <= 8,
                 f"the scan_en port drives {len(enable) - 1} loads")


def check_top(report, design, masters, macros):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("die aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f} to 1")

    slices = sorted((instance_box(macros[name], masters), name)
                    for name in macros if macros[name][0] == "gadolinite_slice")
    gaps = [slices[0][0][0] - die[0]]
    gaps += [slices[index + 1][0][0] - slices[index][0][2] for index in range(len(slices) - 1)]
    gaps.append(die[2] - slices[-1][0][2])
    order = [name for _box, name in slices]
    in_order = order == sorted(order, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    gradient = [instance_box(macros[name], masters) for name in macros if macros[name][0] == "gadolinite_gradient"]
    band_gap = min(slice_box[1] for slice_box, _name in slices) - max(box[3] for box in gradient)
    low, high = CHANNEL_RANGE
    passed = len(slices) == 4 and in_order and all(low <= gap <= high for gap in gaps + [band_gap])
    report.check("partition channels", passed,
                 f"slices {order}, strips and channels {[round(gap, 2) for gap in gaps]} um, "
                 f"channel under the row {band_gap:.2f} um, planned {CHANNEL_WIDTH} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_PLAN))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    masters, layer_order = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    print(f"{args.level}: {args.def_file}")
    missing = sorted({component[0] for component in design["components"].values()} - set(masters))
    report = Report()
    report.check("views", not missing, "every master has a LEF" if not missing else f"no LEF for {missing[:5]}")
    if missing:
        return 1
    check_utilization(report, design, masters, args.level)
    macros = check_macros(report, design, masters, settings)
    too_high = check_pins(report, design, args.level, limits.get("routing", {}).get("top_layer", "M9"), layer_order)
    check_layers(report, design, settings, limits, args.level, layer_order, too_high)
    check_scan(report, design, masters, args.level)
    if args.level == "gadolinite":
        check_top(report, design, masters, macros)

    print(f"{report.failed} checks failed" if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
