#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = text.find(f"module {arguments.top} (")
    if start < 0:
        sys.exit(f"module {arguments.top} not found")
    header_end = text.index(");", start)

    for port in arguments.port:
        header = text[start:header_end]
        pattern = re.compile(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|$)")
        new_header, count = pattern.subn(lambda match: "" if match.group(1) == "," else "(", header, count=1)
        if count != 1:
            sys.exit(f"port {port} not in the port list of {arguments.top}")
        new_header = re.sub(r"\(\s*,", "(", new_header, count=1)
        text = text[:start] + new_header + text[header_end:]
        header_end = text.index(");", start)

        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
