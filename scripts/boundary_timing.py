import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys

import flat_spef
import flat_views

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SESSION_SECONDS = 1200

# Allowed difference in ps between the model's slack and the flat slack of a pin group. The model errs late
# at a partition output, which lowers setup slack and raises hold slack: its late arcs are derated again by
# the top and its early arcs lie close to the late ones (about 5% of the longest clock-to-output arc), and
# its lumped output load slows the first gate in the top. The top's net into any pin, the clock pin among
# them, moves either slack by a few picoseconds. The plan's Budgets section derives the figures.
ARC_DERATE = {"slow": 25.0, "fast": 14.0}
LUMPED_LOAD = {"slow": 20.0, "fast": 15.0}
PIN_NET = 8.0
WINDOW = {}
for corner in CORNERS:
    late = ARC_DERATE[corner] + LUMPED_LOAD[corner] + PIN_NET
    WINDOW[(corner, "setup")] = (-late, PIN_NET)
    WINDOW[(corner, "hold")] = (-PIN_NET, late)


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def flat_parasitics(handoff, work, corner):
    """One SPEF of the whole hierarchy from the levels' SPEF files, renewed when one of them changes."""
    top = handoff / "spef" / f"{flat_views.TOP}_{corner}.spef"
    parts = [(instance, handoff / "spef" / f"{level}_{corner}.spef")
             for level, instances in flat_views.PARTITIONS.items() for instance in instances]
    out = work / f"flat_{corner}.spef"
    sources = [top] + [path for _, path in parts]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"missing {path}: run make handoff first")
    if out.is_file() and all(out.stat().st_mtime > path.stat().st_mtime for path in sources):
        return out
    part = out.with_name(out.name + ".part")
    bare = flat_spef.merge(str(top), [(instance, str(path)) for instance, path in parts], str(part))
    if bare:
        raise CheckError(f"{bare} nets of the top have parasitics but no pins in {top}")
    part.replace(out)
    return out


def run_session(session, env, work):
    out = work / f"{session['view']}_{session['mode']}_{session['corner']}"
    out.mkdir(parents=True, exist_ok=True)
    table = out / "groups.tsv"
    if table.exists():
        table.unlink()
    env = dict(env, BOUNDARY_LIBS=" ".join(session["libs"]), BOUNDARY_NETLISTS=" ".join(session["netlists"]),
               BOUNDARY_SPEF=str(session["spef"]), BOUNDARY_SDC=str(session["sdc"]), BOUNDARY_OUT=str(table),
               BOUNDARY_TOP=flat_views.TOP,
               BOUNDARY_INSTANCES=" ".join(instance for instances in flat_views.PARTITIONS.values()
                                           for instance in instances))
    log = out / "sta.log"
    script = pathlib.Path(__file__).with_name("boundary_timing.tcl")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return session, None, f"timed out after {SESSION_SECONDS} s, see {log}"
    text = log.read_text(errors="replace")
    unlinked = sorted({name for name in re.findall(r"module (\S+) not found", text)
                       if not flat_views.PHYSICAL_CELLS.match(name)})
    if result.returncode != 0 or not table.exists():
        return session, None, f"session failed (exit {result.returncode}), see {log}"
    if unlinked:
        return session, None, f"unlinked cells {' '.join(unlinked)}, see {log}"
    partial = re.search(r"Found (\d+) partially", (out / "annotation.rpt").read_text(errors="replace"))
    if partial and int(partial.group(1)):
        return session, None, (f"{partial.group(1)} drivers reach loads outside their parasitics, "
                               f"see {out}/annotation.rpt")
    groups = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 10:
            return session, None, f"unreadable line in {table}: {line}"
        instance, group, direction, pins = fields[:4]
        groups[(instance, group, direction)] = {
            "pins": int(pins),
            "setup": (float(fields[4]), fields[5], fields[6]),
            "hold": (float(fields[7]), fields[8], fields[9]),
        }
    if not groups:
        return session, None, f"no partition pins in {table}"
    return session, groups, ""


