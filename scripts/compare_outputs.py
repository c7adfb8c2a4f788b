#!/usr/bin/env python3
import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE_FOLDERS = ("designs", "eco", "model", "rtl", "sim", "tb", "tests")
ECO_FOLDERS = ("rtl", "model", "tb")
MONITOR = ROOT / "tests" / "output_stream.sv"
MONITOR_TOP = "output_stream"
FIELDS = ("cycle", "rst_n", "in_ready", "out_valid", "out_kind", "out_first", "out_data", "scan_out")
RUN_TIMEOUT_S = 900
LOG_TAIL = 12


class CompareError(Exception):
    pass


def run_tool(command, cwd, log=None, timeout=None):
    """Runs a command and raises CompareError with its output's tail when it fails."""
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CompareError(f"{' '.join(map(str, command))} did not finish in {timeout} s")
    text = result.stdout.decode(errors="replace")
    if log is not None:
        log.write_text(text)
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-LOG_TAIL:])
        raise CompareError(f"{' '.join(map(str, command))} failed in {cwd}:\n{tail}")
    return text


# SOURCES

def release_sources(revision, folder):
    """Writes a release's sources from git into the folder, so that the working tree stays as it is."""
    commit = run_tool(["git", "rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}"], ROOT).strip()
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "--format=tar", commit, *SOURCE_FOLDERS], cwd=ROOT,
                             stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if archive.returncode != 0:
        raise CompareError(f"git archive of {revision} failed: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, stderr=subprocess.PIPE)
    if unpack.returncode != 0:
        raise CompareError(f"the sources of {revision} cannot be unpacked: {unpack.stderr.decode().strip()}")
    return commit


def working_sources(folder):
    folder.mkdir(parents=True)
    for name in SOURCE_FOLDERS:
        shutil.copytree(ROOT / name, folder / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))


