import argparse
import collections
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

TOP = "gadolinite"
PARTITION_MASTERS = {"gadolinite_slice", "gadolinite_gradient"}
STAGES = ["6_final", "5_route", "4_cts", "3_place"]

# A wire piece longer than this is a haul and must lie on a layer of its bus. Shorter pieces are pin
# access and via stacks. The top's M5 and M6 supply straps and their via stacks block the layers below
# them at a 5.4 um pitch, so the router may run up to one such pitch on a lower layer from a pin to a free
# track of the bus's layers. To that come the cell that holds the pin (1.67 um for SDFHx4, the widest cell
# on a bus, which is more than the 1.08 um margin that a port's wire crosses) and one pitch of offset at
# each via of the stack up to M7 (0.23 um in all).
HAUL_UM = 5.4 + 1.67 + 0.23

# A bus fans out to its pins along a partition's edge, where the top's straps stop 2 um short of the
# partition, so a piece that lies within that band is pin access at any length. The same holds for the
# top's ports along the die's edge, where the band takes in the 1.08 um margin outside the rows.
PIN_BAND_UM = 2.0
PORT_BAND_UM = 1.08 + PIN_BAND_UM
REPEATER = re.compile(r"^(BUF|INV|HB)")

# BUS PLAN
# Edges are those of the interface. A register loaded at edge e holds its value in cycle t + e + 1, so an
# input port counts as edge -1 and an output port as edge 20, and a hop from edge a to edge b passes
# b - a - 1 stations of the top.
# A segment whose sinks are the bus entering its partition or port gives the width of the bus.
Segment = collections.namedtuple("Segment", "name sources sinks source_edge sink_edge exact width",
                                 defaults=[True])

SPEC_CONTROL = r"(valid|first|bin|update|part|leak|active)"
CFG_CONTROL = r"(valid|hop|op|part|bin)"
FEED_CONTROL = r"(valid|bin|half|pair|step)"
ERROR_CONTROL = r"(valid|half|bin)"


def chain(kind, fields, edge):
    return [Segment(f"u_slice{c} to u_slice{c + 1}", [("partition", f"u_slice{c}", rf"^{kind}_out_{fields}")],
                    [("partition", f"u_slice{c + 1}", rf"^{kind}_in_{fields}")], edge + c, edge + c + 1, True, False)
            for c in range(3)]


BUSES = [
    {"name": "spectra broadcast", "bits": 150, "layers": {"M5", "M6", "M7"}, "segments": [
        Segment("control word to u_slice0", [("register", r"^u_delay_line\.spec_" + SPEC_CONTROL)],
                [("partition", "u_slice0", r"^spec_in_" + SPEC_CONTROL)], 3, 5, True),
        Segment("phase data to u_slice0", [("register", r"^u_delay_line\.spec_data")],
                [("partition", "u_slice0", r"^spec_in_data")], 4, 6, True),
    ] + chain("spec", r"(valid|first|bin|update|part|leak|active|data)", 5)},
    {"name": "result chain", "bits": 99, "layers": {"M6", "M7"}, "segments": chain("result", r"", 14) + [
        Segment("u_slice3 to the output port", [("partition", "u_slice3", r"^result_out_")],
                [("port", r"^out_")], 17, 20, True),
    ]},
    {"name": "configuration chain", "bits": 79, "layers": {"M5", "M4"}, "segments": [
        Segment("beat to u_slice0", [("register", r"^u_config_unit\.beat_" + CFG_CONTROL),
                                     ("register", r"^u_word_pipeline\.data_edge3")],
                [("partition", "u_slice0", r"^cfg_in_")], 3, 5, True),
    ] + chain("cfg", r"", 5)},
    {"name": "delayed-spectrum feed", "bits": 79, "layers": {"M5", "M6"}, "segments": [
        Segment("feed control", [("register", r"^u_pass_scheduler\.feed_" + FEED_CONTROL)],
                [("partition", "u_gradient", r"^feed_" + FEED_CONTROL)], 1, 3, True),
        Segment("feed data", [("register", r"^u_delay_line\.feed_data")],
                [("partition", "u_gradient", r"^feed_data")], 4, 6, True),
    ]},
    {"name": "error", "bits": 106, "layers": {"M4", "M5"}, "segments": [
        # The write flags come from the error bookkeeping, whose state adds longer paths, so only the
        # shortest path is held to the plan there.
        Segment("error flags", [("port", r"^err_(valid|first)$")],
                [("partition", "u_gradient", r"^err_" + ERROR_CONTROL)], -1, 3, False),
        Segment("error data", [("port", r"^err_data")], [("partition", "u_gradient", r"^err_data")], -1, 3, True),
    ]},
] + [
    {"name": f"increment {c}", "bits": 129, "layers": {"M6", "M7"} if c < 2 else {"M4", "M5", "M6"}, "segments": [
        Segment(f"u_gradient to u_slice{c}", [("partition", "u_gradient", rf"^inc{c}_")],
                [("partition", f"u_slice{c}", r"^inc_")], 10 + c, 12 + c, True),
    ]} for c in range(4)
]

