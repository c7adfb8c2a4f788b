import argparse
import re
import sys

# The early capacitance of an input counts this share of the wire behind it. The top's driver sees the far part
# of a long wire through its resistance, so the whole wire, lumped at the pin, delays the early arrival by up to
# 9 ps at SS, and the receiving pins alone advance it by up to 40 ps (runs H1 to H3).
WIRE_SHARE = 0.5

# The clock pin counts this share of its wire, early and late. The top's node buffer sees the far part of the
# wire through its resistance, so the whole wire lumped at the pin slowed it by 5.5 ps at SS in a slice, while
# less wire lowers the slew at which the arcs are read and moves them the other way. The share balances the
# two in both partitions (run H6).
CLOCK_WIRE_SHARE = 0.7

RANGE = re.compile(r"((?:rise|fall)_capacitance_range \()([\d.]+), ([\d.]+)\)")
CAPACITANCE = re.compile(r"((?:rise_|fall_)?capacitance : )([\d.]+)")


def main():
    parser = argparse.ArgumentParser(description="Give a timing model's inputs an early capacitance without the far "
                                                 "part of their wire.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--loads", required=True, help="input, receiving pins' and wire capacitance in fF a line")
    args = parser.parse_args()

    loads = {}
    for line in open(args.loads):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            print(f"FAIL: unreadable line in {args.loads}: {line.strip()}")
            sys.exit(1)
        loads[fields[0]] = (float(fields[1]), float(fields[2]))
    if not loads:
        print(f"FAIL: no inputs in {args.loads}")
        sys.exit(1)

    text = open(args.lib).read()
    changed = set()

    def pin(match):
        name = match.group(1)
        if name not in loads:
            return match.group(0)
        pins, wire = loads[name]
        body = match.group(2)
        if "clock : true;" in body:
            cut = (1 - CLOCK_WIRE_SHARE) * wire
            body = CAPACITANCE.sub(lambda value: f"{value.group(1)}{float(value.group(2)) - cut:.6f}", body)
            body, count = RANGE.subn(lambda value: f"{value.group(1)}{float(value.group(2)) - cut:.6f}, "
                                                   f"{float(value.group(3)) - cut:.6f})", body)
        else:
            early = pins + WIRE_SHARE * wire
            body, count = RANGE.subn(lambda value: f"{value.group(1)}{min(early, float(value.group(2))):.6f}, "
                                                   f"{value.group(3)})", body)
        if count != 2:
            print(f"FAIL: input {name} of {args.lib} has {count} capacitance ranges, not 2")
            sys.exit(1)
        changed.add(name)
        return f'pin("{name}") {{{body}'

    text = re.sub(r'pin\("([^"]+)"\) \{(\s*direction : input;.*?max_transition)', pin, text, flags=re.S)
    missing = sorted(set(loads) - changed)
    if missing:
        print(f"FAIL: {len(missing)} inputs of {args.loads} are not inputs of {args.lib}, first {missing[:5]}")
        sys.exit(1)
    with open(args.lib, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
