import argparse
import pathlib
import re

import flat_views

INSERTION_BUDGET = 350.0
SKEW_BUDGET = 40.0
TYPICAL_SINK_SLEW = 60.0
PORT_OFFSET = 30.0
PORT_OFFSET_CHANGE = 10.0
SKEW_CORNERS = ["slow", "fast"]
STRUCTURE_COLUMNS = ["part", "sinks", "buffers", "buffer_area", "gates", "stages_min", "stages_max", "inside_min",
                     "inside_max", "insertion_min", "insertion_max", "pin_min", "pin_max"]
LEVEL_COLUMNS = ["level", "flops", "mean", "ports", "ports_without_register", "port_registers"]
REGISTER_COLUMNS = ["level", "register", "side", "port", "arrival", "offset"]
PARTS = ["top"] + [instance for instances in flat_views.PARTITIONS.values() for instance in instances]


def number(result, key):
    try:
        return float(result[key])
    except KeyError:
        raise flat_views.CheckError(f"no {key} in {result['dir']}/summary.tsv")
    except ValueError:
        raise flat_views.CheckError(f"{key} in {result['dir']}/summary.tsv is not a number: {result[key]!r}")


def read_table(result, name, columns, numbers):
    path = pathlib.Path(result["dir"]) / name
    if not path.is_file():
        raise flat_views.CheckError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise flat_views.CheckError(f"{path} does not begin with the columns {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise flat_views.CheckError(f"{path} line {line_number} not read: {line[:100]}")
        row = dict(zip(columns, fields))
        for column in numbers:
            if row[column] != "-":
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise flat_views.CheckError(f"{path} line {line_number} not read: {column} {row[column]!r}")
        rows.append(row)
    return rows


def span(low, high, digits=0):
    if "-" in (low, high):
        return "-"
    if low == high:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f}-{high:.{digits}f}"


def worst_offset(rows):
    return f"{max(rows, key=lambda row: abs(row['offset']))['offset']:+.1f}" if rows else "-"


parser = argparse.ArgumentParser(description="Flat clock tree, insertion, skew, slew and port register offsets at "
                                             "every corner and mode.")
parser.add_argument("--build", default="build")
parser.add_argument("--work", required=True)
parser.add_argument("--project", default=".")
parser.add_argument("--pending", help="open items, by default signoff/pending of the project")
flat_views.add_layout_arguments(parser)
args = parser.parse_args()
flat_views.use_layout_arguments(args)
pending = pathlib.Path(args.pending or pathlib.Path(args.project) / "signoff" / "pending")
if args.pending and not pending.is_file():
    parser.error(f"no file {pending}")

try:
    _, manifest = flat_views.prepare(args.build, args.work, "clock report", need_tree=True)
except flat_views.CheckError as error:
    flat_views.fail(error)

sessions = [(mode, corner) for mode in flat_views.MODES for corner in ["slow", "typical", "fast"]]
script = pathlib.Path(__file__).with_name("clock_report.tcl")
results = flat_views.run_sessions(script, manifest, sessions, args.work, pathlib.Path(args.project).resolve())

# OPEN ITEMS
# A miss of the insertion budget (row clock_insertion) or of the port registers' move from slow to fast (row
# clock_port_move) is open only up to the figure that its row in the pending file states as "at most N ps".
# Skew, slew and the port registers' offset are never open.
def pending_limit(key):
    rows = [line for line in pending.read_text().splitlines()
            if line.split()[:1] == [key]] if pending.is_file() else []
    if not rows:
        return None, f"{pending} has no {key} row", False
    if len(rows) > 1:
        return None, f"{pending} has {len(rows)} {key} rows", True
    figures = re.findall(r"\bat most (\S+) ps\b", rows[0])
    if not figures:
        return None, f"the {key} row of {pending} states no figure as 'at most N ps'", True
    if len(figures) > 1:
        return None, f"the {key} row of {pending} states {len(figures)} figures as 'at most N ps'", True
    if not re.fullmatch(r"\d+\.\d", figures[0]):
        return None, f"the {key} row of {pending} states 'at most {figures[0]} ps', not a figure in ps with one decimal", True
    return float(figures[0]), "", True


