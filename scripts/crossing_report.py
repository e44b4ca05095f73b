#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DIRECTIONS = [("cfg_clk", "clk"), ("clk", "cfg_clk")]
CHECKS = ["setup", "hold"]

NUMBER = r"-?\d+(?:\.\d+)?"
SECTION = re.compile(r"section (\w+) (\w+)")
END = re.compile(r"end (\w+) (\w+)")
PATH = re.compile(rf"path (\w+) (\w+) (setup|hold) (?:none|({NUMBER}) (\S+) (\S+))")


class Unreadable(Exception):
    pass


def read_sections(path):
    """{(mode, corner): {"paths": {(launch, capture, check): (slack, start, end) or None}}}"""
    sections = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        line = line.strip()
        if not line:
            continue
        if match := SECTION.fullmatch(line):
            if current:
                raise Unreadable(f"{where}: section {match[1]} {match[2]} opens inside {current[0]} {current[1]}")
            current = (match[1], match[2])
            if current in sections:
                raise Unreadable(f"{where}: section {current[0]} {current[1]} appears twice")
            sections[current] = {"paths": {}}
        elif match := END.fullmatch(line):
            if current != (match[1], match[2]):
                raise Unreadable(f"{where}: end {match[1]} {match[2]} closes no open section")
            current = None
        elif current is None:
            raise Unreadable(f"{where}: line outside a section: {line}")
        elif match := PATH.fullmatch(line):
            key = (match[1], match[2], match[3])
            sections[current]["paths"][key] = (float(match[4]), match[5], match[6]) if match[4] else None
        else:
            raise Unreadable(f"{where}: cannot read: {line}")
    if current:
        raise Unreadable(f"{path}: section {current[0]} {current[1]} has no end")
    return sections


def main():
    parser = argparse.ArgumentParser(description="worst slack of the paths between clk and cfg_clk")
    parser.add_argument("sections", nargs="+", help="files written by flow/crossing_report.tcl")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    sections = {}
    problems = []
    for path in args.sections:
        try:
            found = read_sections(path)
        except (OSError, Unreadable) as reason:
            problems.append(str(reason))
            continue
        for key, section in found.items():
            if key in sections:
                problems.append(f"section {key[0]} {key[1]} comes from two files")
            sections[key] = section

    # Every mode and corner, with all four results
    lines = []
    timed = 0
    for mode in args.modes.split():
        for corner in args.corners.split():
            section = sections.get((mode, corner))
            if section is None:
                problems.append(f"no section {mode} {corner}")
                continue
            for launch, capture in DIRECTIONS:
                for check in CHECKS:
                    key = (launch, capture, check)
                    if key not in section["paths"]:
                        problems.append(f"{mode} {corner}: no {check} line from {launch} to {capture}")
                        continue
                    result = section["paths"][key]
                    label = f"{mode:6} {corner:5} {launch:>7} -> {capture:7} {check:5}"
                    if result is None:
                        lines.append(f"{label} not timed")
                        continue
                    slack, start, end = result
                    timed += 1
                    mark = "  NEGATIVE" if slack < 0 else ""
                    lines.append(f"{label} {slack:9.2f} ps  {start} -> {end}{mark}")
    if not problems and timed == 0:
        problems.append("no mode times a path between the two clocks")

    text = "\n".join(lines)
    if text:
        print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print("CROSSING REPORT FAIL")
        return 1
    print("CROSSING REPORT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
