#!/usr/bin/env python3
"""Power breakdown of one level from a sign-off power run: groups, units, cells, nets and clock gates.

The figures are the sign-off command's own per-instance power table and activity, read back and summed;
nothing is recomputed except the wire switching of single nets, which the table does not give.
"""

import argparse
import collections
import gzip
import re
import sys
import tomllib
from pathlib import Path

VOLTS = 0.7  # TT supply, the corner of the power table

# UNITS BY INSTANCE NAME
# The first pattern that matches a named instance gives its unit. Cells without a name of their own
# (synthesis's _N_ cells, repair and hold buffers) take the unit of the named cells their outputs reach.
UNITS = {
    "gadolinite_slice": [
        (r"^u_lanes\.g_lane\[\d+\]\.u_multiplier", "lane multipliers"),
        (r"^u_lanes\.", "lane operands and adder tree"),
        (r"^u_coefficients\.g_macro\[\d+\]\.u_sram\.u_macro$", "coefficient macros"),
        (r"^u_coefficients\.g_macro\[\d+\]\.u_sram\.", "coefficient memory wrappers"),
        (r"^u_coefficients\.", "coefficient update"),
        (r"^u_response\.", "configuration response"),
        (r"^(spec|result|cfg)_", "chain stations"),
        (r"^u_spec_data_gate", "chain stations"),
        (r"^spare_", "spare cells"),
    ],
    "gadolinite_gradient": [
        (r"^u_products\.", "gradient multipliers"),
        (r"^u_error_buffer\.u_half\d\.u_macro$", "error buffer macros"),
        (r"^u_error_buffer\.", "error buffer and wrappers"),
        (r"^u_pass_scheduler\.|^u_scheduler\.", "pass scheduler"),
        (r"^(inc\d|upper_delay|u_gate_inc|u_gate_upper)", "increment output stations"),
        (r"^(err|feed|cfg)_|^spectrum|^bin_|^step_|^u_gate_hold", "input stations and bin control"),
        (r"^spare_", "spare cells"),
    ],
    "gadolinite": [
        (r"^u_delay_line\.g_slot\[\d+\]\.u_sram\.u_macro$", "delay-line macros"),
        (r"^u_delay_line\.", "delay line and wrappers"),
        (r"^u_config_unit\.", "configuration unit"),
        (r"^u_pass_scheduler\.", "pass scheduler"),
        (r"^u_input_port\.|^u_output_port\.", "port registers"),
        (r"^u_word_pipeline\.|^u_block_counter\.", "input word pipeline"),
        (r"^(u_west_|u_east_|u_feed_|u_error_|g_increment)", "bus stations"),
        (r"^(load_slew|max_length|wire)\d", "bus repeaters"),
        (r"^spare_", "spare cells"),
    ],
}

# Logic that reaches a macro's pins belongs to the macro's wrapper.
VOTES = {
    "coefficient macros": "coefficient memory wrappers",
    "error buffer macros": "error buffer and wrappers",
    "delay-line macros": "delay line and wrappers",
}

