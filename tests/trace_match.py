#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAG = "rtl-reference-3"
# The tag's commit, recorded here too, since a clone need not carry tags.
REFERENCE = "3ea5fb01a9d55cc36a1d4425c46194aab6adfb10"
PLUSARGS = ["+test=workload", "+trace", "+period_ns=0.9009"]
THREADS = "4"


def run(command, log, cwd=ROOT):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def export_reference(folder):
    """The reference tree (the recorded commit of the tag), unpacked without touching the work tree or the index."""
    found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{REFERENCE}^{{commit}}"], cwd=ROOT,
                           capture_output=True, text=True)
    if found.returncode:
        sys.exit(f"trace match: the reference commit {REFERENCE} ({TAG}) is not in this clone's history")
    commit = found.stdout.strip()
    tagged = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{TAG}^{{commit}}"], cwd=ROOT,
                            capture_output=True, text=True)
    if tagged.returncode == 0 and tagged.stdout.strip() != commit:
        sys.exit(f"trace match: the tag {TAG} names {tagged.stdout.strip()}, not the recorded {REFERENCE}")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "--format=tar", commit], cwd=ROOT, capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, check=True)
    return commit


def build(design_root, bench_root, folder):
    """The current testbench around one tree's RTL, as the sign-off bench check builds it."""
    design = json.loads((design_root / "design.json").read_text())
    bench = json.loads((bench_root / "design.json").read_text())["bench"]
    sources = [str(design_root / name) for name in design["files"]]
    sources += [str(bench_root / name) for name in bench["files"]]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", THREADS, "--top-module", bench["top"],
               "--Mdir", str(folder / "obj"), "-o", "bench", f"-I{design_root / 'rtl'}", *sources]
    if run(command, folder / "build.log"):
        sys.exit(f"trace match: the build in {folder} failed; see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def simulate(program, log):
    run([str(program), *PLUSARGS], log)
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit(f"trace match: the workload failed; see {log}")
    traced = [line for line in lines if line.startswith("TRACE ")]
    if not traced:
        sys.exit(f"trace match: the workload printed no trace; see {log}")
    return traced


def main():
    parser = argparse.ArgumentParser(description=f"Compares every output port in every cycle of the sustained "
                                                 f"workload between the RTL tagged {TAG} and the current RTL. "
                                                 f"The trace starts with the workload's traffic, after the "
                                                 f"reset exit and the register set-up.")
    parser.add_argument("--work", default=str(ROOT / "build" / "trace"), help="scratch folder")
    parser.add_argument("--current", default=str(ROOT),
                        help="folder with the design.json and RTL to compare (default the work tree)")
    options = parser.parse_args()
    work = Path(options.work)
    current_root = Path(options.current).resolve()
    if not (current_root / "design.json").is_file():
        sys.exit(f"trace match: {current_root} has no design.json")

    commit = export_reference(work / "ref")
    reference = simulate(build(work / "ref", ROOT, work / "ref_build"), work / "ref.log")
    current = simulate(build(current_root, ROOT, work / "current_build"), work / "current.log")

    for number, (expected, seen) in enumerate(zip(reference, current)):
        if expected != seen:
            print(f"trace match: first difference at trace line {number}")
            print(f"  {TAG}: {expected[:200]}")
            print(f"  current:       {seen[:200]}")
            return 1
    if len(reference) != len(current):
        print(f"trace match: {len(reference)} cycles traced against {len(current)}")
        return 1
    print(f"trace match: {len(current)} cycles identical to {TAG} ({commit[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