# Sides and layers of the partition pins of the buses, and the sides of the top's bus ports.
PIN_PLAN = {
    "gadolinite_slice": [
        (r"^(spec_in|result_in)_", "west", "M6"),
        (r"^cfg_in_", "west", "M4"),
        (r"^(spec_out|result_out)_", "east", "M6"),
        (r"^cfg_out_", "east", "M4"),
        (r"^inc_", "south", "M5"),
    ],
    "gadolinite_gradient": [
        (r"^(inc0_|inc1_|feed_data)", "west", "M6"),
        (r"^(err_|feed_" + FEED_CONTROL + ")", "west", "M4"),
        (r"^(inc2_|inc3_)", "north", "M5"),
    ],
}
PORT_PLAN = [(r"^out_", "east"), (r"^err_", "south")]


# LEF
def read_lef(path, macros):
    macro = pin = None
    layer = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"pins": {}, "size": (0.0, 0.0)}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": "INPUT", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "LAYER" and pin is not None:
            layer = words[1]
        elif key == "RECT" and pin is not None and layer is not None:
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            pin["shapes"].append((layer, numbers[:4]))
        elif key == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
                layer = None
            elif words[1] in macros:
                macro = None


# DEF
def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) for value in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (float(place.group(1)), float(place.group(2)), place.group(3)) if place else None
        design["components"][unescape(words[1])] = {"master": words[2], "place": location}

    for statement in statements(section("PINS")):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][unescape(words[1])] = {
            "net": unescape(words[words.index("NET") + 1]) if "NET" in words else None,
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)), float(place.group(2))) if place else None,
        }

    for statement in statements(section("NETS")):
        head, _, wiring = statement.partition("+")
        words = head.split()
        name = unescape(words[1])
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = {"connections": connections, "wires": wire_lengths(wiring, design["units"])}
    return design


def wire_lengths(wiring, units):
    """The straight wire pieces, as (layer, length, (x1, y1, x2, y2)) in um."""
    pieces = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", wiring)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                pieces.append((layer, (abs(x - previous[0]) + abs(y - previous[1])) / units,
                               (previous[0] / units, previous[1] / units, x / units, y / units)))
            elif x != "*" and y != "*":
                x, y = float(x), float(y)
            else:
                continue
            previous = (x, y)
    return pieces


