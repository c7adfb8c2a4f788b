import argparse
import os
import pathlib
import re
import subprocess
import sys

import flat_views

HELPER = re.compile(r"^\s*source\s+(/opt/signoff/\S+)\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SESSION_SECONDS = 600
CORNERS = ["slow", "typical", "fast"]


class CheckError(Exception):
    pass


def run_sta(script, env, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"timer session timed out after {SESSION_SECONDS} s, see {log}")
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0:
        raise CheckError(f"timer session failed (exit {result.returncode}), see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Constraints of a level that load without the sign-off helper.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    out = pathlib.Path(args.out)
    source = pathlib.Path(args.constraints)
    lines = source.read_text().splitlines()
    models = pathlib.Path(args.handoff).absolute() / "lib"
    libs = {corner: flat_views.liberty_files(corner) + [str(models / f"{block}_{corner}.lib") for block in args.block]
            for corner in CORNERS}
    env = dict(os.environ, HANDOFF_LEVEL=args.level, HANDOFF_NETLIST=str(pathlib.Path(args.netlist).absolute()))

    # REFERENCE REGISTERS
    # The helper's choice is read off the routed layout with every corner loaded and written in as a pin.
    variables = [match.group(1) for match in map(ARRIVAL.match, lines) if match]
    references = {}
    if variables:
        env_arrival = dict(env, HANDOFF_CORNERS=" ".join(CORNERS),
                           **{f"HANDOFF_LIBS_{corner}": " ".join(files) for corner, files in libs.items()},
                           HANDOFF_SPEF=str(pathlib.Path(args.spef).absolute()),
                           HANDOFF_CONSTRAINTS=str(source.absolute()), HANDOFF_VARIABLES=" ".join(variables),
                           HANDOFF_REFERENCES=str(work / "references.txt"))
        (work / "references.txt").unlink(missing_ok=True)
        run_sta(pathlib.Path(__file__).with_name("handoff_sdc.tcl"), env_arrival, work / "references.log")
        for line in (work / "references.txt").read_text().splitlines():
            name, *words = line.split("\t")
            references[name] = words
        missing = [name for name in variables if name not in references]
        if missing:
            raise CheckError(f"no reference found for {', '.join(missing)}, see {work / 'references.log'}")

    # SELF-CONTAINED COPY
    text = [f"# Written by scripts/handoff_sdc.py from {source.as_posix()}. The port budgets' reference register",
            "# is named as the sign-off helper chose it on the routed layout with every corner loaded.", ""]
    for line in lines:
        helper = HELPER.match(line)
        arrival = ARRIVAL.match(line)
        if helper:
            continue
        if arrival:
            words = references[arrival.group(1)]
            options = dict(zip(words[::2], words[1::2]))
            value = f"-clock {options['-clock']}"
            if "-reference_pin" in options:
                value += f" -reference_pin [get_pins {{{options['-reference_pin']}}}]"
            line = f"set {arrival.group(1)} [list {value}]"
        elif re.search(r"\b(source|at_mean_arrival|mean_clock_arrival)\b", line) and not line.lstrip().startswith("#"):
            raise CheckError(f"{source}: cannot make this line self-contained: {line.strip()}")
        text.append(line)
    part = out.with_name(out.name + ".part")
    part.write_text("\n".join(text) + "\n")

    # PLAIN LOAD
    # The copy is read alone into a timer session with the level's netlist and views. Any warning or error
    # while it is read fails it, since such a message means an object that the constraints name is not there.
    log = work / "check.log"
    env_check = dict(env, HANDOFF_SDC=str(part.absolute()), HANDOFF_LIBS=" ".join(libs["slow"]))
    text = run_sta(pathlib.Path(__file__).with_name("handoff_sdc_check.tcl"), env_check, log)
    if "CONSTRAINTS BEGIN" not in text or "CONSTRAINTS END" not in text:
        raise CheckError(f"{part} was not read to its end, see {log}")
    reading = text.split("CONSTRAINTS BEGIN", 1)[1].split("CONSTRAINTS END", 1)[0]
    messages = [line for line in reading.splitlines() if re.match(r"^\s*(Warning|Error)", line)]
    if messages:
        raise CheckError(f"{part} loads with {len(messages)} messages, first: {messages[0].strip()}")
    clocks = re.findall(r"^clock (\S+) period (\S+)", text, re.M)
    if not clocks:
        raise CheckError(f"{part} defines no clock, see {log}")
    part.replace(out)
    reference = ", ".join(f"{name} {' '.join(words)}" for name, words in references.items()) or "no helper"
    print(f"{out.name}: loads alone with {', '.join(f'{name} at {period}' for name, period in clocks)}; {reference}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
