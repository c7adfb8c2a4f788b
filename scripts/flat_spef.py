import argparse
import os
import re
import sys

CAP_SCALE = {"PF": 1000.0, "FF": 1.0}
RES_SCALE = {"OHM": 1.0, "KOHM": 1000.0}
MAPPED = re.compile(r"\*(\d+)")
LITERAL_SLASH = re.compile(r"(?<!\\)/")


class Spef:
    """One SPEF file, its names resolved and its values in fF and ohms."""

    def __init__(self, path):
        self.header = []
        self.ports = []
        self.nets = []
        names = {}
        cap_scale = res_scale = 1.0
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_SCALE[words[2].upper()]
                    continue
                if key == "*R_UNIT":
                    res_scale = float(words[1]) * RES_SCALE[words[2].upper()]
                    continue
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    section = "net"
                    net = {"name": self.resolve(words[1], names), "total": float(words[2]) * cap_scale,
                           "ports": [], "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    part = None
                    continue
                if section == "header":
                    if key not in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                        self.header.append(line.rstrip("\n"))
                elif section == "names":
                    names[key[1:]] = words[1]
                elif section == "ports":
                    self.ports.append(" ".join([self.resolve(key, names)] + words[1:]))
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    section = "between"
                elif part == "*CONN":
                    node = self.resolve(words[1], names)
                    if key == "*P":
                        net["ports"].append(node)
                    net["conn"].append([key, node] + words[2:])
                elif part == "*CAP":
                    nodes = [self.resolve(word, names) for word in words[1:-1]]
                    net["cap"].append((nodes, float(words[-1]) * cap_scale))
                elif part == "*RES":
                    nodes = [self.resolve(word, names) for word in words[1:3]]
                    net["res"].append((nodes, float(words[3]) * res_scale))

    @staticmethod
    def resolve(token, names):
        match = MAPPED.match(token)
        if match:
            token = names[match.group(1)] + token[match.end():]
        # Synthesis kept some module names in flat instance names, with a slash. Escaped, the slash stays
        # part of the name once the instance path is put in front.
        return LITERAL_SLASH.sub(r"\\/", token)


def write_net(out, name, total, pieces):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for conn in pieces["conn"]:
        out.write(" ".join(conn) + "\n")
    out.write("*CAP\n")
    for index, (nodes, value) in enumerate(pieces["cap"], 1):
        out.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
    out.write("*RES\n")
    for index, (nodes, value) in enumerate(pieces["res"], 1):
        out.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
    out.write("*END\n\n")


def merge(top_path, parts, out_path):
    """Write one SPEF of the flat design from the top's and each (instance, SPEF) of parts.

    A partition's nets are renamed under its instance, and each port net is joined to the top's net at the
    node of the partition pin, because the timer finds a net's parasitics by its topmost segment alone.
    """
    top = Spef(top_path)
    junctions = {}
    next_node = {}
    for net in top.nets:
        numbers = [0]
        for conn in net["conn"]:
            if conn[0] == "*I":
                instance, _, pin = conn[1].rpartition(":")
                junctions[(instance, pin.replace("\\", ""))] = (net["name"], conn[1])
        for nodes, _ in net["cap"] + net["res"]:
            for node in nodes:
                base, _, index = node.rpartition(":")
                if base == net["name"] and index.isdigit():
                    numbers.append(int(index))
        next_node[net["name"]] = max(numbers) + 1

    joined = {}
    cache = {}
    with open(out_path, "w") as out:
        out.write("\n".join(top.header) + "\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n"
                  "*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n" + "\n".join(top.ports) + "\n\n")

        # PARTITION NETS
        for instance, path in parts:
            if path not in cache:
                cache[path] = Spef(path)
            spef = cache[path]

            # The inner nodes of a port net become nodes of the top's net. Left under the partition's net
            # name, they would belong to no net of the flat design, and the timer drops every coupling
            # capacitance that touches them.
            inner = {}
            for net in spef.nets:
                outside = [junctions[(instance, port.replace("\\", ""))][0] for port in net["ports"]
                           if (instance, port.replace("\\", "")) in junctions]
                if not outside:
                    continue
                for nodes, _ in net["cap"] + net["res"]:
                    for node in nodes:
                        base, _, index = node.rpartition(":")
                        if base == net["name"] and node not in inner:
                            inner[node] = f"{outside[0]}:{next_node[outside[0]]}"
                            next_node[outside[0]] += 1

            def rename(node):
                if node in inner:
                    return inner[node]
                if ":" in node:
                    return f"{instance}/{node}"
                return junctions.get((instance, node.replace("\\", "")), (None, f"{instance}:{node}"))[1]

            for net in spef.nets:
                pieces = {
                    "conn": [[conn[0] if conn[0] == "*I" else "*I", rename(conn[1])] + conn[2:]
                             for conn in net["conn"]],
                    "cap": [([rename(node) for node in nodes], value) for nodes, value in net["cap"]],
                    "res": [([rename(node) for node in nodes], value) for nodes, value in net["res"]],
                }
                outside = [junctions[(instance, port.replace("\\", ""))][0] for port in net["ports"]
                           if (instance, port.replace("\\", "")) in junctions]
                if outside:
                    # The port itself is the top's pin node, which the top's net already lists.
                    pieces["conn"] = [conn for conn, source in zip(pieces["conn"], net["conn"]) if source[0] != "*P"]
                    target = joined.setdefault(outside[0], {"total": 0.0, "conn": [], "cap": [], "res": []})
                    target["total"] += net["total"]
                    for key in ("conn", "cap", "res"):
                        target[key] += pieces[key]
                else:
                    write_net(out, f"{instance}/{net['name']}", net["total"], pieces)

        # TOP NETS
        bare = 0
        for net in top.nets:
            if not net["conn"]:
                bare += 1
                continue
            extra = joined.pop(net["name"], None)
            pieces = {key: list(net[key]) for key in ("conn", "cap", "res")}
            total = net["total"]
            if extra:
                total += extra["total"]
                for key in ("conn", "cap", "res"):
                    pieces[key] += extra[key]
            write_net(out, net["name"], total, pieces)
    return bare


def main():
    parser = argparse.ArgumentParser(description="One SPEF of the flat design from the top's and each partition copy's.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", action="append", default=[], help="INSTANCE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    parts = [tuple(item.split("=", 1)) for item in args.part]
    part_file = args.out + ".part"
    bare = merge(args.top, parts, part_file)
    if bare:
        print(f"FAIL: {bare} nets of the top have parasitics but no pins in {args.top}")
        sys.exit(1)
    os.replace(part_file, args.out)


if __name__ == "__main__":
    main()