def apply_patches(folder, patches):
    for patch in patches:
        if not patch.is_file():
            raise CompareError(f"patch {patch} is missing")
        with patch.open("rb") as text:
            result = subprocess.run(["patch", "-p1", "-s", "--batch", "--no-backup-if-mismatch"], cwd=folder,
                                    stdin=text, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CompareError(f"{patch} does not apply to {folder}:\n{result.stdout.decode(errors='replace')}")


def eco_copy(source, folder, patches):
    """Patched copy of one version's sources, made as the ECO rules make it, with the cases of its own model.
    Both versions take the working tree's patches, since a release may predate a patch."""
    (folder / "tests").mkdir(parents=True)
    for name in ECO_FOLDERS:
        shutil.copytree(source / name, folder / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for test in sorted((source / "tests").glob("*.py")):
        shutil.copy(test, folder / "tests")
    apply_patches(folder, [ROOT / patch for patch in patches])
    run_tool([sys.executable, "model/cases.py"], folder, log=folder / "cases.log")


# DESIGN AND CASES

class Top:
    """One top of one version: its compile list, its bench and the folder of its cases."""

    def __init__(self, variant, source, copy, designs=None):
        self.variant = variant
        self.source = source
        self.copy = copy
        designs = designs or source / "designs"
        design_path = designs / ("gadolinite.json" if variant == "base" else f"gadolinite_{variant}.json")
        if not design_path.is_file():
            raise CompareError(f"{design_path} is missing")
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        if design["inc"] or bench["inc"]:
            raise CompareError(f"{design_path}: include folders are not handled")
        if len(bench["data"]) != 1:
            raise CompareError(f"{design_path}: the bench must read exactly one case folder")

        self.bench_top = bench["top"]
        self.cases = self.path(bench["data"][0])
        models = sorted((source / "sim" / "models").glob("*.sv"))
        files = [self.path(name) for name in design["files"]] + models + [self.path(name) for name in bench["files"]]
        self.files = list(dict.fromkeys(files)) + [MONITOR]
        missing = [str(name) for name in self.files if not name.is_file()]
        if missing:
            raise CompareError(f"{design_path}: missing sources {', '.join(missing)}")

        self.named = []
        for row in bench["plusargs"]:
            for word in row.split():
                key, _, value = word.partition("=")
                if key == "+test":
                    self.named.append(value)
                elif key == "+cases":
                    if self.path(value) != self.cases:
                        raise CompareError(f"{design_path}: case folder {value} is not the bench's data folder")
                else:
                    raise CompareError(f"{design_path}: plusarg {word} is not understood")

    def path(self, name):
        """A design file's path, with the ECO rules' build folder read as this version's patched copy."""
        prefix = f"build/eco/{self.variant}/"
        if name.startswith(prefix) and self.copy is not None:
            return self.copy / name[len(prefix):]
        if name.startswith("build/"):
            raise CompareError(f"{name} lies in a build folder that this comparison does not make")
        return self.source / name

    def case_lengths(self):
        """Every case of the folder, with the length of its run."""
        if not self.cases.is_dir():
            raise CompareError(f"case folder {self.cases} is missing")
        stimuli = {path.stem for path in self.cases.glob("*.stim")}
        expectations = {path.stem for path in self.cases.glob("*.exp")}
        unpaired = sorted(stimuli ^ expectations)
        if unpaired:
            raise CompareError(f"{self.cases}: cases without both .stim and .exp: {', '.join(unpaired)}")
        absent = sorted(set(self.named) - stimuli)
        if absent:
            raise CompareError(f"{self.cases}: cases named by the design but missing: {', '.join(absent)}")
        if not stimuli:
            raise CompareError(f"{self.cases} holds no case")
        lengths = {}
        for name in sorted(stimuli):
            ends = [line.split() for line in (self.cases / f"{name}.stim").read_text().splitlines()
                    if line.startswith("end")]
            if len(ends) != 1 or len(ends[0]) != 2 or not ends[0][1].isdigit():
                raise CompareError(f"{self.cases}/{name}.stim has no single 'end N' line")
            lengths[name] = int(ends[0][1])
        return lengths


# RUNS

class Run:

    def __init__(self, top, side, case, cycles, folder):
        self.top = top
        self.side = side
        self.case = case
        self.cycles = cycles
        self.folder = folder
        self.stream = folder / "outputs.stream"
        self.log = folder / "simulation.log"
        self.verdict = None
        self.records = []
        self.problem = None

    def command(self, template):
        self.folder.mkdir(parents=True)
        file_list = self.folder / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in self.top.files))
        plusargs = [f"+test={self.case}", f"+cases={self.top.cases}", f"+stream={self.stream}"]
        return shlex.split(template.format(files=file_list, bench=self.top.bench_top, monitor=MONITOR_TOP,
                                           plusargs=" ".join(plusargs)))

    def execute(self, template):
        command = self.command(template)
        try:
            with self.log.open("wb") as log:
                status = subprocess.run(command, cwd=self.folder, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            self.problem = f"did not finish in {RUN_TIMEOUT_S} s"
            return
        except OSError as error:
            self.problem = f"cannot start the simulator: {error}"
            return
        self.check(status)

    def check(self, status):
        """Accepts a run only if the bench gave its verdict and the stream covers the whole case."""
        lines = self.log.read_text(errors="replace").splitlines()
        verdicts = [line.split(":")[0].strip() for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        if not self.stream.is_file():
            self.problem = "wrote no output stream"
        else:
            text = self.stream.read_text().splitlines()
            if not text or not text[-1].startswith("end "):
                self.problem = "output stream has no end line"
            elif text[-1] != f"end {self.cycles}":
                self.problem = f"stopped after {text[-1].split()[1]} of {self.cycles} cycles"
            else:
                self.records = [line.split() for line in text[:-1]]
                if not self.records:
                    self.problem = "never left reset, so no cycle was recorded"
                elif any(len(record) != len(FIELDS) for record in self.records):
                    self.problem = "output stream has a malformed line"
        if self.problem is None and len(verdicts) != 1:
            self.problem = "the bench gave no verdict"
        if self.problem is None:
            self.verdict = verdicts[0]
            if self.verdict == "BENCH PASS" and status != 0:
                self.problem = f"the bench passed but the simulator exited with {status}"
        if self.problem is not None:
            tail = "\n".join(f"    {line}" for line in lines[-LOG_TAIL:])
            self.problem = f"{self.side} run {self.problem} (log {self.log}):\n{tail}"


def difference(reference, candidate, reference_label, candidate_label):
    """First differing cycle and field of two streams, and how many cycles differ."""
    if len(reference) != len(candidate):
        return f"streams of {len(reference)} and {len(candidate)} cycles", len(reference)
    first = None
    count = 0
    for old, new in zip(reference, candidate):
        if old == new:
            continue
        count += 1
        if first is None:
            first = (old, new)
    if first is None:
        return None, 0

    old, new = first
    if old[0] != new[0]:
        return f"stream out of step at cycle {old[0]} against {new[0]}", count
    fields = []
    for index, name in enumerate(FIELDS):
        if old[index] == new[index]:
            continue
        text = f"{name} {reference_label} {old[index]}, {candidate_label} {new[index]}"
        if name in ("out_data", "scan_out") and "x" not in old[index] + new[index]:
            flipped = int(old[index], 16) ^ int(new[index], 16)
            bits = [str(bit) for bit in range(flipped.bit_length()) if flipped >> bit & 1]
            text += f" (bit{'s' if len(bits) > 1 else ''} {', '.join(bits[:8])}{', ...' if len(bits) > 8 else ''})"
        fields.append(text)
    state = "in reset" if old[1] == "0" else f"out_valid {old[3]}"
    return f"first difference in cycle {old[0]} ({state}), {'; '.join(fields)}", count


# MAIN

def prepare(args, work):
    """Both versions' sources and their patched copies, and the tops that the comparison runs."""
    release = work / "release"
    working = work / "working"
    commit = release_sources(args.release, release / "source")
    working_sources(working / "source")
    if args.alter:
        apply_patches(working / "source", [args.alter.resolve()])

    ecos = [(variant, patches.split()) for variant, _, patches in (item.partition("=") for item in args.eco)]
    jobs = [(side / "source", side / variant, patches) for side in (release, working) for variant, patches in ecos]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in [pool.submit(eco_copy, *job) for job in jobs]:
            result.result()

    # A copy's design description is the working tree's on both sides, since a release may predate the copy.
    tops = [(Top("base", release / "source", None), Top("base", working / "source", None))]
    designs = working / "source" / "designs"
    for variant, _ in ecos:
        tops.append((Top(variant, release / "source", release / variant, designs),
                     Top(variant, working / "source", working / variant, designs)))
    return commit, tops


def main():
    parser = argparse.ArgumentParser(description="Compare the output ports of a release's RTL and the working "
                                     "tree's, cycle by cycle, on every case of the top and of its ECO copies.")
    parser.add_argument("--release", required=True, help="git revision of the reference RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {bench}, {monitor} and {plusargs}")
    parser.add_argument("--eco", action="append", default=[], metavar="VARIANT=PATCHES",
                        help="an ECO copy and its patches in order, separated by blanks")
    parser.add_argument("--alter", type=Path, help="patch applied to the working tree's copy alone")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    started = time.monotonic()
    if args.work.exists():
        shutil.rmtree(args.work)
    working_label = "working tree" + (f" with {args.alter}" if args.alter else "")
    try:
        commit, tops = prepare(args, args.work)
        runs = []
        for reference, candidate in tops:
            lengths = reference.case_lengths()
            candidate_lengths = candidate.case_lengths()
            if sorted(lengths) != sorted(candidate_lengths):
                only = sorted(set(lengths) ^ set(candidate_lengths))
                raise CompareError(f"{reference.variant}: cases held by one version alone: {', '.join(only)}")
            for case, cycles in lengths.items():
                if (reference.cases / f"{case}.stim").read_bytes() != (candidate.cases / f"{case}.stim").read_bytes():
                    raise CompareError(f"{reference.variant} case {case}: the two versions' stimuli differ, "
                                       "so their outputs cannot be compared")
                folder = args.work / "runs" / reference.variant / case
                runs.append((Run(reference, args.release, case, cycles, folder / "release"),
                             Run(candidate, working_label, case, cycles, folder / "working")))
    except CompareError as error:
        print(f"error: {error}")
        print("OUTPUT COMPARISON FAIL: the comparison could not be set up")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in [pool.submit(run.execute, args.simulate) for pair in runs for run in pair]:
            result.result()

    print(f"{args.release} ({commit[:12]}) against the {working_label}, ports sampled from the first cycle "
          "after the first reset, with the working tree's bench verdict")
    print(f"{'top':8} {'case':20} {'cycles':>7} {'words':>6}  {'bench':11} result")
    failures = []
    for reference, candidate in runs:
        name = f"{reference.top.variant} case {reference.case}"
        if reference.problem or candidate.problem:
            for run in (reference, candidate):
                if run.problem:
                    failures.append(f"{name}: {run.problem}")
            print(f"{reference.top.variant:8} {reference.case:20} {'':>7} {'':>6}  {'':11} cannot be compared")
            continue
        if reference.verdict != "BENCH PASS":
            failures.append(f"{name}: the {args.release} run fails its own bench (log {reference.log})")
        words = sum(record[3] == "1" for record in reference.records)
        text, count = difference(reference.records, candidate.records, args.release, "working")
        result = "identical" if text is None else f"{count} cycles differ"
        if text is not None:
            failures.append(f"{name}: {text}; {count} of {len(reference.records)} cycles differ")
        bench = candidate.verdict.split()[1].lower()
        print(f"{reference.top.variant:8} {reference.case:20} {len(reference.records):>7} {words:>6}  "
              f"{bench:11} {result}")

    print(f"{len(runs)} cases on {len(tops)} tops, {2 * len(runs)} runs in {time.monotonic() - started:.0f} s, "
          f"work in {args.work}")
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print(f"OUTPUT COMPARISON FAIL: {len(failures)} problems")
        return 1
    print("OUTPUT COMPARISON PASS: every stream identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