allowed, allowed_problem, insertion_listed = pending_limit("clock_insertion")
allowed_move, move_problem, move_listed = pending_limit("clock_port_move")
opened = []
opened_keys = []
notes = []

# TABLE
failures = []
structures = {}
levels = {}
registers = {}
print(f"\n{'mode':6s} {'corner':8s} {'sinks':>6s} {'insertion (ps)':>15s} {'skew (ps)':>10s} {'pairs':>7s} "
      f"{'across (ps)':>12s} {'pairs':>6s} {'slew (ps)':>10s} {'sink slew':>10s}")
for result in results:
    name = f"{result['mode']}/{result['corner']}"
    session = (result["mode"], result["corner"])
    if result["errors"]:
        failures += [f"{name}: {error}" for error in result["errors"]]
        print(f"{result['mode']:6s} {result['corner']:8s} not measured")
        continue
    try:
        unread = [line for line in (pathlib.Path(result["dir"]) / "summary.tsv").read_text().splitlines()
                  if "\t" not in line]
        if unread:
            raise flat_views.CheckError(f"summary.tsv line not read: {unread[0][:100]}")
        insertion_max = number(result, "insertion_max")
        skew = number(result, "all_skew")
        pairs = number(result, "all_pairs")
        for key in ["unclocked", "untraced", "slew_over_limit", "slew_report_unread", "sink_slew_over_60",
                    "insertion_min", "cross_skew", "cross_pairs", "slew_max", "sink_slew_max"]:
            number(result, key)
        structures[session] = {row["part"]: row for row in read_table(
            result, "structure.tsv", STRUCTURE_COLUMNS, STRUCTURE_COLUMNS[1:])}
        levels[session] = {row["level"]: row for row in read_table(
            result, "port_levels.tsv", LEVEL_COLUMNS, LEVEL_COLUMNS[1:])}
        registers[session] = read_table(result, "port_registers.tsv", REGISTER_COLUMNS, ["arrival", "offset"])
    except flat_views.CheckError as error:
        failures.append(f"{name}: {error}")
        print(f"{result['mode']:6s} {result['corner']:8s} not read")
        continue
    insertion = f"{result['insertion_min']}-{result['insertion_max']}"
    print(f"{result['mode']:6s} {result['corner']:8s} {result['sinks']:>6s} {insertion:>15s} {result['all_skew']:>10s} "
          f"{result['all_pairs']:>7s} {result['cross_skew']:>12s} {result['cross_pairs']:>6s} "
          f"{result['slew_max']:>10s} {result['sink_slew_max']:>10s}")

    # LIMITS
    if int(result["unclocked"]):
        failures.append(f"{name}: {result['unclocked']} sinks see no clock, such as {result['unclocked_pins']}")
    if int(result["untraced"]):
        failures.append(f"{name}: the clock of {result['untraced']} sinks was not traced back to a port, such as "
                        f"{result['untraced_pins']}")
    if pairs == 0:
        failures.append(f"{name}: no launch and capture pair found")
    if int(result["slew_over_limit"]):
        failures.append(f"{name}: {result['slew_over_limit']} clock pins over their Liberty or SDC slew limit, "
                        f"such as {result['slew_over_limit_pins']}")
    if int(result["slew_report_unread"]):
        failures.append(f"{name}: {result['slew_report_unread']} lines of max_slew.rpt not read")
    if result["corner"] == "slow" and insertion_max > INSERTION_BUDGET:
        miss = (f"{name}: insertion {result['insertion_max']} ps at {result['insertion_max_pin']}, "
                f"over {INSERTION_BUDGET:.0f} ps")
        if allowed_problem:
            failures.append(f"{miss}, and {allowed_problem}")
        elif insertion_max > allowed:
            failures.append(f"{miss} and over the {allowed:.1f} ps that {pending} allows")
        else:
            opened.append(f"{name}: insertion {result['insertion_max']} ps, over {INSERTION_BUDGET:.0f} ps and "
                          f"within {allowed:.1f} ps")
            opened_keys.append("clock_insertion")
    elif result["corner"] == "slow" and insertion_listed:
        notes.append(f"{name}: insertion within {INSERTION_BUDGET:.0f} ps, but {pending} still lists clock_insertion")
    if result["corner"] in SKEW_CORNERS and abs(skew) > SKEW_BUDGET:
        failures.append(f"{name}: skew {result['all_skew']} ps from {result['all_launch']} to "
                        f"{result['all_capture']}, over {SKEW_BUDGET:.0f} ps")
    if result["corner"] == "typical" and int(result["sink_slew_over_60"]):
        failures.append(f"{name}: {result['sink_slew_over_60']} clock pins over {TYPICAL_SINK_SLEW:.0f} ps, "
                        f"worst {result['sink_slew_max']} ps at {result['sink_slew_max_pin']}")

    # STRUCTURE AND PORT REGISTERS
    for part in PARTS:
        row = structures[session].get(part)
        expected = STRUCTURE_COLUMNS[5:] if part != "top" else ["stages_min", "stages_max", "insertion_min",
                                                                 "insertion_max"]
        if row is None:
            failures.append(f"{name}: no structure row for {part}")
        elif not row["sinks"]:
            failures.append(f"{name}: no sinks in {part}")
        elif any(row[column] == "-" for column in expected):
            failures.append(f"{name}: {part} has sinks but lacks " +
                            ", ".join(column for column in expected if row[column] == "-"))
        level = levels[session].get(part)
        if level is None:
            failures.append(f"{name}: no port register row for {part}")
        elif not level["flops"]:
            failures.append(f"{name}: no clocked flops in {part}")
        elif not level["port_registers"]:
            failures.append(f"{name}: no port registers found in {part}")
        elif level["port_registers"] != sum(row["level"] == part for row in registers[session]):
            failures.append(f"{name}: port_levels.tsv and port_registers.tsv differ in the count for {part}")
        over = [row for row in registers[session] if row["level"] == part and abs(row["offset"]) > PORT_OFFSET]
        if over and session[0] == "func":
            worst = max(over, key=lambda row: abs(row["offset"]))
            failures.append(f"{name}: {len(over)} port registers of {part} over {PORT_OFFSET:.0f} ps from its mean, "
                            f"worst {worst['register']} ({worst['port']}) at {worst['offset']:+.1f} ps")


