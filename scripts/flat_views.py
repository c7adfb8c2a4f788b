import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import flat_spef

TOP = "gadolinite"
PARTITIONS = {
    "gadolinite_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"],
    "gadolinite_gradient": ["u_gradient"],
}
LEVELS = list(PARTITIONS) + [TOP]
MODES = ["func", "shift"]

# Sign-off names its parasitics by the kit's corner, as the Liberty files are named.
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DEF_STAGES = ["6_final", "5_route", "4_cts", "3_place"]
ROUTED_STAGES = {"6_final", "5_route"}

# Cells without a function, which the netlists may keep as instances.
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def kit_dir():
    return pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def liberty_files(corner):
    kit = kit_dir() / "lib" / "NLDM"
    tag = CORNERS[corner]
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        files += [
            kit / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
            kit / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
            kit / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
            kit / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz",
            kit / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib",
        ]
    files += [kit / "fakeram_256x128.lib", kit / "fakeram_256x64.lib"]
    return [str(path) for path in files]


def kit_lefs():
    lef = kit_dir() / "lef"
    files = [lef / "asap7_tech_1x_201209.lef"]
    files += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    files += [lef / "fakeram_256x128.lef", lef / "fakeram_256x64.lef"]
    return [str(path) for path in files]


# A level's layout variant and the folder of its sign-off run. The top can be a variant that a change after
# sign-off made, with a sign-off configuration of its own.
VARIANTS = {level: "base" for level in LEVELS}
SIGNOFF_RUNS = {level: level for level in LEVELS}


def add_layout_arguments(parser):
    parser.add_argument("--top-variant", default="base", help="layout variant of the top")
    parser.add_argument("--top-signoff", default=TOP, help="folder of the top's sign-off run under build/signoff")


def use_layout_arguments(args):
    VARIANTS[TOP] = args.top_variant
    SIGNOFF_RUNS[TOP] = args.top_signoff


def results_dir(build, level):
    return build / level / "results" / "asap7" / level / VARIANTS[level]


def age_note(path, newer):
    if newer.exists() and newer.stat().st_mtime > path.stat().st_mtime + 1:
        minutes = (newer.stat().st_mtime - path.stat().st_mtime) / 60
        return f"{path.name} is {minutes:.0f} min older than {newer.name}"
    return ""


def choose(build, level):
    """Pick the newest layout of a level that the flat run can read."""
    signoff = build / "signoff" / SIGNOFF_RUNS[level]
    netlist = signoff / "layout" / "final.v"
    spefs = {corner: signoff / "parasitics" / f"{name}.spef" for corner, name in CORNERS.items()}
    final = results_dir(build, level) / "6_final.odb"
    stale = ""
    if netlist.exists() and all(path.exists() for path in spefs.values()):
        stale = age_note(netlist, final)
    if netlist.exists() and all(path.exists() for path in spefs.values()) and not stale:
        return {
            "level": level,
            "stage": "routed",
            "source": "sign-off netlist and extracted parasitics",
            "netlist": str(netlist),
            "spef": {corner: str(path) for corner, path in spefs.items()},
            "files": [str(netlist)] + [str(path) for path in spefs.values()],
            "tree": True,
            "note": "",
        }

    for stage in DEF_STAGES:
        layout = results_dir(build, level) / f"{stage}.def"
        if layout.exists():
            routed = stage in ROUTED_STAGES
            notes = [age_note(layout, layout.with_suffix(".odb")),
                     stale and f"sign-off {stale}, so it is not read"]
            if level == TOP:
                notes += [age_note(layout, build / block / "views" / f"{block}.lef") for block in PARTITIONS]
            return {
                "level": level,
                "stage": stage,
                "source": ("extracted from the routed DEF" if routed
                           else "estimated from placement (no routing)"),
                "def": str(layout),
                "files": [str(layout)],
                "tree": stage != "3_place",
                "extract": "rcx" if routed else "estimate",
                "note": "; ".join(note for note in notes if note),
            }
    raise CheckError(f"{level}: no sign-off netlist and no DEF under {results_dir(build, level)}")


