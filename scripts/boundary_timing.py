import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys

import flat_views

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SESSION_SECONDS = 1200

# Allowed difference in ps between the model's slack and the flat slack of a partition pin's worst path, the
# same for setup and hold: a model may read slack up to 5 ps better than flat timing and 20 ps worse.
OPTIMISTIC = 5.0
PESSIMISTIC = 20.0


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def flat_parasitics(handoff):
    """The whole hierarchy's parasitics, which the hand-off joins for the top's model."""
    path = handoff / "work" / "flat.spef"
    if not path.is_file():
        raise CheckError(f"missing {path}: run make handoff first")
    return path


def run_session(session, env, work):
    out = work / f"{session['view']}_{session['mode']}_{session['corner']}"
    out.mkdir(parents=True, exist_ok=True)
    table = out / "pins.tsv"
    if table.exists():
        table.unlink()
    env = dict(env, BOUNDARY_VIEW=session["view"], BOUNDARY_LIBS=" ".join(session["libs"]), BOUNDARY_NETLISTS=" ".join(session["netlists"]),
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
    pins = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 9:
            return session, None, f"unreadable line in {table}: {line}"
        instance, pin, direction = fields[:3]
        pins[(instance, pin, direction)] = {
            "setup": (float(fields[3]), fields[4], fields[5]),
            "hold": (float(fields[6]), fields[7], fields[8]),
        }
    if not pins:
        return session, None, f"no partition pins in {table}"
    return session, pins, ""


def main():
    parser = argparse.ArgumentParser(description="Boundary paths timed on the partitions' models against flat timing.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[],
                        help="LEVEL_CORNER=FILE, a Liberty file that stands in for the hand-off model")
    parser.add_argument("--clock-driver", help="a buffer cell that stands in for the top's drivers of the partitions' "
                                               "clock pins, without a change to their wires")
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
            flat_spef_file = flat_parasitics(handoff)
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
        env = dict(os.environ, BOUNDARY_CLOCK_DRIVER=args.clock_driver or "")
        results = list(pool.map(lambda session: run_session(session, env, work), sessions))
    errors = [f"{session['view']} {session['mode']}/{session['corner']}: {error}"
              for session, _, error in results if error]
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        sys.exit(1)
    tables = {(session["view"], session["mode"], session["corner"]): pins for session, pins, _ in results}

    # COMPARISON
    # A pin that neither analysis times, such as a tied or constant pin, is left out.
    failures = []
    lines = []
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            model = tables[("model", mode, corner)]
            flat = tables[("flat", mode, corner)]
            if set(model) != set(flat):
                failures.append(f"{mode}/{corner}: the two analyses see different partition pins")
                continue
            spread = {"setup": [], "hold": []}
            for (instance, pin, direction), data in sorted(model.items()):
                for check in ("setup", "hold"):
                    model_slack, model_start, model_end = data[check]
                    flat_slack, flat_start, flat_end = flat[(instance, pin, direction)][check]
                    if math.isinf(model_slack) and math.isinf(flat_slack):
                        continue
                    name = f"{mode}/{corner} {instance}/{pin} ({direction}) {check}"
                    if math.isinf(model_slack) != math.isinf(flat_slack):
                        failures.append(f"{name}: timed in one analysis only (model {model_slack}, flat {flat_slack})")
                        continue
                    difference = model_slack - flat_slack
                    spread[check].append((difference, f"{instance}/{pin}"))
                    lines.append(f"{mode:5s} {corner:4s} {check:5s} {instance + '/' + pin:32s} {direction:6s} "
                                 f"{model_slack:9.1f} {flat_slack:9.1f} {difference:+7.1f}  {flat_start} -> {flat_end}")
                    if not -PESSIMISTIC <= difference <= OPTIMISTIC:
                        failures.append(f"{name}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                        f"difference {difference:+.1f} ps outside {-PESSIMISTIC:+.0f} to "
                                        f"{OPTIMISTIC:+.0f} ps ({flat_start} -> {flat_end})")
            for check in ("setup", "hold"):
                if not spread[check]:
                    failures.append(f"{mode}/{corner}: no {check} path crosses a partition pin")
            summary.append((mode, corner, spread))

    report = work / "boundary.rpt"
    header = "mode  corner check pin                              dir        model      flat    diff  flat path"
    report.write_text("\n".join([header] + lines) + "\n")
    print(f"{'mode':6s} {'corner':7s} {'check':6s} {'pins':>5s} {'lowest':>8s} {'highest':>8s}  "
          f"{'allowed':14s} {'pin at the highest'}")
    for mode, corner, spread in summary:
        for check in ("setup", "hold"):
            values = sorted(spread[check]) or [(0.0, "-")]
            print(f"{mode:6s} {corner:7s} {check:6s} {len(spread[check]):5d} {values[0][0]:+8.1f} {values[-1][0]:+8.1f}  "
                  f"{-PESSIMISTIC:+4.0f} to {OPTIMISTIC:+3.0f} ps  {values[-1][1]}")
    print(f"every pin's slacks in {report}")
    if failures:
        for failure in failures[:40]:
            print(f"FAIL: {failure}")
        if len(failures) > 40:
            print(f"FAIL: {len(failures) - 40} more, in {report}")
        sys.exit(1)
    print("boundary timing passed: every partition pin's worst setup and hold slack on the models is within "
          f"{OPTIMISTIC:.0f} ps above and {PESSIMISTIC:.0f} ps below flat timing")


if __name__ == "__main__":
    main()