# STRUCTURE BY PART
# Every session reads the same netlists, so a difference in cells, gates or stages is a change in what the
# timer propagates as clock.
SHAPE = STRUCTURE_COLUMNS[1:9]
for session, rows in structures.items():
    reference = structures.get(("func", "slow"), rows)
    for part in PARTS:
        if part in rows and part in reference and any(rows[part][key] != reference[part][key] for key in SHAPE):
            notes.append(f"{'/'.join(session)}: the clock network of {part} differs from func/slow")

slow, fast = structures.get(("func", "slow")), structures.get(("func", "fast"))
if slow and fast:
    print(f"\n{'func part':10s} {'sinks':>6s} {'buffers':>8s} {'area (um2)':>10s} {'gates':>6s} {'stages':>7s} "
          f"{'inside':>7s} {'pin SS':>8s} {'pin FF':>8s} {'insertion SS':>13s} {'insertion FF':>13s}")
    for part in PARTS:
        if part not in slow or part not in fast:
            continue
        row = slow[part]
        print(f"{part:10s} {row['sinks']:6.0f} {row['buffers']:8.0f} {row['buffer_area']:10.2f} {row['gates']:6.0f} "
              f"{span(row['stages_min'], row['stages_max']):>7s} {span(row['inside_min'], row['inside_max']):>7s} "
              f"{span(row['pin_min'], row['pin_max'], 1):>8s} "
              f"{span(fast[part]['pin_min'], fast[part]['pin_max'], 1):>8s} "
              f"{span(row['insertion_min'], row['insertion_max'], 1):>13s} "
              f"{span(fast[part]['insertion_min'], fast[part]['insertion_max'], 1):>13s}")

# PORT REGISTERS FROM SLOW TO FAST
# Each port register's offset from its level's mean is compared between the corners, in each mode. Only the
# functional mode is held to the limits: in shift every register is a port register through scan_en, and the
# shift budgets are 4 ns.
print(f"\n{'mode':6s} {'level':10s} {'flops':>6s} {'ports':>6s} {'no flop':>7s} {'registers':>10s} {'mean SS':>8s} "
      f"{'worst SS':>9s} {'mean FF':>8s} {'worst FF':>9s} {'change':>7s}")
