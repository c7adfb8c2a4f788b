import argparse
import pathlib

import flat_views

INSERTION_BUDGET = 350.0
SKEW_BUDGET = 40.0
TYPICAL_SINK_SLEW = 60.0

parser = argparse.ArgumentParser(description="Flat clock insertion, skew and slew at every corner and mode.")
parser.add_argument("--build", default="build")
parser.add_argument("--work", required=True)
parser.add_argument("--project", default=".")
flat_views.add_layout_arguments(parser)
args = parser.parse_args()
flat_views.use_layout_arguments(args)

try:
    _, manifest = flat_views.prepare(args.build, args.work, "clock report", need_tree=True)
except flat_views.CheckError as error:
    flat_views.fail(error)

sessions = [(mode, corner) for mode in flat_views.MODES for corner in ["slow", "typical", "fast"]]
script = pathlib.Path(__file__).with_name("clock_report.tcl")
results = flat_views.run_sessions(script, manifest, sessions, args.work, pathlib.Path(args.project).resolve())

# OPEN ITEMS
# An insertion miss that signoff/pending lists under clock_insertion is reported as open, not failed. Every
# other limit fails as usual.
pending = pathlib.Path(args.project) / "signoff" / "pending"
insertion_open = pending.exists() and any(line.split()[:1] == ["clock_insertion"]
                                          for line in pending.read_text().splitlines())
opened = []

# TABLE
failures = []
print(f"\n{'mode':6s} {'corner':8s} {'sinks':>6s} {'insertion (ps)':>15s} {'skew (ps)':>10s} {'pairs':>7s} "
      f"{'across (ps)':>12s} {'pairs':>6s} {'slew (ps)':>10s} {'sink slew':>10s}")
for result in results:
    name = f"{result['mode']}/{result['corner']}"
    if result["errors"]:
        failures += [f"{name}: {error}" for error in result["errors"]]
        print(f"{result['mode']:6s} {result['corner']:8s} not measured")
        continue
    insertion = f"{result['insertion_min']}-{result['insertion_max']}"
    print(f"{result['mode']:6s} {result['corner']:8s} {result['sinks']:>6s} {insertion:>15s} {result['all_skew']:>10s} "
          f"{result['all_pairs']:>7s} {result['cross_skew']:>12s} {result['cross_pairs']:>6s} "
          f"{result['slew_max']:>10s} {result['sink_slew_max']:>10s}")

    # LIMITS
    if int(result["unclocked"]):
        failures.append(f"{name}: {result['unclocked']} sinks see no clock, such as {result['unclocked_pins']}")
    if int(result["all_pairs"]) == 0:
        failures.append(f"{name}: no launch and capture pair found")
    if int(result["slew_over_limit"]):
        failures.append(f"{name}: {result['slew_over_limit']} clock pins over their Liberty or SDC slew limit, "
                        f"such as {result['slew_over_limit_pins']}")
    if result["corner"] == "slow":
        if float(result["insertion_max"]) > INSERTION_BUDGET and insertion_open:
            opened.append(f"{name}: insertion {result['insertion_max']} ps, over {INSERTION_BUDGET:.0f} ps")
        elif float(result["insertion_max"]) > INSERTION_BUDGET:
            failures.append(f"{name}: insertion {result['insertion_max']} ps at {result['insertion_max_pin']}, "
                            f"over {INSERTION_BUDGET:.0f} ps")
        if abs(float(result["all_skew"])) > SKEW_BUDGET:
            failures.append(f"{name}: skew {result['all_skew']} ps from {result['all_launch']} to "
                            f"{result['all_capture']}, over {SKEW_BUDGET:.0f} ps")
    if result["corner"] == "typical" and int(result["sink_slew_over_60"]):
        failures.append(f"{name}: {result['sink_slew_over_60']} clock pins over {TYPICAL_SINK_SLEW:.0f} ps, "
                        f"worst {result['sink_slew_max']} ps at {result['sink_slew_max_pin']}")

print()
for result in results:
    if not result["errors"]:
        print(f"{result['mode']}/{result['corner']}: latest sink {result['insertion_max_pin']}, worst pair "
              f"{result['all_launch']} -> {result['all_capture']}, worst across partitions "
              f"{result['cross_launch']} -> {result['cross_capture']}; every pin in {result['dir']}")

for item in opened:
    print(f"OPEN: {item} (signoff/pending: clock_insertion)")
if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    raise SystemExit(1)
insertion = "insertion open" if opened else f"insertion within {INSERTION_BUDGET:.0f} ps"
print(f"clock report passed with {insertion}: skew within {SKEW_BUDGET:.0f} ps at the slow corner, clock slew "
      f"within its limits at every corner and within {TYPICAL_SINK_SLEW:.0f} ps at the clock pins at typical")
