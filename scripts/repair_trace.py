#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# NAMES
# Cells that the layout steps add, by the names that those steps give.
ADDED = {
    "setup buffer": re.compile(r"^(rebuffer|split|gain)\d+$"),
    "rebuilt logic": re.compile(r"^(remap|clone)\d+$"),
    "hold buffer": re.compile(r"^hold\d+$"),
    "design buffer": re.compile(r"^(load_slew|wire|max_cap|max_length)\d+$"),
    "clock buffer": re.compile(r"^(clkbuf_|cfg_clk_delay\d+$)"),
}
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
RESET_ROOT = re.compile(r"reset|rst", re.I)
TEST_PORTS = {"scan_en", "test_mode"}
RESET_PORTS = {"rst_n", "cfg_rst_n"}

# Limits of the classes below
WIDE_FANOUT = 32
LONG_WIRE_UM = 150.0
SPARE_SLACK_PS = 45.0

SERVES = [
    "scan enable and test mode",
    "reset distribution",
    "macro pin",
    "port path",
    "fanout of one net",
    "long wire",
    "logic path",
]


def added_kind(name):
    for kind, pattern in ADDED.items():
        if pattern.match(name):
            return kind
    return None


def read_instances(path):
    table = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            slack = None if row["slack_ps"] == "none" else float(row["slack_ps"])
            table[row["name"]] = (row["master"], float(row["x_um"]), float(row["y_um"]), slack)
    if not table:
        raise SystemExit(f"{path}: no instances")
    return table


def read_nets(path):
    drivers = {}
    loads = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            net = row["net"]
            drivers[net] = row["driver"]
            loads[net] = row["loads"].split() if row["loads"] else []
    if not drivers:
        raise SystemExit(f"{path}: no nets")
    return drivers, loads


def split_pin(pin):
    inst, _, term = pin.rpartition("/")
    return inst, term


