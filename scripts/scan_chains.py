#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
NET_HEAD = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_directions(lef_paths):
    """{master: set of output pin names} from LEF files."""
    outputs = {}
    for path in lef_paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return outputs


class DefError(Exception):
    pass


def read_def(path):
    """Masters, port directions, net connections and net uses of a DEF.

    Every statement of COMPONENTS, PINS and NETS must parse, and each section must hold as many statements as
    its header declares, so a file cut short or still being written is refused."""
    masters = {}
    ports = {}
    nets = {}
    uses = {}
    design = None
    ended = False
    section = None
    declared = found = 0
    statement = []
    seen = set()
    try:
        handle = open(path)
    except OSError as problem:
        raise DefError(f"{path}: {problem.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # OUTSIDE THE READ SECTIONS
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] in SECTIONS:
                    if len(words) < 2 or not words[1].isdigit():
                        raise DefError(f"{path}:{number}: unparsed section header: {line.strip()}")
                    section = words[0]
                    declared = int(words[1])
                    found = 0
                    seen.add(section)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue

            if words[0] == "END" and not statement:
                if words[1:] != [section]:
                    raise DefError(f"{path}:{number}: {section} ends with {line.strip()}")
                if found != declared:
                    raise DefError(f"{path}: {section} declares {declared} statements and holds {found}")
                section = None
                continue
            if not statement and words[0] != "-":
                raise DefError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:80]}")
            statement.append(line.strip())
            if not words[-1].endswith(";"):
                continue

            # ONE STATEMENT
            text = " ".join(statement).replace("\\", "")
            statement = []
            found += 1
            words = text.split()
            if section == "COMPONENTS":
                if len(words) < 3:
                    raise DefError(f"{path}:{number}: unparsed component: {text[:80]}")
                masters[words[1]] = words[2]
            elif section == "PINS":
                if len(words) < 2:
                    raise DefError(f"{path}:{number}: unparsed pin: {text[:80]}")
                ports[words[1]] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            elif section == "NETS":
                head = text.split(" + ")[0].rstrip(" ;")
                parsed = NET_HEAD.fullmatch(head)
                if not parsed:
                    raise DefError(f"{path}:{number}: unparsed net: {head[:80]}")
                nets[parsed[1]] = CONNECTION.findall(parsed[2])
                use = re.search(r"\+ USE (\w+)", text)
                uses[parsed[1]] = use[1] if use else "SIGNAL"

    if section is not None or statement:
        raise DefError(f"{path}: ends inside {section or 'a statement'}")
    if not ended or design is None:
        raise DefError(f"{path}: no DESIGN or no END DESIGN, the file may be incomplete")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise DefError(f"{path}: no {needed} section")
    return design, masters, ports, nets, uses


class Level:
    def __init__(self, def_path, outputs):
        self.design, self.masters, self.ports, nets, _ = read_def(def_path)
        self.outputs = outputs
        self.net_of = {}
        self.driver = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if self.drives(inst, pin):
                    self.driver.setdefault(net, []).append((inst, pin))

    def drives(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        return pin in self.outputs.get(self.masters.get(inst), ())

    def flops(self):
        return {inst for inst, master in self.masters.items() if SCAN_FLOP.match(master)}

    def plain_flops(self):
        return {inst for inst, master in self.masters.items() if OTHER_FLOP.match(master)}

    def trace(self, chain, blocks):
        """(flops, inversions, visited flops) of one chain, walked back from its scan_out pin."""
        net = self.net_of.get(("PIN", f"scan_out[{chain}]"))
        length = 0
        inversions = 0
        visited = []
        seen = set()
        while True:
            if net is None:
                raise ValueError(f"chain {chain}: open connection after {length} flops from scan_out")
            if net in seen:
                raise ValueError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            drivers = self.driver.get(net, [])
            if len(drivers) != 1:
                raise ValueError(f"chain {chain}: net {net} has {len(drivers)} drivers, "
                                 f"{length} flops from scan_out")
            inst, pin = drivers[0]
            if inst == "PIN":
                if pin != f"scan_in[{chain}]":
                    raise ValueError(f"chain {chain}: reaches port {pin}")
                return length, inversions, visited
            master = self.masters[inst]
            if BUFFER.match(master):
                net = self.net_of.get((inst, "A"))
            elif INVERTER.match(master):
                inversions += 1
                net = self.net_of.get((inst, "A"))
            elif SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inversions += 1
                visited.append(inst)
                net = self.net_of.get((inst, "SI"))
            elif master in blocks and pin.startswith("scan_out["):
                inner = int(pin[9:-1])
                inner_length, inner_inversions = blocks[master][inner]
                length += inner_length
                inversions += inner_inversions
                net = self.net_of.get((inst, f"scan_in[{inner}]"))
            else:
                raise ValueError(f"chain {chain}: net {net} is driven by {inst} ({master} {pin}), "
                                 f"{length} flops from scan_out")

    def chains(self):
        return sorted(int(port[9:-1]) for port in self.ports if port.startswith("scan_out["))


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths and inversions of a placed or routed layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a partition that the level instantiates")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the pin directions of the cells")
    parser.add_argument("--header", help="SystemVerilog include with the chain table")
    arguments = parser.parse_args()

    try:
        outputs = read_directions(arguments.lef)
    except OSError as problem:
        print(f"error: {problem.filename}: {problem.strerror}")
        return 1
    problems = []

    # PARTITIONS
    blocks = {}
    try:
        for item in arguments.block:
            master, path = item.split("=", 1)
            block = Level(path, outputs)
            if block.design != master:
                problems.append(f"{path} holds {block.design}, not {master}")
            outputs[master] = {port for port, direction in block.ports.items() if direction == "OUTPUT"}
            blocks[master] = {}
            for chain in block.chains():
                try:
                    length, inversions, _ = block.trace(chain, {})
                    blocks[master][chain] = (length, inversions % 2)
                except ValueError as problem:
                    problems.append(f"{master}: {problem}")
                    blocks[master][chain] = (0, 0)
        level = Level(arguments.def_path, outputs)
    except DefError as problem:
        print(f"error: {problem}")
        return 1

    # LEVEL
    if level.chains() != list(range(len(level.chains()))):
        problems.append(f"scan_out bits {level.chains()} are not numbered from 0 without a gap")
    rows = []
    chained = set()
    for chain in level.chains():
        try:
            length, inversions, visited = level.trace(chain, blocks)
        except ValueError as problem:
            problems.append(str(problem))
            length, inversions, visited = 0, 0, []
        chained.update(visited)
        rows.append((chain, length, inversions % 2))
    unchained = level.flops() - chained
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, for example {sorted(unchained)[0]}")
    plain = level.plain_flops()
    if plain:
        problems.append(f"{len(plain)} flops or latches without a scan input, for example {sorted(plain)[0]}")
    if not rows:
        problems.append(f"{arguments.def_path}: no scan_out port")

    print(f"{'chain':>5}{'flops':>8}  output")
    for chain, length, inverted in rows:
        print(f"{chain:>5}{length:>8}  {'inverted' if inverted else 'true'}")
    for problem in problems:
        print(f"error: {problem}")

    if arguments.header:
        lengths = ", ".join(str(length) for _, length, _ in rows)
        inverted = ", ".join(f"1'b{inverted}" for _, _, inverted in rows)
        Path(arguments.header).write_text(
            f"localparam int CHAINS = {len(rows)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
            f"localparam int LONGEST = {max((length for _, length, _ in rows), default=0)};\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
