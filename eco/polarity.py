#!/usr/bin/env python3

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import graft_gates as graft

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# The layout writes one instance per statement with the pins on the lines
# below; the rewritten instances have two leading spaces.
INSTANCE = re.compile(r"^\s+(\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.M | re.S)


# CELL FUNCTIONS
def read_functions(platform):
    functions = {}
    inputs = {}
    for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            functions[match.group(1)] = {}
            inputs[match.group(1)] = []
            for pin, attributes in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", attributes)
                if function:
                    functions[match.group(1)][pin] = function.group(1)
                elif re.search(r"direction\s*:\s*\"?input", attributes):
                    inputs[match.group(1)].append(pin)
    return functions, inputs


class Library:
    def __init__(self, platform):
        self.functions, self.inputs = read_functions(platform)
        self.compiled = {}

    def evaluate(self, master, values):
        if master not in self.compiled:
            compiled = {}
            for pin, function in self.functions[master].items():
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: f"v['{match.group(1)}']", expression)
                compiled[pin] = compile(expression, master, "eval")
            self.compiled[master] = compiled
        return {pin: eval(code, {}, {"v": values}) & MASK for pin, code in self.compiled[master].items()}


class LayoutNetlist(graft.Netlist):
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: graft.split_bits(nets) for pin, nets in graft.PIN.findall(body)}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
            for pin, nets in pins.items():
                if graft.is_output(master, pin):
                    for index, net in enumerate(nets):
                        self.driver[net] = (name, pin, index)