# NETLIST GRAPH
class Graph:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        for net, data in design["nets"].items():
            for inst, pin in data["connections"]:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("port", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.memo = {}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.macros.get(self.master(inst))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def kind(self, inst):
        master = self.master(inst)
        if master in PARTITION_MASTERS:
            return "partition"
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "const"
        if re.match(r"^(SDF|DFF|DHL|DLL)", master):
            return "register"
        return "logic"

    def start(self, net):
        """The start point that drives a net, or None for logic to look through."""
        driver = self.driver.get(net)
        if driver is None:
            return ("const", net)
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        kind = self.kind(inst)
        if kind == "partition":
            return ("partition", inst, pin)
        if kind == "logic":
            return None
        return (kind, inst)

    def reach(self, net):
        """Start points in the combinational fan-in of a net."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        start = self.start(net)
        if start is not None:
            found = frozenset([start])
        else:
            inst = self.driver[net][0]
            found = set()
            for pin, data in self.macros[self.master(inst)]["pins"].items():
                if data["direction"] == "INPUT" and (inst, pin) in self.pin_net:
                    found |= self.reach(self.pin_net[(inst, pin)])
            found = frozenset(found)
        self.memo[net] = found
        return found

    def cone(self, net, wanted, nets):
        """Collect the nets of the fan-in of net that lead to one of wanted."""
        if net in nets or not (self.reach(net) & wanted):
            return
        nets.add(net)
        if self.start(net) is None:
            inst = self.driver[net][0]
            for pin, data in self.macros[self.master(inst)]["pins"].items():
                if data["direction"] == "INPUT" and (inst, pin) in self.pin_net:
                    self.cone(self.pin_net[(inst, pin)], wanted, nets)

    def bus_wires(self, net, wanted, nets):
        """Collect the nets of the bus itself: back from net through buffers and inverters only, up to one of
        wanted. Logic that decodes or merges the bus belongs to its block, not to the bus."""
        if net in nets or not (self.reach(net) & wanted):
            return
        if self.start(net) is not None:
            nets.add(net)
            return
        inst = self.driver[net][0]
        if not REPEATER.match(self.master(inst)):
            return
        nets.add(net)
        for pin, data in self.macros[self.master(inst)]["pins"].items():
            if data["direction"] == "INPUT" and (inst, pin) in self.pin_net:
                self.bus_wires(self.pin_net[(inst, pin)], wanted, nets)

    def data_net(self, inst):
        return self.pin_net.get((inst, "D"))


def match_sources(graph, specs):
    found = set()
    for spec in specs:
        if spec[0] == "register":
            pattern = re.compile(spec[1])
            found |= {("register", inst) for inst in graph.design["components"]
                      if pattern.search(inst) and graph.kind(inst) == "register"}
        elif spec[0] == "port":
            pattern = re.compile(spec[1])
            found |= {("port", name) for name, data in graph.design["pins"].items()
                      if pattern.search(name) and data["direction"] == "INPUT"}
        else:
            _, inst, pattern = spec
            pins = graph.macros[graph.master(inst)]["pins"]
            found |= {("partition", inst, pin) for pin, data in pins.items()
                      if re.search(pattern, pin) and data["direction"] == "OUTPUT"}
    return found


def match_sinks(graph, specs):
    sinks = []
    for spec in specs:
        if spec[0] == "port":
            sinks += [(name, data["net"]) for name, data in sorted(graph.design["pins"].items())
                      if re.search(spec[1], name) and data["direction"] == "OUTPUT"]
        else:
            _, inst, pattern = spec
            pins = graph.macros[graph.master(inst)]["pins"]
            sinks += [(f"{inst}/{pin}", graph.pin_net.get((inst, pin))) for pin, data in sorted(pins.items())
                      if re.search(pattern, pin) and data["direction"] == "INPUT"]
    return sinks


def stations(graph, net, sources, limit):
    """Numbers of registers on the paths from the sources to net, up to limit, and those registers."""
    counts = set()
    on_path = set()
    levels = []
    frontier = {net}
    for depth in range(limit + 1):
        starts = set()
        for item in frontier:
            starts |= graph.reach(item)
        if starts & sources:
            counts.add(depth)
        registers = {start for start in starts if start[0] == "register" and start not in sources}
        levels.append(registers)
        frontier = {graph.data_net(start[1]) for start in registers} - {None}
        if not frontier:
            break

    # Registers that lie on a path found above, for the wire check.
    if counts:
        useful = set(sources)
        for depth in range(max(counts) - 1, -1, -1):
            for register in levels[depth]:
                data = graph.data_net(register[1])
                if data and graph.reach(data) & useful:
                    on_path.add(register)
            useful |= on_path
    return counts, on_path


# CHECKS
def partition_outlines(design, macros):
    outlines = []
    for inst, data in design["components"].items():
        if data["master"] not in PARTITION_MASTERS:
            continue
        width, height = macros[data["master"]]["size"]
        if data["place"][2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = data["place"][0] / design["units"], data["place"][1] / design["units"]
        outlines.append((left, bottom, left + width, bottom + height))
    return outlines


def in_pin_band(box, outlines, die):
    """True if a piece lies in the band along a partition's edge, outside the partition and at most
    PIN_BAND_UM from it, or runs along the edge inside it, where the pins are, or in the band along the
    die's edge where the ports are."""
    x1, x2 = sorted(box[0::2])
    y1, y2 = sorted(box[1::2])
    left, bottom, right, top = die
    if (x2 <= left + PORT_BAND_UM or x1 >= right - PORT_BAND_UM or
            y2 <= bottom + PORT_BAND_UM or y1 >= top - PORT_BAND_UM):
        return True
    for left, bottom, right, top in outlines:
        inside_outer = (x1 >= left - PIN_BAND_UM and x2 <= right + PIN_BAND_UM and
                        y1 >= bottom - PIN_BAND_UM and y2 <= top + PIN_BAND_UM)
        inside_inner = (x2 > left + PIN_BAND_UM and x1 < right - PIN_BAND_UM and
                        y2 > bottom + PIN_BAND_UM and y1 < top - PIN_BAND_UM)
        if inside_outer and not inside_inner:
            return True
    return False


def check_segments(graph, routed):
    bands = partition_outlines(graph.design, graph.macros)
    die = [value / graph.design["units"] for value in graph.design["die"]]
    failures = []
    rows = []
    summary = []
    for bus in BUSES:
        bits = 0
        layers = collections.Counter()
        hops = []
        partition_pins = set()
        hauls_off_plan = collections.Counter()
        off_nets = collections.Counter()
        for segment in bus["segments"]:
            expected = segment.sink_edge - segment.source_edge - 1
            sources = match_sources(graph, segment.sources)
            sinks = match_sinks(graph, segment.sinks)
            if not sources or not sinks:
                failures.append(f"{bus['name']}, {segment.name}: no {'sources' if not sources else 'sinks'} found")
                continue
            if segment.width:
                bits += len(sinks)
            partition_pins |= {f"{source[1]}/{source[2]}" for source in sources if source[0] == "partition"}
            partition_pins |= {name for name, _ in sinks if "/" in name}
            found = collections.Counter()
            wrong = []
            for name, net in sinks:
                if net is None:
                    wrong.append(f"{name} unconnected")
                    continue
                counts, registers = stations(graph, net, sources, expected + 2)
                shortest = min(counts) if counts else None
                found[shortest] += 1
                if shortest != expected or (segment.exact and counts != {expected}):
                    wrong.append(f"{name} {sorted(counts) if counts else 'no path'}")
                if routed:
                    nets = set()
                    for item in [net] + [graph.data_net(register[1]) for register in registers]:
                        graph.bus_wires(item, frozenset(sources | registers), nets)
                    for item in nets:
                        for layer, length, box in graph.design["nets"][item]["wires"]:
                            layers[layer] += length
                            if length > HAUL_UM and layer not in bus["layers"] and not in_pin_band(box, bands, die):
                                hauls_off_plan[layer] += length
                                off_nets[item] += length
            measured = ", ".join(f"{count} bits with {'no path' if value is None else value}"
                                 for value, count in sorted(found.items(), key=lambda item: (item[0] is None, item[0])))
            rows.append((bus["name"], segment.name, len(sinks), expected, measured))
            hops.append((segment.name, expected, sorted(found, key=lambda value: (value is None, value))))
            if wrong:
                failures.append(f"{bus['name']}, {segment.name}: {len(wrong)} bits off the plan's {expected} "
                                f"stations, such as {'; '.join(wrong[:4])}")
        if bits != bus["bits"]:
            failures.append(f"{bus['name']}: {bits} bits reach the partition or port, the plan has {bus['bits']}")
        if routed:
            total = sum(layers.values())
            share = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(layers.items())) \
                if total else "no wires"
            rows.append((bus["name"], "wire layers", "", "/".join(sorted(bus["layers"])), share))
            if not total:
                failures.append(f"{bus['name']}: no routed wires found")
            if hauls_off_plan:
                off = ", ".join(f"{length:.0f} um on {layer}" for layer, length in sorted(hauls_off_plan.items()))
                worst = ", ".join(f"{name} ({length:.0f} um)" for name, length in off_nets.most_common(3))
                failures.append(f"{bus['name']}: hauls off {' and '.join(sorted(bus['layers']))}: {off}; worst nets {worst}")
        summary.append({"name": bus["name"], "bits": bus["bits"], "found_bits": bits, "layers": bus["layers"],
                        "hops": hops, "pins": partition_pins, "lengths": layers})
    return rows, failures, summary