for mode in flat_views.MODES:
    if (mode, "slow") not in registers or (mode, "fast") not in registers:
        continue
    early = {(row["level"], row["register"]): row for row in registers[(mode, "slow")]}
    late = {(row["level"], row["register"]): row for row in registers[(mode, "fast")]}
    if early.keys() != late.keys():
        failures.append(f"{mode}: the port registers differ between slow and fast, {len(early.keys() - late.keys())} "
                        f"only at slow and {len(late.keys() - early.keys())} only at fast")
    changes = {key: late[key]["offset"] - early[key]["offset"] for key in sorted(early.keys() & late.keys())}
    table = pathlib.Path(args.work) / mode / "port_offset_change.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("level\tregister\tport\tslow\tfast\tchange\n" + "".join(
        f"{level}\t{register}\t{early[level, register]['port']}\t{early[level, register]['offset']:.2f}\t"
        f"{late[level, register]['offset']:.2f}\t{change:.2f}\n" for (level, register), change in changes.items()))
    for part in PARTS:
        level = levels[(mode, "slow")].get(part), levels[(mode, "fast")].get(part)
        if None in level or "-" in (level[0]["mean"], level[1]["mean"]):
            continue
        moved = {register: change for (owner, register), change in changes.items() if owner == part}
        worst = max(moved, key=lambda register: abs(moved[register])) if moved else None
        change = f"{moved[worst]:+.1f}" if moved else "-"
        offsets = [worst_offset([row for row in registers[(mode, corner)] if row["level"] == part])
                   for corner in ["slow", "fast"]]
        print(f"{mode:6s} {part:10s} {level[0]['flops']:6.0f} {level[0]['ports']:6.0f} "
              f"{level[0]['ports_without_register']:7.0f} {level[0]['port_registers']:10.0f} {level[0]['mean']:8.1f} "
              f"{offsets[0]:>9s} {level[1]['mean']:8.1f} {offsets[1]:>9s} {change:>7s}")
        over = [register for register, change in moved.items() if abs(change) > PORT_OFFSET_CHANGE]
        if over and mode == "func":
            miss = (f"{mode}: {len(over)} port registers of {part} move by more than "
                    f"{PORT_OFFSET_CHANGE:.1f} ps against its mean from slow to fast, worst {worst} "
                    f"({early[part, worst]['port']}) by {moved[worst]:+.1f} ps")
            if move_problem:
                failures.append(f"{miss}, and {move_problem}")
            elif abs(moved[worst]) > allowed_move:
                failures.append(f"{miss}, over the {allowed_move:.1f} ps that {pending} allows")
            else:
                opened.append(f"{miss}, within {allowed_move:.1f} ps")
                opened_keys.append("clock_port_move")

print()
for result in results:
    if (result["mode"], result["corner"]) in structures:
        print(f"{result['mode']}/{result['corner']}: latest sink {result['insertion_max_pin']}, worst pair "
              f"{result['all_launch']} -> {result['all_capture']}, worst across partitions "
              f"{result['cross_launch']} -> {result['cross_capture']}; every pin in {result['dir']}")

if move_listed and "clock_port_move" not in opened_keys:
    notes.append(f"the port registers move by at most {PORT_OFFSET_CHANGE:.1f} ps, but {pending} still lists "
                 "clock_port_move")
for note in notes:
    print(f"NOTE: {note}")
for item in opened:
    key = "clock_port_move" if "port registers" in item else "clock_insertion"
    print(f"OPEN: {item} ({pending}: {key})")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    raise SystemExit(1)
insertion = "insertion open" if "clock_insertion" in opened_keys else f"insertion within {INSERTION_BUDGET:.0f} ps"
move = ("moving by more than {0:.1f} ps from slow to fast, open" if "clock_port_move" in opened_keys
        else "moving by at most {0:.1f} ps from slow to fast").format(PORT_OFFSET_CHANGE)
print(f"clock report passed with {insertion}: skew within {SKEW_BUDGET:.0f} ps at the slow and fast corners, clock "
      f"slew within its limits at every corner and within {TYPICAL_SINK_SLEW:.0f} ps at the clock pins at typical, "
      f"port registers within {PORT_OFFSET:.0f} ps of their level's mean and {move}")