def extract(choice, build, work):
    """Write a netlist and one SPEF from a DEF, in an openroad session of its own."""
    level = choice["level"]
    out = work / "views" / level
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{level}.v"
    spef = out / f"{level}.spef"
    lefs = kit_lefs()
    libs = liberty_files("slow")
    if level == TOP:
        for block in PARTITIONS:
            views = build / block / "views"
            lefs.append(str(views / f"{block}.lef"))
            libs.append(str(views / f"{block}_slow.lib"))
    for path in lefs + libs:
        if not pathlib.Path(path).exists():
            raise CheckError(f"{level}: missing {path}")
    env = dict(os.environ,
               EXTRACT_DEF=choice["def"], EXTRACT_LEFS=" ".join(lefs), EXTRACT_LIBS=" ".join(libs),
               EXTRACT_MODE=choice["extract"], EXTRACT_RULES=str(kit_dir() / "rcx_patterns.rules"),
               EXTRACT_SETRC=str(kit_dir() / "setRC.tcl"),
               EXTRACT_SPEF=str(spef), EXTRACT_NETLIST=str(netlist))
    script = pathlib.Path(__file__).with_name("flat_extract.tcl")
    log = out / "extract.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not spef.exists() or not netlist.exists():
        raise CheckError(f"{level}: parasitics from {choice['def']} failed, see {log}")
    choice["netlist"] = str(netlist)
    choice["spef"] = {corner: str(spef) for corner in CORNERS}
    return choice


def join_parasitics(choices, work):
    """One flat SPEF a corner, written once for each distinct set of files."""
    top = next(item for item in choices if item["level"] == TOP)
    written = {}
    flat = {}
    for corner in CORNERS:
        parts = [(instance, item["spef"][corner]) for item in choices if item["level"] != TOP
                 for instance in PARTITIONS[item["level"]]]
        files = [top["spef"][corner]] + [path for _, path in parts]
        key = tuple(hashlib.md5(pathlib.Path(path).read_bytes()).hexdigest() for path in files)
        if key not in written:
            out = work / "views" / f"flat_{corner}.spef"
            out.parent.mkdir(parents=True, exist_ok=True)
            bare = flat_spef.merge(top["spef"][corner], parts, out)
            if bare:
                raise CheckError(f"{bare} nets of the top have parasitics but no pins in {top['spef'][corner]}, "
                                 "as where the top was laid out against older partition views")
            written[key] = str(out)
        flat[corner] = written[key]
    return flat


def prepare(build, work, title, need_tree=False):
    """Choose, and where needed extract and join, every level's netlist and parasitics."""
    build = pathlib.Path(build).resolve()
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    choices = [choose(build, level) for level in LEVELS]
    print(f"{title} reads:")
    for item in choices:
        line = f"  {item['level']:20s} {item['stage']:8s} {item['source']}: {', '.join(item['files'])}"
        print(line + (f" ({item['note']})" if item["note"] else ""))

    if need_tree:
        bare = [f"{item['level']} ({item['stage']})" for item in choices if not item["tree"]]
        if bare:
            raise CheckError("no clock tree in " + ", ".join(bare)
                             + ": the flat clock report needs every level at 4_cts or later")

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = [pool.submit(extract, item, build, work) if "extract" in item else None for item in choices]
        for job in jobs:
            if job is not None:
                job.result()

    inputs = {"top": TOP, "levels": choices, "partitions": PARTITIONS,
              "tree": all(item["tree"] for item in choices),
              "libs": {corner: liberty_files(corner) for corner in CORNERS},
              "spef": join_parasitics(choices, work)}
    print("  parasitics joined into one SPEF a corner: " + ", ".join(sorted(set(inputs["spef"].values()))))
    print("  clocks " + ("propagated through the built trees" if inputs["tree"]
                         else "ideal, because at least one level has no clock tree"))
    manifest = work / "inputs.json"
    manifest.write_text(json.dumps(inputs, indent=1))
    return inputs, manifest


def run_sessions(script, manifest, sessions, work, project):
    """Run one sta session for each (mode, corner), side by side, and return their summaries."""
    def one(session):
        mode, corner = session
        out = pathlib.Path(work) / mode / corner
        out.mkdir(parents=True, exist_ok=True)
        for old in out.glob("*"):
            old.unlink()
        env = dict(os.environ, FLAT_INPUTS=str(manifest), FLAT_MODE=mode, FLAT_CORNER=corner,
                   FLAT_OUT=str(out), FLAT_PROJECT=str(project))
        started = time.time()
        with open(out / "sta.log", "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=env, cwd=project,
                                    stdout=handle, stderr=subprocess.STDOUT)
        summary = {"mode": mode, "corner": corner, "dir": str(out), "seconds": time.time() - started}
        log = (out / "sta.log").read_text(errors="replace")
        boxes = sorted({name for name in re.findall(r"module (\S+) not found", log)
                        if not PHYSICAL_CELLS.match(name)})
        summary["errors"] = []
        if boxes:
            summary["errors"].append("unlinked cells " + " ".join(boxes))
        if result.returncode != 0 or not (out / "summary.tsv").exists():
            summary["errors"].append(f"session failed (exit {result.returncode}), see {out}/sta.log")
            return summary
        for line in (out / "summary.tsv").read_text().splitlines():
            key, _, value = line.partition("\t")
            summary[key] = value
        return summary

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        return list(pool.map(one, sessions))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