def kind(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", master)


def flavour(master):
    return master[master.index("_ASAP7"):] if "_ASAP7" in master else "_ASAP7_75t_R"


def is_wire(master):
    return kind(master) in ("INV", "BUF", "HB1", "HB2", "HB3", "HB4")


def is_parity(master):
    return kind(master) in ("XOR2", "XNOR2")


def clean(name):
    return name.lstrip("\\").strip()


def token(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


# SIMULATION
# Registers, macros and ports take random words by name, so that two
# netlists of the design see the same values.
def cut_value(key):
    return random.Random(key).getrandbits(WIDTH)


def simulate(netlist, library):
    value = {}
    for name, (master, pins) in netlist.cells.items():
        if graft.is_register(master):
            for pin, nets in pins.items():
                if graft.is_output(master, pin):
                    for index, net in enumerate(nets):
                        value[net] = cut_value(f"{clean(name)}/{pin}/{index}")
        elif master.startswith("TIEHI"):
            value[pins["H"][0]] = MASK
        elif master.startswith("TIELO"):
            value[pins["L"][0]] = 0
    readers = collections.defaultdict(list)
    waiting = {}
    ready = []
    for name, (master, pins) in netlist.cells.items():
        if graft.is_register(master) or master.startswith("TIE") or master not in library.functions:
            continue
        count = 0
        for pin in library.inputs[master]:
            net = pins[pin][0]
            if net not in value and net in netlist.driver:
                readers[net].append(name)
                count += 1
        waiting[name] = count
        if count == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        values = {}
        for pin in library.inputs[master]:
            net = pins[pin][0]
            if net not in value:
                value[net] = cut_value("port/" + clean(net))
            values[pin] = value[net]
        for pin, result in library.evaluate(master, values).items():
            if pin in pins:
                net = pins[pin][0]
                value[net] = result
                for reader in readers.pop(net, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    return value


def sink_pins(netlist):
    for name, (master, pins) in netlist.cells.items():
        if graft.is_register(master):
            for pin, nets in pins.items():
                if not graft.is_output(master, pin) and pin not in ("CLK", "clk"):
                    for index, net in enumerate(nets):
                        yield (clean(name), pin, index), net


# FORMS OF A GATE
# Every new gate may take one of these forms. Form 1 is the dual cell with
# all inputs and the output inverted, form 2 the inverting twin, form 3 the
# twin of the dual. A pin map names, for each pin of the other cell, the pin
# of the gate whose signal it takes (AO32 becomes OA33 with B3 on B2).
DUALS = {
    "AND2": ("OR2x2", None), "AND3": ("OR3x1", None), "AND4": ("OR4x1", None), "AND5": ("OR5x1", None),
    "OR2": ("AND2x2", None), "OR3": ("AND3x1", None), "OR4": ("AND4x1", None), "OR5": ("AND5x1", None),
    "AO21": ("OA21x2", None), "OA21": ("AO21x1", None),
    "AO22": ("OA22x2", None), "OA22": ("AO22x1", None),
    "AO211": ("OA211x2", None), "OA211": ("AO211x2", None),
    "AO221": ("OA221x2", None), "OA221": ("AO221x1", None),
    "AO222": ("OA222x2", None), "OA222": ("AO222x2", None),
    "AO33": ("OA33x2", None), "OA33": ("AO33x2", None),
    "AO331": ("OA331x1", {"C1": "C"}), "OA331": ("AO331x1", {"C": "C1"}),
    "AO332": ("OA332x1", None), "OA332": ("AO332x1", None),
    "AO333": ("OA333x1", None), "OA333": ("AO333x1", None),
    "AO31": ("OA31x2", {"B1": "B"}), "OA31": ("AO31x2", {"B": "B1"}),
    "AO32": ("OA33x2", {"B3": "B2"}),
    "NAND2": ("NOR2x1", None), "NOR2": ("NAND2x1", None),
    "NAND3": ("NOR3x1", None), "NOR3": ("NAND3x1", None),
    "AOI21": ("OAI21x1", None), "OAI21": ("AOI21x1", None),
    "AOI22": ("OAI22x1", None), "OAI22": ("AOI22x1", None),
    "FA": ("FAx1", None), "MAJ": ("MAJx2", None),
}
TWINS = {
    "AND2": "NAND2x1", "AND3": "NAND3x1", "OR2": "NOR2x1", "OR3": "NOR3x1",
    "NAND2": "AND2x2", "NAND3": "AND3x1", "NOR2": "OR2x2", "NOR3": "OR3x1",
    "AO21": "AOI21x1", "AOI21": "AO21x1", "OA21": "OAI21x1", "OAI21": "OA21x2",
    "AO22": "AOI22x1", "AOI22": "AO22x1", "OA22": "OAI22x1", "OAI22": "OA22x2",
    "AO211": "AOI211x1", "AOI211": "AO211x2", "AO221": "AOI221x1", "AOI221": "AO221x1",
}


def forms(master, library):
    result = [(0, master, None, 0, 0)]
    if is_parity(master):
        return result + [(2, master, None, 0, 1)]

    def cell(name):
        for candidate in (name + flavour(master), name + "_ASAP7_75t_R"):
            if candidate in library.functions:
                return candidate
        return None

    if kind(master) in DUALS:
        dual, pin_map = DUALS[kind(master)]
        dual_cell = cell(dual)
        if dual_cell:
            result.append((1, dual_cell, pin_map, 1, 1))
            twin = TWINS.get(kind(dual_cell))
            if twin and cell(twin) and not pin_map:
                result.append((3, cell(twin), None, 1, 0))
    if kind(master) in TWINS and cell(TWINS[kind(master)]):
        result.append((2, cell(TWINS[kind(master)]), None, 0, 1))
    return result


def check_forms(library):
    generator = random.Random(1)
    for master in library.functions:
        if not master.endswith("_ASAP7_75t_R"):
            continue
        for _, other, pin_map, invert_in, invert_out in forms(master, library)[1:]:
            if is_parity(master):
                continue
            values = {pin: generator.getrandbits(WIDTH) for pin in library.inputs[master]}
            feed = {pin: values[(pin_map or {}).get(pin, pin)] ^ (MASK if invert_in else 0)
                    for pin in library.inputs[other]}
            result = library.evaluate(other, feed)
            for pin, expected in library.evaluate(master, values).items():
                if result[pin] != expected ^ (MASK if invert_out else 0):
                    sys.exit(f"polarity: {other} is no form of {master}")


# CHOICE OF FORMS
# Each signal that a cell reads in a polarity that no kept cell and no new
# gate drives costs an inverter. The forms of the new gates are chosen by
# annealing over single changes, seeded so that a run repeats.
class Choice:
    def __init__(self, netlist, library, added):
        self.netlist = netlist
        self.library = library
        self.added = added
        self.value = simulate(netlist, library)
        self.gates = {name for name in added if name in netlist.cells
                      and netlist.master(name) in library.functions
                      and not is_wire(netlist.master(name))
                      and not netlist.master(name).startswith("TIE")
                      and not graft.is_register(netlist.master(name))}
        # Kept nets behind a new gate may change with it, so only those
        # before the new gates can stand in for a polarity.
        behind = set()
        readers = collections.defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if graft.is_register(master):
                continue
            for pin, nets in pins.items():
                if not graft.is_output(master, pin):
                    for net in nets:
                        readers[net].append(name)
        stack = list(added)
        while stack:
            cell = stack.pop()
            if cell in behind or cell not in netlist.cells:
                continue
            behind.add(cell)
            master, pins = netlist.cells[cell]
            for pin, nets in pins.items():
                if graft.is_output(master, pin):
                    for net in nets:
                        stack.extend(readers.get(net, ()))
        # Random words only guide the choice. A polarity that a kept net seems
        # to carry still gets an inverter in the netlist, and the update, whose
        # solver proves the pairing, drops it where the layout has that net.
        self.kept = {self.value[net] for net, (cell, pin, index) in netlist.driver.items()
                     if cell not in behind and net in self.value}
        self.options = {gate: forms(netlist.master(gate), library) for gate in self.gates}
        self.form = {gate: self.options[gate][0] for gate in self.gates}
        self.inputs = {}
        for gate in self.gates:
            master, pins = netlist.cells[gate]
            self.inputs[gate] = [(pin, *self.root(pins[pin][0])) for pin in library.inputs[master]]
        self.demands = collections.defaultdict(collections.Counter)
        for gate in self.gates:
            self.count(gate, 1)
        for name, (master, pins) in netlist.cells.items():
            if name in self.gates or (name in added and is_wire(master)) or master.startswith("TIE"):
                continue
            for pin, nets in pins.items():
                if graft.is_output(master, pin) or pin in ("CLK", "clk"):
                    continue
                for bit in nets:
                    net, parity = self.root(bit)
                    if net != bit or self.is_new(net):
                        self.demands[net][parity] += 1

    def root(self, net):
        parity = 0
        while net in self.netlist.driver:
            cell = self.netlist.driver[net][0]
            master = self.netlist.master(cell)
            if cell not in self.added or not is_wire(master):
                break
            parity ^= kind(master) == "INV"
            net = self.netlist.cells[cell][1]["A"][0]
        return net, parity

    def is_new(self, net):
        driver = self.netlist.driver.get(net)
        return bool(driver) and driver[0] in self.gates

    def produced(self, net):
        return self.form[self.netlist.driver[net][0]][4] if self.is_new(net) else 0

    def count(self, gate, step):
        if is_parity(self.netlist.master(gate)):
            return
        for pin, net, parity in self.inputs[gate]:
            self.demands[net][parity ^ self.form[gate][3]] += step

    def cost(self, net):
        total = 0
        for polarity, count in self.demands[net].items():
            if not count or polarity == self.produced(net):
                continue
            signal = self.value.get(net)
            if signal is None or signal ^ (MASK if polarity else 0) not in self.kept:
                total += 1
        return total

    def total(self):
        return sum(self.cost(net) for net in list(self.demands))

    def change(self, gate, form):
        self.count(gate, -1)
        self.form[gate] = form
        self.count(gate, 1)

    def anneal(self, seed, sweeps):
        generator = random.Random(seed)
        gates = sorted(self.gates)
        if not gates:
            return
        touched = {}
        for gate in gates:
            master, pins = self.netlist.cells[gate]
            outputs = [nets[0] for pin, nets in pins.items() if graft.is_output(master, pin)]
            touched[gate] = {net for pin, net, parity in self.inputs[gate]} | set(outputs)
        current = self.total()
        best, best_form = current, dict(self.form)
        steps = sweeps * len(gates)
        for step in range(steps):
            temperature = 1.5 * (1 - step / steps) + 0.01
            gate = generator.choice(gates)
            others = [form for form in self.options[gate] if form != self.form[gate]]
            if not others:
                continue
            form = generator.choice(others)
            before = sum(self.cost(net) for net in touched[gate])
            previous = self.form[gate]
            self.change(gate, form)
            delta = sum(self.cost(net) for net in touched[gate]) - before
            if delta <= 0 or generator.random() < pow(2.718, -delta / temperature):
                current += delta
                if current < best:
                    best, best_form = current, dict(self.form)
            else:
                self.change(gate, previous)
        for gate in gates:
            if self.form[gate] != best_form[gate]:
                self.change(gate, best_form[gate])


# REWRITE
# Cells that eco/counter_cells.py wrote gate by gate, in the polarities at
# hand, keep their forms.
HAND_BUILT = "early_count_"


# DRIVE
# A new gate that drives a wide register group (32 cache entries) gets the
# twice stronger size of its kind, as an AND2x2 has, so that the layout
# update needs no buffer for the load.
STRONG_FANOUT = 16


def stronger(master, library):
    candidate = re.sub(r"x1(_ASAP7)", r"x2\1", master)
    return candidate if candidate != master and candidate in library.functions else master


def rewrite(choice):
    netlist = choice.netlist
    inverter_of = {}
    for name in choice.added:
        master, pins = netlist.cells[name]
        if kind(master) == "INV":
            inverter_of.setdefault(pins["A"][0], pins["Y"][0])
    inverters = []

    def net_for(net, polarity):
        if polarity == choice.produced(net):
            return net
        if net not in inverter_of:
            driver = netlist.driver.get(net)
            master = "INVx1" + flavour(netlist.master(driver[0]) if driver else "")
            output = f"polarity_net_{len(inverters)}"
            inverters.append((f"polarity_inverter_{len(inverters)}", master, net, output))
            inverter_of[net] = output
        return inverter_of[net]

    fanout = collections.Counter()
    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            if not graft.is_output(master, pin):
                fanout.update(nets)

    edits = {}
    for gate in sorted(choice.gates):
        master, pins = netlist.cells[gate]
        _, other, pin_map, invert_in, invert_out = choice.form[gate]
        connections = {}
        if is_parity(master):
            flips = invert_out
            for pin, net, parity in choice.inputs[gate]:
                flips ^= parity ^ choice.produced(net)
                connections[pin] = net
            if flips:
                other = master.replace(kind(master), "XNOR2" if kind(master) == "XOR2" else "XOR2", 1)
        else:
            roots = {pin: (net, parity) for pin, net, parity in choice.inputs[gate]}
            for pin in choice.library.inputs[other]:
                net, parity = roots[(pin_map or {}).get(pin, pin)]
                connections[pin] = net_for(net, parity ^ invert_in)
        for pin, nets in pins.items():
            if graft.is_output(master, pin):
                connections[pin] = nets[0]
                if fanout[nets[0]] >= STRONG_FANOUT:
                    other = stronger(other, choice.library)
        edits[gate] = (other, connections)

    # Cells that stay read the polarity that they read before.
    for name, (master, pins) in netlist.cells.items():
        if name in edits or (name in choice.added and is_wire(master)) or master.startswith("TIE"):
            continue
        changed = False
        connections = {}
        for pin, nets in pins.items():
            if graft.is_output(master, pin) or pin in ("CLK", "clk"):
                connections[pin] = nets
                continue
            targets = []
            for bit in nets:
                net, parity = choice.root(bit)
                target = net_for(net, parity) if choice.is_new(net) else bit
                changed |= target != bit
                targets.append(target)
            connections[pin] = targets
        if changed:
            edits[name] = (master, connections)

    def connection(nets):
        if isinstance(nets, str):
            return token(nets)
        if len(nets) == 1:
            return token(nets[0])
        return "{" + ", ".join(token(net) for net in nets) + "}"

    pieces = []
    cursor = 0
    for name in sorted(edits, key=lambda cell: netlist.spans[cell][0]):
        start, end = netlist.spans[name]
        other, connections = edits[name]
        body = ",\n".join(f"    .{pin}({connection(nets)})" for pin, nets in connections.items())
        pieces.append(netlist.text[cursor:start])
        pieces.append(f"  {other} {token(name)} (\n{body}\n  );\n")
        cursor = end
    pieces.append(netlist.text[cursor:])
    text = "".join(pieces)
    first = INSTANCE.search(text).start()
    text = text[:first] + "".join(f"  wire {output};\n" for _, _, _, output in inverters) + text[first:]
    position = text.rindex("endmodule")
    cells = "".join(f"  {master} {name} (\n    .A({token(source)}),\n    .Y({output})\n  );\n"
                    for name, master, source, output in inverters)
    return text[:position] + cells + text[position:], len(edits), len(inverters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist after the layout update")
    parser.add_argument("--added", required=True, help="names of the cells that the update added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--sweeps", type=int, default=200)
    parser.add_argument("--distrust", action="append", default=[],
                        help="netlist of a trial update of an earlier answer")
    parser.add_argument("--distrust-added", action="append", default=[],
                        help="cells that that trial update added")
    args = parser.parse_args()

    library = Library(os.environ["PLATFORM_DIR"])
    check_forms(library)
    netlist = LayoutNetlist(args.netlist)
    added = {clean(line).replace("\\[", "[").replace("\\]", "]") for line in open(args.added) if line.strip()}
    added = {name for name in netlist.cells if clean(name) in added and not clean(name).startswith(HAND_BUILT)}
    choice = Choice(netlist, library, added)
    # Polarities that a random-word match took for kept nets, but for which
    # a trial update of an earlier answer still had to add an inverter.
    distrusted = set()
    for trial, trial_added in zip(args.distrust, args.distrust_added):
        later = LayoutNetlist(trial)
        names = {clean(line).replace("\\[", "[").replace("\\]", "]") for line in open(trial_added) if line.strip()}
        values = simulate(later, library)
        for name, (master, pins) in later.cells.items():
            if clean(name) in names and kind(master) == "INV" and pins["Y"][0] in values:
                distrusted.add(values[pins["Y"][0]])
    choice.kept -= distrusted
    if distrusted:
        print(f"polarity: {len(distrusted)} polarities that trial updates still had to invert are not taken as kept")
    before = choice.total()
    choice.anneal(args.seed, args.sweeps)
    after = choice.total()
    text, edited, inverters = rewrite(choice)
    with open(args.out, "w") as stream:
        stream.write(text)

    # Every register, macro and port input must see the same signal as before.
    result = LayoutNetlist(args.out)
    old = simulate(netlist, library)
    new = simulate(result, library)
    old_sinks = dict(sink_pins(netlist))
    new_sinks = dict(sink_pins(result))
    differ = [key for key, net in old_sinks.items() if key not in new_sinks or old.get(net) != new.get(new_sinks[key])]
    if differ:
        sys.exit(f"polarity: {len(differ)} inputs changed, such as {differ[0]}")
    changed = sum(1 for form in choice.form.values() if form[0])
    print(f"polarity: {len(choice.gates)} new gates, inverters needed {before} before and {after} after, "
          f"{changed} gates take another form, {edited} cells rewired, {inverters} inverters written")


if __name__ == "__main__":
    main()
