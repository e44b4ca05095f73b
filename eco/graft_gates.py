#!/usr/bin/env python3

import argparse
import re
import sys

# Instance prefixes of the modules that the revision changes (mbr_lane and
# mbr_regs).
CHANGED_MODULES = ("g_lane[", "u_regs.")

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: split_bits(nets) for pin, nets in PIN.findall(body)}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
            for pin, nets in pins.items():
                if is_output(master, pin):
                    for index, net in enumerate(nets):
                        self.driver[net] = (name, pin, index)

    def master(self, name):
        return self.cells[name][0]


def identifier(name):
    name = name.lstrip("\\").strip()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def is_output(master, pin):
    if master.startswith(("DFF", "SDF")):
        return pin in ("QN", "Q")
    if master.startswith("ICG"):
        return pin == "GCLK"
    if master.startswith("fake"):
        return pin.endswith("_out")
    if master.startswith("TIE"):
        return pin in ("H", "L")
    return pin in ("Y", "CON", "SN", "CO")


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake"))


def gate_groups(netlist):
    gate_of = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("ICG"):
            gate_of[pins["GCLK"][0]] = name
    groups = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith(("DFF", "SDF")):
            clock = pins["CLK"][0]
            if clock in gate_of:
                groups.setdefault(gate_of[clock], set()).add(name)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)

    # REGISTER NAMES
    # Synthesis ends a register's name with the kind of cell that it began as
    # ($_DFF_P_ or $_DFFE_PP_), which can differ between the two runs. The
    # new netlist takes the base's name, so that the layout pairs them.
    base_by_stem = {}
    for name, (master, pins) in base.cells.items():
        if master.startswith(("DFF", "SDF")):
            base_by_stem.setdefault(name.split("$")[0], []).append(name)
    renames = {}
    for name, (master, pins) in new.cells.items():
        if not master.startswith(("DFF", "SDF")) or name in base.cells:
            continue
        candidates = base_by_stem.get(name.split("$")[0], [])
        if len(candidates) == 1 and candidates[0] not in new.cells:
            renames[name] = candidates[0]
    for old, name in renames.items():
        new.cells[name] = new.cells.pop(old)
        new.spans[name] = new.spans.pop(old)

    # CLOCK GATE NAMES
    # Gates are numbered in the order synthesis made them. A gate of the new
    # netlist that drives the same registers as a base gate takes that gate's
    # name, so that the layout keeps the gate and the clock tree behind it.
    base_gate = {frozenset(flops): gate for gate, flops in gate_groups(base).items()}
    gate_renames = {}
    for gate, flops in gate_groups(new).items():
        name = base_gate.get(frozenset(flops))
        if name and name != gate:
            gate_renames[gate] = name
    for old, name in gate_renames.items():
        new.cells[f"renamed {name}"] = new.cells.pop(old)
        new.spans[f"renamed {name}"] = new.spans.pop(old)
    for key in [key for key in new.cells if key.startswith("renamed ")]:
        new.cells[key[8:]] = new.cells.pop(key)
        new.spans[key[8:]] = new.spans.pop(key)
    registers_renamed = len(renames)
    renames.update(gate_renames)

    # GROUPS GATED ONLY IN THE BASE
    # Synthesis picks clock gates by its own timing estimate, so a small RTL
    # change can leave an unchanged register group with an enable multiplexer
    # where the base layout has a gate and a clock tree behind it. Such a group
    # takes the base's gate back, with the fan-in cones of its enable and of
    # the registers' data inputs copied from the base netlist. The
    # multiplexers of the new netlist are left without loads.
    new_groups = {frozenset(flops) for flops in gate_groups(new).values()}
    new_gated = set().union(*new_groups) if new_groups else set()
    grafts = {}
    for gate, flops in gate_groups(base).items():
        if frozenset(flops) in new_groups:
            continue
        if flops & new_gated:
            sys.exit(f"graft: group of {gate} is gated otherwise in the new netlist")
        missing = [flop for flop in flops if flop not in new.cells]
        if missing:
            sys.exit(f"graft: {missing[0]} of {gate} is not in the new netlist")
        grafts[gate] = flops
    for gate, flops in gate_groups(new).items():
        if frozenset(flops) not in {frozenset(f) for f in gate_groups(base).values()}:
            sys.exit(f"graft: the new netlist gates a group that the base does not ({gate})")

    # REGISTERS OUTSIDE THE CHANGE
    # The revision changes logic in the lanes and the register file only.
    # Every other register takes its data cone from the base netlist, because
    # the layout update finds a copy of a base cone cell by cell, while it
    # partly rebuilds a cone that synthesis built anew (the replay tag
    # compare, for one) even where the function is the same.
    kept = set()
    for name, (master, pins) in new.cells.items():
        if not master.startswith(("DFF", "SDF")) or name not in base.cells:
            continue
        if name.lstrip("\\").startswith(CHANGED_MODULES):
            continue
        kept.add(name)
    for flops in grafts.values():
        kept -= flops

    # CONES TO COPY
    # Cones end at registers, macros and ports, which both netlists share by
    # name. Tie cells are copied with the cone.
    copied = set()
    leaves = {}
    stack = []
    for gate, flops in grafts.items():
        stack.append(base.cells[gate][1]["ENA"][0])
        stack.append(base.cells[gate][1]["SE"][0])
        stack.extend(base.cells[flop][1]["D"][0] for flop in flops)
    stack.extend(base.cells[flop][1]["D"][0] for flop in kept)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in base.driver:
            leaves[net] = net
            continue
        cell, pin, index = base.driver[net]
        master = base.master(cell)
        if is_register(master):
            if cell not in new.cells:
                sys.exit(f"graft: cone leaf {cell} is not in the new netlist")
            leaves[net] = new.cells[cell][1][pin][index]
            continue
        if cell in copied:
            continue
        copied.add(cell)
        for input_pin, nets in base.cells[cell][1].items():
            if not is_output(master, input_pin):
                stack.extend(nets)

    def mapped(net):
        if net in leaves:
            return leaves[net]
        return identifier("graft_" + net.lstrip("\\").strip())

    # EDITS OF THE NEW NETLIST
    lines = []
    wires = set()
    for cell in sorted(copied) + sorted(grafts):
        master, pins = base.cells[cell]
        connections = []
        for pin, nets in pins.items():
            if cell in grafts and pin == "CLK":
                net = nets[0]
            else:
                net = mapped(nets[0])
                if net.lstrip("\\").startswith("graft_"):
                    wires.add(net)
            connections.append(f"    .{pin}({net})")
        instance = cell if cell in grafts else "graft_" + cell.lstrip(chr(92))
        if cell in grafts and cell in new.cells:
            sys.exit(f"graft: the name {cell} is taken in the new netlist")
        lines.append(f"  {master} {identifier(instance)} (\n" + ",\n".join(connections) + "\n  );\n")

    edits = {}
    for old, name in renames.items():
        edits[name] = (old, None, None)
    for gate, flops in grafts.items():
        gated_clock = mapped(base.cells[gate][1]["GCLK"][0])
        wires.add(gated_clock)
        for flop in flops:
            old = edits.get(flop, (flop, None, None))[0]
            edits[flop] = (old, gated_clock, mapped(base.cells[flop][1]["D"][0]))
    for flop in kept:
        old = edits.get(flop, (flop, None, None))[0]
        edits[flop] = (old, None, mapped(base.cells[flop][1]["D"][0]))

    pieces = []
    cursor = 0
    for flop in sorted(edits, key=lambda name: new.spans[name][0]):
        old, gated_clock, data = edits[flop]
        start, end = new.spans[flop]
        body = new.text[start:end]
        if old != flop:
            body = body.replace(old + " ", identifier(flop), 1)
        if gated_clock:
            body = re.sub(r"\.CLK\([^()]*\)", f".CLK({gated_clock})", body)
        if data:
            body = re.sub(r"\.D\([^()]*\)", lambda match: f".D({data})", body)
        pieces.append(new.text[cursor:start])
        pieces.append(body)
        cursor = end
    pieces.append(new.text[cursor:])
    text = "".join(pieces)

    declarations = "".join(f"  wire {wire};\n" for wire in sorted(wires))
    first = INSTANCE.search(text).start()
    text = text[:first] + declarations + text[first:]
    position = text.rindex("endmodule")
    text = text[:position] + "".join(lines) + text[position:]
    with open(args.out, "w") as stream:
        stream.write(text)
    flop_count = sum(len(flops) for flops in grafts.values())
    print(f"graft: {registers_renamed} registers and {len(renames) - registers_renamed} clock gates renamed, {len(grafts)} clock gates for {flop_count} registers, "
          f"{len(kept)} registers outside the change, {len(copied)} cells copied")


if __name__ == "__main__":
    main()
