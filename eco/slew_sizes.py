#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+_ASAP7_75t_(?:R|L|SL))(\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("drivers", help="lines of instance name and new cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {}
    with open(args.drivers) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"slew sizes: unparsed line: {line.rstrip()}")
            wanted[plain(fields[0])] = fields[1]

    sized = set()
    lines = []
    with open(args.netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and plain(match.group(4)) in wanted:
                name = plain(match.group(4))
                line = match.group(1) + wanted[name] + line[match.end(2):]
                sized.add(name)
            lines.append(line)
    # Drivers that the update made itself (polarity inverters, gate copies)
    # are in neither the layout nor the netlist, and keep their size.
    missing = sorted(set(wanted) - sized)
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"slew sizes: {len(sized)} drivers sized in the netlist, {len(missing)} made by the update left as they are")
    for name in missing:
        print(f"slew sizes: not in the netlist: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
