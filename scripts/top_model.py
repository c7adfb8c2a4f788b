import argparse
import bisect
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys

import flat_views

MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
SESSION_SECONDS = 1800

# Allowed difference in ps between the model's slack and the routed top's at a port, as at the partition
# pins: up to 5 ps better and 20 ps worse. The model's clock tree paths must lie within 5 ps of the clock
# report's insertion.
OPTIMISTIC = 5.0
PESSIMISTIC = 20.0
INSERTION = 5.0

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
DELAY = re.compile(r"^(\s*set_(input|output)_delay \{\*\}\$outside -(max|min) )([-\d.]+)", re.M)


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def context_netlist(netlist, path):
    """A wrapper that instantiates the top's model with every port taken out to a port of its own."""
    text = netlist.read_text()
    start = re.search(rf"^module {flat_views.TOP}\b", text, re.M)
    if not start:
        raise CheckError(f"{netlist}: no module {flat_views.TOP}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = PORT.findall(body)
    if not ports:
        raise CheckError(f"{netlist}: no ports")
    lines = [f"module {flat_views.TOP}_context ({', '.join(name for *_, name in ports)});"]
    for direction, high, low, name in ports:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for *_, name in ports)
    lines += [f"  {flat_views.TOP} u_block (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))
    return [name for *_, name in ports]


def context_constraints(sdc, early, late, path):
    """The top's constraints with the port budgets counted from the model's clock pin.

    The budgets count from the clock arrival at the reference register, which the model context does not
    hold, so that arrival is added to every delay, late to the maximum delays and early to the minimum ones,
    as the timer takes it for a reference pin. Lines on the top's inner pins and macros have no object here.
    """
    text = sdc.read_text()
    outside = re.compile(r"^set outside \[list -clock clk -reference_pin .*$", re.M)
    if len(outside.findall(text)) != 1:
        raise CheckError(f"{sdc}: no single reference register for the port budgets")
    text = outside.sub("set outside [list -clock clk]", text)

    def shift(match):
        direction, bound, value = match.group(2), match.group(3), float(match.group(4))
        offset = late if bound == "max" else early
        value += offset if direction == "input" else -offset
        return f"{match.group(1)}{value:.3f}"

    text, count = DELAY.subn(shift, text)
    if not count:
        raise CheckError(f"{sdc}: no port budget")
    kept = [line for line in text.splitlines() if "get_pins" not in line and "get_lib_cells */fakeram" not in line]
    path.write_text("\n".join(kept) + "\n")


def run_session(session, work):
    out = work / f"{session['view']}_{session['mode']}_{session['corner']}"
    out.mkdir(parents=True, exist_ok=True)
    table = out / "ports.tsv"
    if table.exists():
        table.unlink()
    env = dict(os.environ, MODEL_LIBS=" ".join(session["libs"]), MODEL_NETLISTS=" ".join(session["netlists"]),
               MODEL_TOP=session["top"], MODEL_SDC=str(session["sdc"]), MODEL_SPEF=session.get("spef", ""),
               MODEL_REFERENCE=session.get("reference", ""), MODEL_CLOCK_PIN=session.get("clock_pin", ""),
               MODEL_OUT=str(table))
    log = out / "sta.log"
    script = pathlib.Path(__file__).with_name("top_model.tcl")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{session['view']} {session['mode']}/{session['corner']}: timed out, see {log}")
    if result.returncode != 0 or not table.exists():
        raise CheckError(f"{session['view']} {session['mode']}/{session['corner']}: session failed "
                         f"(exit {result.returncode}), see {log}")
    annotation = out / "annotation.rpt"
    if "spef" in session:
        partial = re.search(r"Found (\d+) partially", annotation.read_text(errors="replace"))
        if not partial or int(partial.group(1)):
            raise CheckError(f"flat {session['mode']}/{session['corner']}: drivers without all their parasitics, "
                             f"see {annotation}")
    data = {"ports": {}}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 3:
            data["reference"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "clock_pin" and len(fields) == 5:
            data["clock_pin"] = tuple(float(value) for value in fields[1:])
        elif fields[0] == "sinks" and len(fields) == 4:
            data["sinks"] = (int(fields[1]), float(fields[2]), float(fields[3]))
        elif fields[0] == "port" and len(fields) == 9:
            data["ports"][fields[1]] = {"direction": fields[2], "setup": (float(fields[3]), fields[4], fields[5]),
                                        "hold": (float(fields[6]), fields[7], fields[8])}
        else:
            raise CheckError(f"unreadable line in {table}: {line}")
    if not data["ports"]:
        raise CheckError(f"no ports in {table}")
    return data


def clock_tree_paths(library):
    """The clock pin's early and late clock tree path tables of a model: (index, rise values) each."""
    text = library.read_text()
    pin = re.search(r'pin\("clk"\) \{(.*?)\n    \}', text, re.S)
    if not pin:
        raise CheckError(f"{library}: no clock pin")
    tables = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*values\(\"([^\"]+)\"",
                          pin.group(1))
        if not match:
            raise CheckError(f"{library}: no {kind}_clock_tree_path at the clock pin")
        template = re.search(rf"lu_table_template\({match.group(1)}\) \{{\s*variable_1 : input_net_transition;"
                             rf"\s*index_1\(\"([^\"]+)\"\)", text)
        if not template:
            raise CheckError(f"{library}: template {match.group(1)} is not indexed by the clock's transition")
        index = [float(value) for value in template.group(1).split(",")]
        values = [float(value) for value in match.group(2).split(",")]
        if len(index) != len(values):
            raise CheckError(f"{library}: {kind}_clock_tree_path has {len(values)} values for {len(index)} slews")
        tables[kind] = (index, values)
    return tables


def lookup(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    position = min(bisect.bisect_left(index, slew), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


def clock_report(clock_work, mode, corner):
    summary = clock_work / mode / corner / "summary.tsv"
    if not summary.is_file():
        raise CheckError(f"missing {summary}: run make clock-report first")
    values = dict(line.split("\t", 1) for line in summary.read_text().splitlines() if "\t" in line)
    try:
        return float(values["insertion_min"]), float(values["insertion_max"])
    except (KeyError, ValueError):
        raise CheckError(f"{summary}: no insertion figures")


def main():
    parser = argparse.ArgumentParser(description="The top's timing model in a context of its port budgets against "
                                                 "the routed top with its partitions.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock-work", required=True, help="the clock report's work folder")
    parser.add_argument("--model", action="append", default=[],
                        help="CORNER=FILE, a Liberty file that stands in for the top's hand-off model")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff).absolute()
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in args.model)
    try:
        netlists = [handoff / "netlist" / f"{level}.v" for level in flat_views.LEVELS]
        flat_spef = handoff / "work" / "flat.spef"
        for path in netlists + [flat_spef]:
            if not path.is_file():
                raise CheckError(f"missing {path}: run make handoff first")
        models = {corner: pathlib.Path(overrides.pop(corner)).absolute() if corner in overrides
                  else handoff / "lib" / f"{flat_views.TOP}_{corner}.lib" for corner in CORNERS}
        if overrides:
            raise CheckError(f"no corner {', '.join(overrides)}")
        context = work / "context.v"
        context_netlist(handoff / "netlist" / f"{flat_views.TOP}.v", context)

        # ROUTED TOP
        # The top with every partition copy, as sign-off extracts them, under the top's own constraints.
        flat_sessions = []
        for mode in MODES:
            sdc = handoff / "sdc" / f"{flat_views.TOP}_{mode}.sdc"
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", sdc.read_text())
            if not reference:
                raise CheckError(f"{sdc}: no reference register")
            for corner in CORNERS:
                flat_sessions.append({"view": "flat", "mode": mode, "corner": corner, "top": flat_views.TOP,
                                      "libs": flat_views.liberty_files(corner), "netlists": [str(path) for path in netlists],
                                      "spef": str(flat_spef), "sdc": sdc, "reference": reference.group(1)})
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            flat = list(pool.map(lambda session: run_session(session, work), flat_sessions))

        # MODEL IN CONTEXT
        model_sessions = []
        for session, data in zip(flat_sessions, flat):
            if "reference" not in data:
                raise CheckError(f"flat {session['mode']}/{session['corner']}: no reference arrival")
            early, late = data["reference"]
            sdc = work / f"context_{session['mode']}_{session['corner']}.sdc"
            context_constraints(session["sdc"], early, late, sdc)
            model_sessions.append({"view": "model", "mode": session["mode"], "corner": session["corner"],
                                   "top": f"{flat_views.TOP}_context",
                                   "libs": flat_views.liberty_files(session["corner"]) + [str(models[session["corner"]])],
                                   "netlists": [str(context)], "sdc": sdc, "clock_pin": "u_block/clk"})
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            model = list(pool.map(lambda session: run_session(session, work), model_sessions))
        clock_work = pathlib.Path(args.clock_work)
        insertions = {(mode, corner): clock_report(clock_work, mode, corner) for mode in MODES for corner in CORNERS}
        trees = {corner: clock_tree_paths(models[corner]) for corner in CORNERS}
    except CheckError as error:
        fail(str(error))

    # COMPARISON
    failures = []
    lines = []
    print(f"{'mode':6s} {'corner':8s} {'check':6s} {'ports':>5s} {'lowest':>8s} {'highest':>8s}  {'allowed':14s} "
          f"port at the highest")
    for session, flat_data, model_data in zip(flat_sessions, flat, model):
        mode, corner = session["mode"], session["corner"]
        if set(flat_data["ports"]) != set(model_data["ports"]):
            failures.append(f"{mode}/{corner}: the model's ports differ from the top's")
            continue
        for check in ("setup", "hold"):
            spread = []
            for port, data in sorted(flat_data["ports"].items()):
                flat_slack, start, end = data[check]
                model_slack = model_data["ports"][port][check][0]
                name = f"{mode}/{corner} {port} ({data['direction']}) {check}"
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    continue
                if math.isinf(flat_slack) != math.isinf(model_slack):
                    failures.append(f"{name}: timed in one analysis only (model {model_slack}, top {flat_slack})")
                    continue
                difference = model_slack - flat_slack
                spread.append((difference, port))
                lines.append(f"{mode:5s} {corner:7s} {check:5s} {port:18s} {data['direction']:6s} {model_slack:9.1f} "
                             f"{flat_slack:9.1f} {difference:+7.1f}  {start} -> {end}")
                if not -PESSIMISTIC <= difference <= OPTIMISTIC:
                    failures.append(f"{name}: model {model_slack:.1f} ps, top {flat_slack:.1f} ps, difference "
                                    f"{difference:+.1f} ps outside {-PESSIMISTIC:+.0f} to {OPTIMISTIC:+.0f} ps")
            if not spread:
                failures.append(f"{mode}/{corner}: no {check} path at a port")
                continue
            spread.sort()
            print(f"{mode:6s} {corner:8s} {check:6s} {len(spread):5d} {spread[0][0]:+8.1f} {spread[-1][0]:+8.1f}  "
                  f"{-PESSIMISTIC:+4.0f} to {OPTIMISTIC:+3.0f} ps  {spread[-1][1]}")

    # INSERTION
    # The model's clock tree paths at the slew in the context, plus the clock pin's own arrival, against the
    # routed top's registers and macros: the late path against the latest late arrival, which is the clock
    # report's highest insertion, and the early path against the earliest early arrival. The clock report
    # gives the lowest late arrival, which lies above the earliest early one by the spread of the tree's
    # slews between the two analyses.
    print(f"\n{'mode':6s} {'corner':8s} {'slew':>6s} {'model (ps)':>15s} {'routed top':>15s} {'clock report':>15s}")
    for session, flat_data, model_data in zip(model_sessions, flat, model):
        mode, corner = session["mode"], session["corner"]
        if "clock_pin" not in model_data or "sinks" not in flat_data:
            failures.append(f"{mode}/{corner}: no clock arrival at the model's clock pin or the top's registers")
            continue
        arrival_early, arrival_late, slew_early, slew_late = model_data["clock_pin"]
        low = arrival_early + lookup(trees[corner]["min"], slew_early)
        high = arrival_late + lookup(trees[corner]["max"], slew_late)
        _, top_low, top_high = flat_data["sinks"]
        report_low, report_high = insertions[(mode, corner)]
        print(f"{mode:6s} {corner:8s} {slew_late:6.1f} {f'{low:.1f}-{high:.1f}':>15s} "
              f"{f'{top_low:.1f}-{top_high:.1f}':>15s} {f'{report_low:.1f}-{report_high:.1f}':>15s}")
        for kind, value, reference, source in (("earliest", low, top_low, "routed top's earliest early arrival"),
                                               ("latest", high, top_high, "routed top's latest arrival"),
                                               ("latest", high, report_high, "clock report's highest insertion")):
            if abs(value - reference) > INSERTION:
                failures.append(f"{mode}/{corner}: the model's {kind} clock tree path gives {value:.1f} ps, the "
                                f"{source} is {reference:.1f} ps, more than {INSERTION:.0f} ps apart")

    report = work / "ports.rpt"
    report.write_text("mode  corner  check port               dir        model       top    diff  top path\n"
                      + "\n".join(lines) + "\n")
    print(f"every port's slacks in {report}")
    if failures:
        for failure in failures[:40]:
            print(f"FAIL: {failure}")
        if len(failures) > 40:
            print(f"FAIL: {len(failures) - 40} more")
        sys.exit(1)
    print("top model passed: every port's setup and hold slack in the context lies within "
          f"{OPTIMISTIC:.0f} ps above and {PESSIMISTIC:.0f} ps below the routed top's, and the clock tree paths "
          f"within {INSERTION:.0f} ps of the routed top's and of the clock report's highest insertion")


if __name__ == "__main__":
    main()