# Clock cells by name, for those the power table does not list as clock
CLOCK_CELL = re.compile(r"^clock_|_gate_buffer_|^clock_pad")


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and the pins on every net."""
    components = {}
    nets = {}
    section = None
    current = None
    text = open(path).read()
    for statement in text.split(";"):
        words = statement.split()
        # A section's END line has no semicolon, so it opens the next statement.
        while len(words) >= 2 and words[0] == "END" and words[1] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS", "NONDEFAULTRULES"):
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = "components"
            words = words[2:]
        elif words[0] in ("NETS", "SPECIALNETS"):
            section = words[0].lower()
            words = words[2:]
        if not words:
            continue
        if section == "components" and words[0] == "-":
            components[unescape(words[1])] = words[2]
        elif section == "nets" and words[0] == "-":
            current = unescape(words[1])
            pins = []
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0]):
                pins.append((unescape(match.group(1)), match.group(2)))
            nets[current] = pins
    return components, nets


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_spef_caps(path):
    names = {}
    caps = {}
    unit = 1.0
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                caps[names.get(words[1], unescape(words[1]))] = float(words[2]) * unit
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its DEF")
    parser.add_argument("--run", required=True, help="folder of a sign-off run that holds power/ and activity/")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for pin directions")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    args.def_file = config.get("files", {}).get("def")
    if not args.def_file:
        sys.exit(f"error: {args.config} names no [files] def")
    name = Path(args.config).stem
    args.level = next((level for level in ("gadolinite_slice", "gadolinite_gradient") if name == level), "gadolinite")

    run = Path(args.run)
    table = run / "power" / "instances.tsv"
    groups_log = run / "power" / "clocks.log"
    activity_file = run / "activity" / "activity.tcl"
    spef = run / "parasitics" / "TT.spef"
    for path in (table, groups_log, activity_file, spef, Path(args.def_file)):
        if not path.is_file():
            sys.exit(f"error: {path} is missing")

    groups = {}
    for line in open(groups_log):
        if line.startswith("GROUP "):
            _, group, name = line.rstrip("\n").split(" ", 2)
            groups[name] = group
    if not groups:
        sys.exit(f"error: {groups_log} lists no sequential or clock instances")

    power = {}
    cells = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"error: {table} has an unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"error: {table}:{number} is not six fields")
            power[fields[0]] = [float(value) for value in fields[2:5]]
            cells[fields[0]] = fields[1]

    directions = read_lef_directions(args.lef)
    components, nets = read_def(args.def_file)
    missing = [name for name in power if cells[name] not in directions and power[name][0] + power[name][1] > 0]
    if missing:
        sys.exit(f"error: no LEF pin directions for {len(missing)} powered instances, as {missing[0]} ({cells[missing[0]]})")

    # CONNECTIVITY
    fanout = collections.defaultdict(set)
    driver_of_net = {}
    input_nets = collections.defaultdict(dict)
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst != "PIN" and directions.get(components.get(inst), {}).get(pin) == "OUTPUT"]
        sinks = [inst for inst, pin in pins if inst != "PIN" and directions.get(components.get(inst), {}).get(pin) == "INPUT"]
        for inst, pin in pins:
            if inst != "PIN" and directions.get(components.get(inst), {}).get(pin) == "INPUT":
                input_nets[inst][pin] = net
        if drivers:
            driver_of_net[net] = drivers[0]
            for inst in drivers:
                fanout[inst].update(sinks)

    # UNITS
    rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[args.level]]

    def named_unit(name):
        if groups.get(name) == "clock" or CLOCK_CELL.search(name):
            return "clock network"
        for pattern, unit in rules:
            if pattern.search(name):
                return unit
        return None

    unit_of = {}
    for name in power:
        unit = named_unit(name)
        if unit:
            unit_of[name] = unit
    for name in power:
        if name in unit_of:
            continue
        if cells[name].startswith(("FILLER", "DECAP", "TAP")) or name.startswith(("FILLER", "TAP", "PHY")):
            unit_of[name] = "fill and taps"
            continue
        seen = {name}
        layer = [name]
        found = None
        for _ in range(40):
            following = []
            for inst in layer:
                for sink in sorted(fanout.get(inst, ())):
                    if sink not in seen:
                        seen.add(sink)
                        following.append(sink)
            votes = collections.Counter(VOTES.get(named_unit(inst), named_unit(inst)) for inst in following if named_unit(inst))
            if votes:
                found = votes.most_common(1)[0][0]
                break
            if not following:
                break
            layer = following
        unit_of[name] = found or "output ports and unread nets"

    # GROUPS
    def group_of(name):
        if cells[name].startswith("fakeram"):
            return "macros (Liberty)"
        if groups.get(name) == "clock" or CLOCK_CELL.search(name):
            return "clock network"
        if groups.get(name) == "sequential":
            return "registers"
        return "combinational"

    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_cell = collections.defaultdict(lambda: [0.0, 0])
    for name, values in power.items():
        for totals in (by_group[group_of(name)], by_unit[unit_of[name]]):
            for index in range(3):
                totals[index] += values[index]
            totals[3] += 1
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cells[name])
        by_cell[kind][0] += sum(values)
        by_cell[kind][1] += 1
    total = [sum(values[index] for values in power.values()) for index in range(3)]

    # CLOCK GATES AND GATED REGISTERS
    activity = read_activity(activity_file)
    clock_pins = ("CLK", "clk")

    def gate_of(inst):
        for _ in range(12):
            net = next((input_nets[inst].get(pin) for pin in clock_pins if pin in input_nets[inst]), None)
            if net is None:
                net = input_nets[inst].get("A")
            if net is None:
                return None
            driver = driver_of_net.get(net)
            if driver is None:
                return None
            if cells.get(driver, components.get(driver, "")).startswith("ICG"):
                return re.sub(r"_copy_\d+$", "", driver)
            inst = driver
        return None

    registers = [name for name in power if groups.get(name) == "sequential" and not cells[name].startswith("fakeram")]
    gated = collections.defaultdict(list)
    for name in registers:
        gated[gate_of(name)].append(name)
    gated_count = sum(len(members) for gate, members in gated.items() if gate)
    gates = []
    for gate, members in gated.items():
        if gate is None:
            continue
        enable = activity.get(f"{gate}.ENA")
        clock = activity.get(f"{gate}.CLK")
        passed = activity.get(f"{gate}.GCLK")
        if enable is None or clock is None or passed is None or clock[0] == 0:
            sys.exit(f"error: no activity on the pins of clock gate {gate}")
        gates.append((gate, len(members), passed[0] / clock[0], sum(sum(power[m]) for m in members)))
    macro_gates = []
    for name in power:
        if cells[name].startswith("fakeram"):
            gate = gate_of(name)
            clock = activity.get(f"{name}.clk")
            macro_gates.append((name, gate or "(none)", clock[0] / 2e9 if clock else float("nan"), sum(power[name])))

    # NETS
    caps = read_spef_caps(spef)
    net_power = []
    for net, pins in nets.items():
        driver = driver_of_net.get(net)
        if driver is None or net not in caps:
            continue
        output = next(pin for inst, pin in pins if inst == driver and directions[components[driver]].get(pin) == "OUTPUT")
        rate = activity.get(f"{driver}.{output}", (0.0, 0.0))[0]
        net_power.append((0.5 * caps[net] * VOLTS * VOLTS * rate, net, caps[net], rate))
    net_power.sort(reverse=True)

    # REPORT
    def mw(value):
        return f"{value * 1e3:8.3f}"

    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Read from {run}: power/instances.tsv, power/clocks.log, activity/activity.tcl and parasitics/TT.spef,")
    lines.append(f"with connectivity from {args.def_file}. Power in mW at the power table's corner.")
    lines.append("")
    lines.append(f"{'group':34s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total':>8s} {'cells':>7s}")
    for group in ("macros (Liberty)", "clock network", "registers", "combinational"):
        values = by_group.get(group, [0, 0, 0, 0])
        lines.append(f"{group:34s} {mw(values[0])} {mw(values[1])} {mw(values[2])} {mw(sum(values[:3]))} {values[3]:7d}")
    lines.append(f"{'table total':34s} {mw(total[0])} {mw(total[1])} {mw(total[2])} {mw(sum(total))}")
    lines.append("")
    lines.append(f"{'unit':34s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total':>8s} {'cells':>7s}")
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1][:3])):
        lines.append(f"{unit:34s} {mw(values[0])} {mw(values[1])} {mw(values[2])} {mw(sum(values[:3]))} {values[3]:7d}")
    lines.append("")
    lines.append(f"{'cell type':34s} {'total':>8s} {'cells':>7s}")
    for kind, (value, count) in sorted(by_cell.items(), key=lambda item: -item[1][0])[: args.top]:
        lines.append(f"{kind:34s} {mw(value)} {count:7d}")
    lines.append("")
    lines.append(f"{'net (wire switching only)':60s} {'mW':>8s} {'fF':>7s} {'MHz':>7s}")
    for value, net, cap, rate in net_power[: args.top]:
        lines.append(f"{net[:60]:60s} {mw(value)} {cap * 1e15:7.1f} {rate / 2e6:7.1f}")
    lines.append("")
    share = 100.0 * gated_count / len(registers) if registers else 0.0
    lines.append(f"Registers behind a clock gate: {gated_count} of {len(registers)} ({share:.1f}%).")
    lines.append("")
    lines.append(f"{'clock gate':56s} {'regs':>5s} {'enabled':>8s} {'reg mW':>8s}")
    for gate, count, enabled, value in sorted(gates, key=lambda item: -item[3]):
        lines.append(f"{gate[:56]:56s} {count:5d} {100 * enabled:7.1f}% {mw(value)}")
    lines.append("")
    lines.append(f"{'macro':48s} {'gate':>24s} {'clocked':>8s} {'mW':>8s}")
    for name, gate, clocked, value in sorted(macro_gates):
        lines.append(f"{name[:48]:48s} {gate[-24:]:>24s} {100 * clocked:7.1f}% {mw(value)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))


if __name__ == "__main__":
    main()
