#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_sim import ROOT, run_simulation

# Failure words of the bench, the simulators' $error and assertion reports, and crashes.
ERROR_LINE = re.compile(r"^\s*(\[\d+\]\s*)?(ERROR|%Error|Error|FATAL|%Fatal|Fatal)\b|Assertion failed", re.I)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def revision_b(work):
    """The patched RTL copy and its design description, as the ECO flow makes them."""
    folder = work / "revb"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    with open(ROOT / "eco" / "revb.patch") as patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch"], cwd=folder, stdin=patch,
                                capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("revision B patch does not apply: " + (result.stdout + result.stderr).strip())
    target = folder / "design.json"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "revb_design.py"), str(ROOT / "design.json"),
                             str(folder / "rtl"), str(target)], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("revision B design description: " + (result.stdout + result.stderr).strip())
    return target


def lane_config(work, bench_top, lanes):
    """A configuration that runs the bench with LANES of the design set to the given count, and its name, which
    takes the place of the bench top."""
    path = work / "lanes.sv"
    path.write_text(f"config bench_lanes;\n  design {bench_top};\n"
                    f"  instance {bench_top}.dut use #(.LANES({lanes}));\nendconfig\n")
    return path, "bench_lanes"


def judge(code, log, plusargs):
    """The run's verdict and a short reason."""
    if code == "timeout":
        return "TIMEOUT", "no end within the time limit"
    if code == "not started":
        return "CRASH", log.strip().splitlines()[-1] if log.strip() else "simulator not started"
    lines = log.splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    test = re.search(r"\+test=(\S+)", plusargs)
    summary = re.search(rf"^Run {re.escape(test.group(1) if test else 'workload')}: (\d+) cycles", log, re.M)
    errors = [line.strip() for line in lines if ERROR_LINE.search(line)]
    if "BENCH FAIL" in verdicts or errors:
        return "FAIL", errors[0] if errors else "BENCH FAIL"
    if code != 0:
        return "CRASH", f"exit {code}"
    if verdicts != ["BENCH PASS"] or not summary:
        return "UNPARSED", "no single BENCH PASS verdict and run summary"
    return "PASS", f"{summary.group(1)} cycles"


def main():
    parser = argparse.ArgumentParser(description="Runs every plusargs entry of the bench under the simulator of "
                                                 "$SIM_RTL, one simulation each.")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description; its paths are "
                        "relative to the project root")
    parser.add_argument("--revb", action="store_true", help="revision B: the RTL patched as by the ECO flow, and "
                        "every run with +revb")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "bench-sim"))
    parser.add_argument("--simulator", help="simulator command with {files} and {top} (default $SIM_RTL)")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--run", action="append", metavar="PLUSARGS", help="plusargs of one run, such as "
                        "+test=replay_lines, in place of the design's list (may be repeated)")
    parser.add_argument("--lanes", type=int, choices=(2, 4), help="lane count of the design, set through a "
                        "configuration (default the design's own)")
    args = parser.parse_args()

    label = ("REVB RTL" if args.revb else "RTL") + (f" {args.lanes} LANES" if args.lanes else "")
    simulator = args.simulator or os.environ.get("SIM_RTL")
    if not simulator or "{files}" not in simulator or "{top}" not in simulator:
        print("no simulator command with {files} and {top} (SIM_RTL is set by the make include of the tools)")
        print(f"BENCH {label} FAIL")
        return 1

    # SOURCES
    variant = "revb" if args.revb else "base"
    if args.lanes:
        variant += f"-lanes{args.lanes}"
    work = Path(args.work).resolve() / variant
    work.mkdir(parents=True, exist_ok=True)
    try:
        design_path = revision_b(work) if args.revb else Path(args.design).resolve()
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        files = [f"+incdir+{ROOT / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
        files += [ROOT / name for name in design["files"] + bench["files"]]
        period = design["clocks"][0]["period_ns"]
        top = bench["top"]
        if args.lanes:
            config, top = lane_config(work, top, args.lanes)
            files.append(config)
        runs = bench["plusargs"]
        if args.run:
            runs = [plusargs + " +revb" if args.revb else plusargs for plusargs in args.run]
    except (OSError, KeyError, IndexError, ValueError, RuntimeError) as error:
        print(error)
        print(f"BENCH {label} FAIL")
        return 1
    missing = [str(path) for path in files if isinstance(path, Path) and not path.is_file()]
    if missing or not runs:
        print("missing " + ", ".join(missing) if missing else "no bench runs in " + str(design_path))
        print(f"BENCH {label} FAIL")
        return 1

    # RUNS
    # The first clock's period goes last, as in the sign-off bench check.
    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        command = f"{simulator} {plusargs} +period_ns={period}"
        start = time.monotonic()
        code, log = run_simulation(command, folder, files, top, args.timeout)
        seconds = time.monotonic() - start
        verdict, reason = judge(code, log, plusargs)
        if verdict != "PASS":
            failed += 1
        print(f"{name:32} {verdict:8} {seconds:7.1f} s  {reason}")
        if verdict != "PASS":
            print(f"{'':32} log {folder / 'sim.log'}")

    print(f"{len(runs) - failed} of {len(runs)} runs passed")
    print(f"BENCH {label} " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