def main():
    parser = argparse.ArgumentParser(description="Boundary paths timed on the partitions' models against flat timing.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[],
                        help="LEVEL_CORNER=FILE, a Liberty file that stands in for the hand-off model")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff).absolute()
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in args.model)
    netlists = {level: handoff / "netlist" / f"{level}.v" for level in flat_views.LEVELS}
    for path in netlists.values():
        if not path.is_file():
            fail(f"missing {path}: run make handoff first")

    # SESSIONS
    # Each mode and corner is timed twice in a session of its own: the top with the partitions as their
    # models and parasitics of the top alone, and the whole hierarchy with the parasitics of every copy.
    sessions = []
    try:
        for corner in CORNERS:
            flat_spef_file = flat_parasitics(handoff, work, corner)
            models = []
            for level in flat_views.PARTITIONS:
                name = f"{level}_{corner}"
                models.append(str(pathlib.Path(overrides.pop(name)).absolute()) if name in overrides
                              else str(handoff / "lib" / f"{name}.lib"))
            for mode in MODES:
                sdc = handoff / "sdc" / f"{flat_views.TOP}_{mode}.sdc"
                for path in [sdc, *map(pathlib.Path, models)]:
                    if not path.is_file():
                        raise CheckError(f"missing {path}")
                base = {"mode": mode, "corner": corner, "sdc": sdc}
                sessions.append(dict(base, view="model", libs=flat_views.liberty_files(corner) + models,
                                     netlists=[str(netlists[flat_views.TOP])],
                                     spef=handoff / "spef" / f"{flat_views.TOP}_{corner}.spef"))
                sessions.append(dict(base, view="flat", libs=flat_views.liberty_files(corner),
                                     netlists=[str(path) for path in netlists.values()], spef=flat_spef_file))
    except CheckError as error:
        fail(str(error))
    if overrides:
        fail(f"no model to stand in for: {', '.join(overrides)}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(session, dict(os.environ), work), sessions))
    errors = [f"{session['view']} {session['mode']}/{session['corner']}: {error}"
              for session, _, error in results if error]
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        sys.exit(1)
    tables = {(session["view"], session["mode"], session["corner"]): groups for session, groups, _ in results}

    # COMPARISON
    # A group that neither analysis times, such as a tied or constant pin, is left out.
    failures = []
    lines = []
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            model = tables[("model", mode, corner)]
            flat = tables[("flat", mode, corner)]
            if set(model) != set(flat):
                failures.append(f"{mode}/{corner}: the two analyses see different pin groups")
                continue
            spread = {"setup": [], "hold": []}
            for (instance, group, direction), data in sorted(model.items()):
                for check in ("setup", "hold"):
                    model_slack = data[check][0]
                    flat_slack, flat_start, flat_end = flat[(instance, group, direction)][check]
                    if math.isinf(model_slack) and math.isinf(flat_slack):
                        continue
                    name = f"{mode}/{corner} {instance}/{group} ({direction}, {data['pins']} pins) {check}"
                    if math.isinf(model_slack) != math.isinf(flat_slack):
                        failures.append(f"{name}: timed in one analysis only (model {model_slack}, flat {flat_slack})")
                        continue
                    difference = model_slack - flat_slack
                    spread[check].append(difference)
                    low, high = WINDOW[(corner, check)]
                    lines.append(f"{mode:5s} {corner:4s} {check:5s} {instance + '/' + group:30s} {direction:6s} "
                                 f"{model_slack:9.1f} {flat_slack:9.1f} {difference:+7.1f}  {flat_start} -> {flat_end}")
                    if not low <= difference <= high:
                        failures.append(f"{name}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                        f"difference {difference:+.1f} ps outside {low:+.0f} to {high:+.0f} ps "
                                        f"({flat_start} -> {flat_end})")
            for check in ("setup", "hold"):
                if not spread[check]:
                    failures.append(f"{mode}/{corner}: no {check} path crosses a partition pin")
            summary.append((mode, corner, spread))

    report = work / "boundary.rpt"
    header = "mode  corner check group                          dir        model      flat    diff  flat path"
    report.write_text("\n".join([header] + lines) + "\n")
    print(f"{'mode':6s} {'corner':7s} {'check':6s} {'groups':>6s} {'lowest':>8s} {'highest':>8s} {'allowed':>14s}")
    for mode, corner, spread in summary:
        for check in ("setup", "hold"):
            values = spread[check] or [0.0]
            low, high = WINDOW[(corner, check)]
            print(f"{mode:6s} {corner:7s} {check:6s} {len(spread[check]):6d} {min(values):+8.1f} {max(values):+8.1f} "
                  f"{low:+6.0f} to {high:+3.0f}")
    print(f"every group's slacks in {report}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print("boundary timing passed: every pin group's slack on the partitions' models is within its window "
          "of flat timing")


if __name__ == "__main__":
    main()