class Design:
    def __init__(self, instances, drivers, loads):
        self.instances = instances
        self.loads = loads
        self.input_net = {}
        self.output_net = {}
        self.net_of_driver = {}
        for net, driver in drivers.items():
            self.net_of_driver[driver] = net
            if driver != "none":
                inst, _ = split_pin(driver)
                self.output_net.setdefault(inst, net)
        self.driver = drivers
        for net, pins in loads.items():
            for pin in pins:
                inst, _ = split_pin(pin)
                self.input_net.setdefault(inst, []).append(net)

    def is_repeater(self, inst):
        # Added buffers and inverters, and the port buffers, are looked through.
        if inst not in self.instances:
            return False
        master = self.instances[inst][0]
        if not re.match(r"^(BUF|INV|HB)", master):
            return False
        return added_kind(inst) in ("setup buffer", "hold buffer", "design buffer") or bool(PORT_BUFFER.match(inst))

    def root(self, inst):
        seen = set()
        while self.is_repeater(inst) and inst not in seen:
            seen.add(inst)
            nets = self.input_net.get(inst, [])
            if len(nets) != 1:
                break
            driver = self.driver.get(nets[0], "none")
            if driver == "none":
                return driver, nets[0]
            upper, _ = split_pin(driver)
            if upper == "PORT" or not self.is_repeater(upper):
                return driver, nets[0]
            inst = upper
        nets = self.input_net.get(inst, [])
        return (self.driver.get(nets[0], "none"), nets[0]) if nets else ("none", None)

    def leaves(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in self.loads.get(current, []):
                inst, _ = split_pin(pin)
                if self.is_repeater(inst) and inst in self.output_net:
                    pending.append(self.output_net[inst])
                else:
                    found.append(pin)
        return found


def serves(design, root_pin, root_net, leaves):
    root_inst, root_term = split_pin(root_pin)
    if root_inst == "PORT" and root_term in TEST_PORTS:
        return "scan enable and test mode"
    if (root_inst == "PORT" and root_term in RESET_PORTS) or (root_inst != "PORT" and RESET_ROOT.search(root_inst)
                                                            and FLOP.match(design.instances.get(root_inst, ("",))[0])):
        return "reset distribution"
    masters = [design.instances.get(split_pin(pin)[0], ("PORT",))[0] for pin in leaves]
    root_master = design.instances.get(root_inst, ("PORT",))[0]
    if MACRO.match(root_master) or (leaves and sum(bool(MACRO.match(m)) for m in masters) * 2 >= len(leaves)):
        return "macro pin"
    if root_inst == "PORT" or any(pin.startswith("PORT/") for pin in leaves):
        return "port path"
    if len(leaves) >= WIDE_FANOUT:
        return "fanout of one net"
    points = [design.instances[split_pin(pin)[0]][1:3] for pin in leaves + [root_pin] if split_pin(pin)[0] in design.instances]
    if points:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if (max(xs) - min(xs)) + (max(ys) - min(ys)) >= LONG_WIRE_UM:
            return "long wire"
    return "logic path"


def leaf_pins(design, leaves):
    kinds = collections.Counter()
    for pin in leaves:
        inst, term = split_pin(pin)
        master = design.instances.get(inst, ("PORT",))[0]
        if inst == "PORT":
            kinds["port"] += 1
        elif MACRO.match(master):
            kinds["macro"] += 1
        elif FLOP.match(master) or CLOCK_GATE.match(master):
            kinds[term] += 1
        else:
            kinds["logic"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Attribute the cells that placement, the tree stage and routing "
                                     "added to the stage that made them and to what they serve.")
    parser.add_argument("--place", required=True, help="folder of the trace dump of the placement")
    parser.add_argument("--cts", required=True, help="folder of the trace dump after the tree stage")
    parser.add_argument("--route", required=True, help="folder of the trace dump of the routed layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--listing", help="one line per added cell")
    args = parser.parse_args()

    place = read_instances(Path(args.place) / "instances.tsv")
    cts = read_instances(Path(args.cts) / "instances.tsv")
    route = read_instances(Path(args.route) / "instances.tsv")
    drivers, loads = read_nets(Path(args.route) / "nets.tsv")
    design = Design(route, drivers, loads)

    table = collections.Counter()
    spare = collections.Counter()
    roots = collections.defaultdict(lambda: collections.Counter())
    root_serves = {}
    root_leaves = {}
    lines = []
    for name, (master, x, y, slack) in sorted(route.items()):
        kind = added_kind(name)
        if kind not in ("setup buffer", "rebuilt logic", "hold buffer", "design buffer"):
            continue
        stage = "place" if name in place else "cts" if name in cts else "route"
        root_pin, root_net = design.root(name) if kind != "rebuilt logic" else (f"{name}/Y", design.output_net.get(name))
        if root_pin not in root_serves:
            leaves = design.leaves(root_net) if root_net else []
            root_serves[root_pin] = serves(design, root_pin, root_net, leaves)
            root_leaves[root_pin] = leaves
        serve = root_serves[root_pin]
        table[(kind, stage, serve)] += 1
        roots[root_pin][kind] += 1
        if kind in ("setup buffer", "rebuilt logic") and slack is not None and slack >= SPARE_SLACK_PS:
            spare[(kind, stage)] += 1
        root_inst = split_pin(root_pin)[0]
        before = place.get(root_inst, (None, 0, 0, None))[3] if root_inst != "PORT" else None
        lines.append(f"{name}\t{master}\t{kind}\t{stage}\t{serve}\t{root_pin}\t"
                     f"{'none' if slack is None else slack}\t{'none' if before is None else before}")

    with open(args.report, "w") as out:
        out.write("Added cells of the routed layout by kind, stage and what they serve\n\n")
        stages = ["place", "cts", "route"]
        for kind in ("setup buffer", "rebuilt logic", "hold buffer", "design buffer"):
            total = sum(count for (k, s, v), count in table.items() if k == kind)
            out.write(f"{kind}: {total}\n")
            out.write(f"  {'serves':<28}" + "".join(f"{stage:>8}" for stage in stages) + f"{'all':>8}\n")
            for serve in SERVES:
                counts = [table[(kind, stage, serve)] for stage in stages]
                if sum(counts):
                    out.write(f"  {serve:<28}" + "".join(f"{count:>8}" for count in counts) + f"{sum(counts):>8}\n")
            out.write("\n")
        out.write(f"setup buffers and rebuilt logic with {SPARE_SLACK_PS:.0f} ps or more of setup slack "
                  "at their output on the extracted layout\n")
        for (kind, stage), count in sorted(spare.items()):
            out.write(f"  {kind:<16} {stage:<6} {count:>8}\n")
        out.write("\nroots with the most setup buffers\n")
        ranked = sorted(roots.items(), key=lambda item: -item[1]["setup buffer"])[:25]
        for root_pin, kinds in ranked:
            pins = leaf_pins(design, root_leaves[root_pin])
            pin_text = " ".join(f"{term}:{count}" for term, count in pins.most_common(4))
            out.write(f"  {kinds['setup buffer']:>6} {kinds['hold buffer']:>5} {root_serves[root_pin]:<26} "
                      f"{root_pin}  leaves {len(root_leaves[root_pin])} ({pin_text})\n")
    if args.listing:
        with open(args.listing, "w") as out:
            out.write("name\tmaster\tkind\tstage\tserves\troot\tslack_ps\troot_slack_at_place_ps\n")
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