def side_of(box, outline, tolerance):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    distances = {"west": abs(x1 - left), "east": abs(right - x2), "south": abs(y1 - bottom), "north": abs(top - y2)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def placed_box(rect, size, place, units):
    """A pin rectangle of a macro in the top's coordinates (um), for its orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    orient = place[2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "E": lambda x, y: (y, width - x), "W": lambda x, y: (height - y, x),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (height - y, width - x),
    }
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    origin_x, origin_y = place[0] / units, place[1] / units
    return (origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by))


def check_pins(design, macros):
    failures = []
    rows = []
    units = design["units"]
    for inst, data in sorted(design["components"].items()):
        master = data["master"]
        if master not in PIN_PLAN:
            continue
        width, height = macros[master]["size"]
        if data["place"][2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = data["place"][0] / units, data["place"][1] / units
        outline = (left, bottom, left + width, bottom + height)
        heights = {}
        for pattern, side, layer in PIN_PLAN[master]:
            pins = {name: pin for name, pin in macros[master]["pins"].items() if re.search(pattern, name)}
            wrong = []
            for name, pin in sorted(pins.items()):
                if not pin["shapes"]:
                    wrong.append(f"{name} has no shape")
                    continue
                shape_layer, rect = pin["shapes"][0]
                box = placed_box(rect, macros[master]["size"], data["place"], units)
                found = side_of(box, outline, 0.5)
                heights[name] = (round(box[1] + box[3], 3), shape_layer)
                if found != side or shape_layer != layer:
                    wrong.append(f"{name} {found} {shape_layer}")
            rows.append((inst, pattern, len(pins), f"{side} {layer}", f"{len(pins) - len(wrong)} as planned"))
            if not pins:
                failures.append(f"{inst}: no pin matches {pattern}")
            if wrong:
                failures.append(f"{inst}: {len(wrong)} pins of {pattern} off {side} {layer}, such as "
                                + "; ".join(wrong[:4]))
        if master == "gadolinite_slice":
            moved = [name for name in heights if "_out_" in name
                     and heights.get(name.replace("_out_", "_in_")) != heights[name]]
            rows.append((inst, "east pins at their west heights", len(moved), "", f"{len(moved)} differ"))
            if moved:
                failures.append(f"{inst}: {len(moved)} east pins not at the height and layer of their west pin, "
                                f"such as {', '.join(moved[:4])}")

    die = [value / units for value in design["die"]]
    for pattern, side in PORT_PLAN:
        ports = {name: pin for name, pin in design["pins"].items() if re.search(pattern, name)}
        wrong = []
        for name, pin in sorted(ports.items()):
            if pin["place"] is None:
                wrong.append(f"{name} not placed")
                continue
            x, y = pin["place"][0] / units, pin["place"][1] / units
            found = side_of((x, y, x, y), die, 1.0)
            if found != side:
                wrong.append(f"{name} {found}")
        rows.append(("top", pattern, len(ports), side, f"{len(ports) - len(wrong)} as planned"))
        if wrong:
            failures.append(f"top ports {pattern}: {len(wrong)} off the {side} side, such as {'; '.join(wrong[:4])}")
    return rows, failures


def write_table(path, layout, routed, summary):
    layers = sorted({layer for bus in summary for layer in bus["lengths"]},
                    key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer))
    lines = [f"# bus plan of {layout} ({'routed' if routed else 'not routed'}), wire lengths in um",
             "\t".join(["bus", "bits", "bits_found", "layers", "stations", "partition_pin_groups"] + layers)]
    for bus in summary:
        stations = ";".join(f"{name}={expected}:{','.join('none' if value is None else str(value) for value in found)}"
                            for name, expected, found in bus["hops"])
        groups = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in bus["pins"]})
        lines.append("\t".join([bus["name"], str(bus["bits"]), str(bus["found_bits"]),
                                " ".join(sorted(bus["layers"])), stations, " ".join(groups)]
                               + [f"{bus['lengths'].get(layer, 0.0):.1f}" for layer in layers]))
    path.parent.mkdir(parents=True, exist_ok=True)
    part = path.with_name(path.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(path)


def main():
    parser = argparse.ArgumentParser(description="The top's layout against the bus plan.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--def", dest="layout", help="top DEF; by default the latest stage of the flow")
    parser.add_argument("--top-variant", default="base", help="layout variant of the top")
    parser.add_argument("--placed", action="store_true",
                        help="accept a top without routing, and leave the wire layers out")
    parser.add_argument("--tsv", help="write each bus's stations, pin groups and wire length per layer here "
                                      "when the check passes")
    args = parser.parse_args()

    # A table of an earlier layout must not outlive a failed check.
    table = pathlib.Path(args.tsv) if args.tsv else None
    if table is not None and table.exists():
        table.unlink()

    build = pathlib.Path(args.build)
    results = build / TOP / "results" / "asap7" / TOP / args.top_variant
    layout = pathlib.Path(args.layout) if args.layout else next(
        (results / f"{stage}.def" for stage in STAGES if (results / f"{stage}.def").exists()), None)
    if layout is None:
        print(f"FAIL: no DEF of the top under {results}")
        return 1
    if not layout.exists():
        print(f"FAIL: missing {layout}")
        return 1

    kit = pathlib.Path(args.kit)
    lefs = [kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    lefs += [kit / "lef" / "fakeram_256x64.lef"]
    lefs += [build / block / "views" / f"{block}.lef" for block in sorted(PARTITION_MASTERS)]
    macros = {}
    for lef in lefs:
        if not lef.exists():
            print(f"FAIL: missing {lef}")
            return 1
        read_lef(lef, macros)

    design = read_def(layout)
    routed = any(net["wires"] for net in design["nets"].values())
    print(f"bus plan reads {layout} ({'routed' if routed else 'not routed'}) with the partition views "
          + ", ".join(str(lef) for lef in lefs[-2:]))
    for lef in lefs[-2:]:
        if lef.stat().st_mtime > layout.stat().st_mtime + 1:
            minutes = (lef.stat().st_mtime - layout.stat().st_mtime) / 60
            print(f"note: {layout.name} is {minutes:.0f} min older than {lef.name}, so pins are read from a newer view")
    unknown = sorted({data["master"] for data in design["components"].values() if data["master"] not in macros})
    graph = Graph(design, macros)
    missing = [master for master in unknown if not re.match(r"^(TAPCELL|FILLER|DECAP)", master)]
    if missing:
        print(f"FAIL: no LEF for {', '.join(missing)}")
        return 1

    station_rows, failures, summary = check_segments(graph, routed)
    pin_rows, pin_failures = check_pins(design, macros)
    failures += pin_failures

    print(f"\n{'bus':22s} {'hop':28s} {'bits':>5s} {'plan':>8s}  measured stations")
    for bus, name, bits, expected, measured in station_rows:
        print(f"{bus:22s} {name:28s} {str(bits):>5s} {str(expected):>8s}  {measured}")
    print(f"\n{'level':12s} {'pins':36s} {'count':>5s} {'plan':>10s}  measured")
    for inst, pattern, count, plan, measured in pin_rows:
        print(f"{inst:12s} {pattern:36s} {count:>5d} {plan:>10s}  {measured}")

    if not routed and not args.placed:
        failures.append(f"the top is not routed ({layout.name}), so the layers of the bus wires were not checked")
    if failures:
        print()
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    if table is not None:
        write_table(table, layout, routed, summary)
    if routed:
        print("\nbus plan passed: stations, partition pins and wire layers as planned")
    else:
        print("\nbus plan passed for stations and partition pins; wire layers left out (top not routed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
