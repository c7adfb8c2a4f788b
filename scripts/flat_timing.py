import argparse
import pathlib

import flat_views

parser = argparse.ArgumentParser(description="Flat setup and hold across the hierarchy.")
parser.add_argument("--build", default="build")
parser.add_argument("--work", required=True)
parser.add_argument("--project", default=".")
flat_views.add_layout_arguments(parser)
args = parser.parse_args()
flat_views.use_layout_arguments(args)

try:
    _, manifest = flat_views.prepare(args.build, args.work, "flat timing")
except flat_views.CheckError as error:
    flat_views.fail(error)

# SESSIONS
# One corner a session, because a second corner in the same session mixes latencies.
sessions = [(mode, corner) for mode in flat_views.MODES for corner in ["slow", "fast"]]
script = pathlib.Path(__file__).with_name("flat_timing.tcl")
results = flat_views.run_sessions(script, manifest, sessions, args.work, pathlib.Path(args.project).resolve())

# VERDICT
failures = []
print(f"\n{'mode':6s} {'corner':7s} {'setup (ps)':>11s} {'TNS':>9s} {'hold (ps)':>10s} {'TNS':>9s}")
for result in results:
    name = f"{result['mode']}/{result['corner']}"
    if result["errors"]:
        failures += [f"{name}: {error}" for error in result["errors"]]
        print(f"{result['mode']:6s} {result['corner']:7s} {'not timed':>11s}")
        continue
    print(f"{result['mode']:6s} {result['corner']:7s} {result['setup_slack']:>11s} {result['setup_tns']:>9s} "
          f"{result['hold_slack']:>10s} {result['hold_tns']:>9s}")
    if int(result["unannotated_loaded"]):
        listing = pathlib.Path(result["dir"]) / "unannotated.tsv"
        loaded = [line.split("\t")[1] for line in listing.read_text().splitlines() if line.startswith("loaded\t")]
        failures.append(f"{name}: {len(loaded)} drivers with loads have no parasitics, such as {loaded[0]}, "
                        f"see {listing}")
    if int(result["partial_drivers"]):
        failures.append(f"{name}: {result['partial_drivers']} drivers reach loads outside their parasitics, "
                        f"see {result['dir']}/annotation.rpt")
    for check in ["setup", "hold"]:
        if float(result[f"{check}_slack"]) < 0:
            failures.append(f"{name}: {check} slack {result[f'{check}_slack']} ps from "
                            f"{result[f'{check}_start']} to {result[f'{check}_end']}")

print()
for result in results:
    if not result["errors"]:
        print(f"{result['mode']}/{result['corner']}: {result['unannotated_drivers']} drivers without parasitics "
              f"({result['unannotated_spare']} open spare outputs, {result['unannotated_open']} open outputs of "
              f"other cells, {result['unannotated_loaded']} with loads), "
              f"{result['partial_drivers']} with loads past a partition pin")
        print(f"{result['mode']}/{result['corner']}: worst setup {result['setup_start']} -> {result['setup_end']}, "
              f"worst hold {result['hold_start']} -> {result['hold_end']}; paths in {result['dir']}")

if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    raise SystemExit(1)
print("flat timing passed: no negative setup or hold slack in func or shift at the slow and fast corners")
