#!/usr/bin/env python3
import argparse
import fractions
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Arcs are read at this slew on every pin unless told otherwise. It is about
# the edge of the SDC's driving cell (BUFx2) into a port buffer at SS, which
# is how sign-off drove the ports.
DEFAULT_SLEW_PS = 20.0

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TRANSITIONS = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}
INPUT_CHECKS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
# Timing types that the model may carry and that no port budget judges
PASSED_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

# The model's late clock-to-output arcs come out up to 1 ps above the timer's
# arrival. The derate moves each port figure by at least 5% of the clock
# tree, about 8 ps at FF, so a model without it stands out.
FIGURE_TOLERANCE_PS = 2.0
FIGURE_CHECKS = ("setup", "hold", "early", "late")
SHOWN_FIGURE_FAULTS = 10


class Unparsed(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: unreadable text '{text[position:position + 20]}'")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word.startswith("\\")):
            yield word, line
        line += word.count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    tokens = list(liberty_tokens(path.read_text(errors="replace")))
    tokens.append((None, tokens[-1][1] if tokens else 0))
    position = 0

    def take(expected=None):
        nonlocal position
        word, line = tokens[position]
        if word is None:
            raise Unparsed("the file ends inside a group")
        if expected is not None and word != expected:
            raise Unparsed(f"line {line}: expected '{expected}', found '{word}'")
        position += 1
        return word, line

    def body(group):
        while tokens[position][0] != "}":
            name, line = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise Unparsed(f"line {line}: '{name}' where a statement should start")
            following, _ = take()
            if following == ":":
                value, _ = take()
                take(";")
                group.simple[name] = unquote(value)
            elif following == "(":
                arguments = []
                while tokens[position][0] != ")":
                    word, _ = take()
                    if word != ",":
                        arguments.append(unquote(word))
                take(")")
                if tokens[position][0] == "{":
                    take("{")
                    child = Group(name, arguments, line)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise Unparsed(f"line {line}: '{name} {following}' is neither an attribute nor a group")

    top = Group("file", [], 0)
    while tokens[position][0] is not None:
        name, line = take()
        take("(")
        arguments = []
        while tokens[position][0] != ")":
            word, _ = take()
            if word != ",":
                arguments.append(unquote(word))
        take(")")
        take("{")
        child = Group(name, arguments, line)
        body(child)
        take("}")
        top.groups.append(child)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise Unparsed("the file must hold exactly one library group")
    return libraries[0]


def numbers(text, line):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unparsed(f"line {line}: '{text}' is not a list of numbers")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    if high <= low:
        raise Unparsed(f"index {axis} does not rise")
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Model:
    def __init__(self, library):
        self.name = library.arguments[0] if library.arguments else "?"
        time_unit = library.simple.get("time_unit", "1ns")
        if time_unit not in TIME_UNITS:
            raise Unparsed(f"time_unit {time_unit} is not read")
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        if len(load_unit) != 2 or load_unit[1].lower() not in CAPACITANCE_UNITS:
            raise Unparsed(f"capacitive_load_unit {load_unit} is not read")
        self.capacitance_scale = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.arguments[0]] = template
        self.bus_types = {}
        for bus_type in library.children("type"):
            ends = (int(bus_type.simple["bit_from"]), int(bus_type.simple["bit_to"]))
            self.bus_types[bus_type.arguments[0]] = ends
        cells = library.children("cell")
        if len(cells) != 1:
            raise Unparsed(f"the library holds {len(cells)} cells, not one")
        self.cell = cells[0].arguments[0]
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                for name in group.arguments:
                    self.add_pin(name, group, {})
            elif group.kind == "bus":
                self.add_bus(group)
            elif group.kind not in ("pg_pin", "leakage_power", "internal_power"):
                raise Unparsed(f"line {group.line}: group {group.kind} in the cell is not read")

    def add_bus(self, bus):
        inherited = {key: value for key, value in bus.simple.items() if key in ("direction", "capacitance")}
        members = bus.children("pin")
        if members and bus.children("timing"):
            raise Unparsed(f"line {bus.line}: bus {bus.arguments[0]} has arcs of its own beside its pins")
        if members:
            for member in members:
                for name in member.arguments:
                    self.add_pin(name, member, inherited)
            return
        bus_type = bus.simple.get("bus_type")
        if bus_type not in self.bus_types:
            raise Unparsed(f"line {bus.line}: bus {bus.arguments[0]} has no pins and no known bus_type")
        first, last = self.bus_types[bus_type]
        for bit in range(min(first, last), max(first, last) + 1):
            self.add_pin(f"{bus.arguments[0]}[{bit}]", bus, inherited)

    def add_pin(self, name, group, inherited):
        direction = group.simple.get("direction", inherited.get("direction"))
        if direction not in ("input", "output", "inout"):
            raise Unparsed(f"line {group.line}: pin {name} has no direction")
        self.pins[name] = {"direction": direction, "group": group,
                           "clock": group.simple.get("clock") == "true",
                           "capacitance": float(group.simple.get("capacitance", inherited.get("capacitance", 0)))}

    def table(self, table, slew, load):
        if table.arguments and table.arguments[0] == "scalar":
            template_variables = []
        else:
            template = self.templates.get(table.arguments[0] if table.arguments else None)
            if template is None:
                raise Unparsed(f"line {table.line}: table template {table.arguments} is not defined")
            template_variables = [template.simple[key] for key in ("variable_1", "variable_2") if key in template.simple]
        axes = []
        for number, variable in enumerate(template_variables, 1):
            source = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not source:
                raise Unparsed(f"line {table.line}: no index_{number} for {variable}")
            if variable in TRANSITIONS:
                point = slew / self.time_scale
            elif variable == "total_output_net_capacitance":
                point = load / self.capacitance_scale
            else:
                raise Unparsed(f"line {table.line}: table variable {variable} is not read")
            axes.append((numbers(source[0][0], table.line), point))
        rows = [numbers(row, table.line) for row in table.complex.get("values", [[]])[0]]
        if not rows:
            raise Unparsed(f"line {table.line}: table without values")
        if not axes:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise Unparsed(f"line {table.line}: a scalar table holds {rows}")
            return rows[0][0] * self.time_scale
        if len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
                raise Unparsed(f"line {table.line}: {len(rows[0])} values for {len(axes[0][0])} index points")
            return interpolate(axes[0][0], rows[0], axes[0][1]) * self.time_scale
        if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
            raise Unparsed(f"line {table.line}: the values do not fit the index")
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1]) * self.time_scale

    def arcs(self, name, slew, load):
        """Each timing group of a pin as (related clock, timing type, figures by table)."""
        found = []
        for timing in self.pins[name]["group"].children("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            related = timing.simple.get("related_pin", "").split()
            figures = {table.kind: self.table(table, slew, load) for table in timing.groups
                       if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            if kind not in INPUT_CHECKS and kind not in PASSED_TYPES and kind != "rising_edge":
                raise Unparsed(f"line {timing.line}: pin {name} has a {kind} arc, which no budget here judges")
            if kind not in PASSED_TYPES and len(related) != 1:
                raise Unparsed(f"line {timing.line}: pin {name} has a {kind} arc related to {related or 'nothing'}")
            if not figures:
                raise Unparsed(f"line {timing.line}: pin {name} has a {kind} arc without delay or constraint tables")
            for related_pin in related or [None]:
                found.append((related_pin, kind, figures))
        return found


# CONSTRAINTS
class Constraints:
    def __init__(self, path):
        self.clocks = {}
        self.uncertainty = {}
        self.groups = {}
        self.loads = []
        self.derates = {"early": 1.0, "late": 1.0}
        self.variables = {}
        label = None
        blocks = 0
        previous = ""
        lines = path.read_text().splitlines()
        number = 0
        while number < len(lines):
            start = number + 1
            text = lines[number]
            while text.rstrip().endswith("\\") and number + 1 < len(lines):
                number += 1
                text = text.rstrip()[:-1] + " " + lines[number]
            number += 1
            text = text.strip()
            if text.startswith("#"):
                comment = text.lstrip("# ").strip()
                if comment and not comment.isupper() and not previous.startswith("#"):
                    label = comment
            previous = text
            if not text or text.startswith("#"):
                continue
            if re.fullmatch(r"if \{.*\} \{", text):
                blocks += 1
                continue
            if text == "}":
                if not blocks:
                    raise Unparsed(f"{path.name} line {start}: '}}' without an open block")
                blocks -= 1
                continue
            try:
                self.command(tcl_words(text), label)
            except Unparsed as fault:
                raise Unparsed(f"{path.name} line {start}: {fault}")
        if blocks:
            raise Unparsed(f"{path.name} ends inside a block")
        if not self.clocks:
            raise Unparsed(f"{path.name} creates no clock")

    def value(self, word):
        if word.startswith("$"):
            if word[1:] not in self.variables:
                raise Unparsed(f"{word} is not set")
            return self.variables[word[1:]]
        if word.startswith("[") and word.endswith("]"):
            return self.bracket(tcl_words(word[1:-1]))
        try:
            return float(word)
        except ValueError:
            return word

    def bracket(self, words):
        command, arguments = words[0], words[1:]
        if command == "expr" and len(arguments) == 1:
            expression = re.sub(r"\$(\w+)", lambda match: repr(self.number(self.value(match.group(0)))),
                                unbrace(arguments[0]))
            if not re.fullmatch(r"[\d.\s+*/()-]+", expression):
                raise Unparsed(f"expr {{{arguments[0]}}} is not plain arithmetic")
            return float(eval(expression))
        if command == "get_ports":
            direction = None
            if arguments[:1] == ["-filter"]:
                match = re.fullmatch(r'"direction == (input|output)"', arguments[1])
                if not match:
                    raise Unparsed(f"get_ports -filter {arguments[1]} is not read")
                direction = match.group(1)
                arguments = arguments[2:]
            if len(arguments) != 1:
                raise Unparsed(f"get_ports {' '.join(arguments)} is not read")
            return ("ports", tuple(unbrace(arguments[0]).split()), direction)
        if command == "all_inputs" and not arguments:
            return ("ports", ("*",), "input")
        if command == "all_outputs" and not arguments:
            return ("ports", ("*",), "output")
        if command == "all_clocks" and not arguments:
            return ("clocks", tuple(self.clocks))
        if command == "get_clocks" and len(arguments) == 1:
            return ("clocks", tuple(unbrace(arguments[0]).split()))
        if command == "at_mean_arrival" and len(arguments) == 1:
            return ("reference", arguments[0])
        if command in ("get_lib_cells", "file", "info"):
            return ("other",)
        raise Unparsed(f"[{' '.join(words)}] is not read")

    def number(self, value):
        if not isinstance(value, float):
            raise Unparsed(f"'{value}' is not a number")
        return value

    def command(self, words, label):
        command = words[0]
        if command in ("set_case_analysis", "set_driving_cell", "source", "set_propagated_clock"):
            return
        if command == "set_timing_derate":
            if len(words) == 3 and words[1] in ("-early", "-late"):
                self.derates[words[1][1:]] = self.number(self.value(words[2]))
            elif not words[-1].startswith(("$", "[")):
                raise Unparsed(f"set_timing_derate {' '.join(words[1:])} is not read")
            return
        if command == "set" and len(words) == 3:
            self.variables[words[1]] = self.value(words[2])
            return
        if command == "create_clock":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            if set(options) != {"-name", "-period"} or len(words) != 6:
                raise Unparsed(f"create_clock with {' '.join(words[1:])} is not read")
            self.clocks[options["-name"]] = self.number(self.value(options["-period"]))
            return
        if command == "set_clock_uncertainty" and len(words) == 4 and words[1] in ("-setup", "-hold"):
            target = self.value(words[3])
            clocks = target[1] if isinstance(target, tuple) and target[0] == "clocks" else (words[3],)
            for clock in clocks:
                self.uncertainty[(clock, words[1][1:])] = self.number(self.value(words[2]))
            return
        if command == "set_load" and len(words) == 3:
            target = self.value(words[2])
            if not (isinstance(target, tuple) and target[0] == "ports"):
                raise Unparsed(f"set_load on {words[2]} is not read")
            self.loads.append((target, self.number(self.value(words[1]))))
            return
        if command in ("set_input_delay", "set_output_delay"):
            self.delay(command, words[1:], label)
            return
        raise Unparsed(f"'{command}' is not read, and may change the port budgets")

    def delay(self, command, words, label):
        clock = side = None
        expanded = []
        for word in words:
            if word.startswith("{*}"):
                reference = self.value(word[3:])
                if not (isinstance(reference, tuple) and reference[0] == "reference"):
                    raise Unparsed(f"{word} is not a clock reference")
                expanded += ["-clock", reference[1]]
            else:
                expanded.append(word)
        rest = []
        index = 0
        while index < len(expanded):
            word = expanded[index]
            if word == "-clock":
                clock = expanded[index + 1]
                index += 2
                continue
            if word in ("-max", "-min"):
                side = word[1:]
            elif word == "-add_delay":
                raise Unparsed("-add_delay gives a port two budgets, which is not read")
            else:
                rest.append(word)
            index += 1
        if clock is None or len(rest) != 2:
            raise Unparsed(f"{command} {' '.join(words)} is not read")
        if clock not in self.clocks:
            raise Unparsed(f"{command} names clock {clock}, which is not created")
        value = self.number(self.value(rest[0]))
        target = self.value(rest[1])
        if not (isinstance(target, tuple) and target[0] == "ports"):
            raise Unparsed(f"{command} on {rest[1]} is not read")
        kind = "input" if command == "set_input_delay" else "output"
        key = (label or rest[1], kind, target)
        group = self.groups.setdefault(key, {"label": label or rest[1], "kind": kind, "target": target,
                                             "clock": clock, "max": None, "min": None})
        if group["clock"] != clock:
            raise Unparsed(f"{command} on {rest[1]} names {clock} and {group['clock']}")
        for edge in ([side] if side else ["max", "min"]):
            group[edge] = value

    def load(self, port, direction):
        found = 0.0
        for target, value in self.loads:
            if selects(target, port, direction):
                found = value
        return found


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text.startswith("{*}", position):
            position += 3
        braces = brackets = 0
        quoted = False
        while position < len(text):
            character = text[position]
            if braces:
                braces += {"{": 1, "}": -1}.get(character, 0)
            elif character == '"':
                quoted = not quoted
            elif character == "{" and not quoted:
                braces += 1
            elif character == "[":
                brackets += 1
            elif character == "]":
                brackets -= 1
            elif character.isspace() and not quoted and not brackets:
                break
            position += 1
        if quoted or braces or brackets:
            raise Unparsed(f"unbalanced quotes or brackets in '{text}'")
        words.append(text[start:position])
    if not words:
        raise Unparsed("an empty command")
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def selects(target, port, direction):
    _, patterns, wanted = target
    if wanted and wanted != direction:
        return False
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), port) for pattern in patterns)


# WINDOWS BETWEEN CLOCKS
def windows(launch_period, capture_period):
    """Tightest setup and hold separations between rising edges, both clocks
    rising at time 0, as the timer takes them."""
    launch = fractions.Fraction(launch_period).limit_denominator(10000)
    capture = fractions.Fraction(capture_period).limit_denominator(10000)
    denominator = math.lcm(launch.denominator, capture.denominator)
    whole = math.lcm(int(launch * denominator), int(capture * denominator))
    edges = whole // int(launch * denominator)
    if edges > 10000:
        raise Unparsed(f"periods {launch_period} and {capture_period} share no edge within 10,000 cycles")
    setup, hold = None, None
    for number in range(edges):
        start = number * launch
        capture_edge = (math.floor(start / capture) + 1) * capture
        setup = capture_edge - start if setup is None else min(setup, capture_edge - start)
        hold_edge = capture_edge - capture - start
        hold = hold_edge if hold is None else max(hold, hold_edge)
    return float(setup), float(hold)


# JUDGEMENT
def reference_arrivals(path, model, slew, clocks):
    """Early and late clock arrival at the register that each clock's budgets
    count from, and the model's own figures of the clock pin."""
    if not path.is_file():
        raise SystemExit(f"liberty_ports: {path} does not exist")
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 3:
                raise ValueError
            arrivals[fields[0]] = {"early": float(fields[1]), "late": float(fields[2])}
        except ValueError:
            raise SystemExit(f"liberty_ports: {path} line {number}: '{line}' is not 'CLOCK EARLY_PS LATE_PS'")
    figures = {}
    for clock in clocks:
        if clock not in model.pins or not model.pins[clock]["clock"]:
            raise SystemExit(f"liberty_ports: FAIL clock {clock} of the constraints is no clock pin of the model")
        if clock not in arrivals:
            raise SystemExit(f"liberty_ports: FAIL {path} gives no arrival for clock {clock}")
        tree = dict(arrivals[clock])
        for related, kind, tables in model.arcs(clock, slew, 0.0):
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                tree[kind[:3]] = tables["cell_rise"]
            if kind == "minimum_period":
                tree["period"] = max(tables.values())
        if "min" not in tree or "max" not in tree:
            raise SystemExit(f"liberty_ports: FAIL the model gives clock {clock} no clock tree latency")
        tree["capacitance"] = model.pins[clock]["capacitance"] * model.capacitance_scale
        figures[clock] = tree
    return figures


def judge(model, constraints, clocks, slew):
    rows = []
    covered = set()
    for group in constraints.groups.values():
        if group["max"] is None or group["min"] is None:
            raise SystemExit(f"liberty_ports: FAIL {group['label']} has no -max or no -min delay")
        ports = sorted(name for name, pin in model.pins.items()
                       if pin["direction"] == group["kind"] and selects(group["target"], name, pin["direction"]))
        covered.update(ports)
        worst = {}
        timed = set()
        for port in ports:
            # The model's load index counts the port's own pin capacitance,
            # as a top's timer does, so the constraints' load is read on top.
            load = constraints.load(port, "output")
            if group["kind"] == "output":
                load += model.pins[port]["capacitance"] * model.capacitance_scale
            for related, kind, tables in model.arcs(port, slew, load):
                if kind in PASSED_TYPES:
                    continue
                if related not in constraints.clocks:
                    raise SystemExit(f"liberty_ports: FAIL {port} is timed against {related}, which the constraints do not create")
                timed.add(port)
                if group["kind"] == "input" and kind in INPUT_CHECKS:
                    setup_window, hold_window = windows(constraints.clocks[group["clock"]], constraints.clocks[related])
                    figure = max(value for key, value in tables.items() if key.endswith("_constraint"))
                    if INPUT_CHECKS[kind] == "setup":
                        budget = setup_window - constraints.uncertainty.get((related, "setup"), 0.0) - group["max"]
                        entries = [("setup", budget, figure + clocks[group["clock"]]["late"], True)]
                    else:
                        budget = group["min"] - constraints.uncertainty.get((related, "hold"), 0.0) - hold_window
                        entries = [("hold", budget, figure - clocks[group["clock"]]["early"], True)]
                elif group["kind"] == "output" and kind == "rising_edge":
                    setup_window, hold_window = windows(constraints.clocks[related], constraints.clocks[group["clock"]])
                    delays = [value for key, value in tables.items() if key.startswith("cell_")]
                    reference = clocks[group["clock"]]
                    late = setup_window - constraints.uncertainty.get((group["clock"], "setup"), 0.0) - group["max"]
                    early = hold_window + constraints.uncertainty.get((group["clock"], "hold"), 0.0) - group["min"]
                    entries = [("clock to output, late", late, max(delays) - reference["early"], True),
                               ("clock to output, early", early, min(delays) - reference["late"], False)]
                else:
                    raise SystemExit(f"liberty_ports: FAIL {group['kind']} {port} has a {kind} arc")
                for check, budget, figure, upper in entries:
                    margin = budget - figure if upper else figure - budget
                    key = (related, check)
                    if key not in worst or margin < worst[key]["margin"]:
                        worst[key] = {"budget": budget, "figure": figure, "margin": margin, "port": port, "upper": upper}
        if not ports:
            raise SystemExit(f"liberty_ports: FAIL {group['label']} ({group['kind']}s) matches no pin of the model")
        if not worst:
            rows.append({"group": group, "ports": ports, "timed": timed, "clock": group["clock"], "check": "no arc",
                         "budget": None, "figure": None, "margin": None, "port": "", "upper": True})
        for (related, check), entry in sorted(worst.items()):
            clock = group["clock"] if related == group["clock"] else (
                f"{group['clock']} to {related}" if group["kind"] == "input" else f"{related} to {group['clock']}")
            rows.append({"group": group, "ports": ports, "timed": timed, "clock": clock, "check": check, **entry})
    return rows, covered


def port_figures(path, model):
    """The timer's figures that the model does not reproduce, and how many were compared."""
    faults = []
    compared = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            check, port, clock, edge, figure = fields
            figure = float(figure)
            if check not in FIGURE_CHECKS or edge not in ("rise", "fall"):
                raise ValueError
        except ValueError:
            raise SystemExit(f"liberty_ports: {path} line {number}: '{line}' is not 'CHECK PORT CLOCK EDGE PS'")
        label = f"{check} {port} {clock} {edge}"
        if port not in model.pins:
            faults.append(f"{label}: the model has no pin {port}")
            continue
        # The figures are the timer's at zero slew and no outside load. The
        # model's load index counts the port's own pin capacitance, so that
        # is where an output is read.
        load = model.pins[port]["capacitance"] * model.capacitance_scale if check in ("early", "late") else 0.0
        values = []
        for related, kind, tables in model.arcs(port, 0.0, load):
            table = f"{edge}_constraint" if check in ("setup", "hold") else f"cell_{edge}"
            wanted = INPUT_CHECKS.get(kind) == check if check in ("setup", "hold") else kind == "rising_edge"
            if related == clock and wanted and table in tables:
                values.append(tables[table])
        if not values:
            faults.append(f"{label}: the model has no such arc")
            continue
        value = min(values) if check == "early" else max(values)
        compared += 1
        if abs(value - figure) > FIGURE_TOLERANCE_PS:
            faults.append(f"{label}: the model gives {value:.1f} ps, the timer {figure:.1f} ps")
    if not compared:
        faults.append(f"{path} gives no figure that the model has")
    return faults, compared


def table_lines(rows, clocks, constraints, uncovered):
    header = ["Port group", "Ports timed", "Clock", "Check", "Budget (ps)", "Model (ps)", "Margin (ps)", "Worst port"]
    body = []
    for row in rows:
        group = row["group"]
        body.append([f"{group['label']} ({group['kind']}s)", f"{len(row['timed'])} of {len(row['ports'])}", row["clock"],
                     row["check"], "" if row["budget"] is None else f"{'<=' if row['upper'] else '>='} {row['budget']:.1f}",
                     "" if row["figure"] is None else f"{row['figure']:.1f}",
                     "" if row["margin"] is None else f"{row['margin']:+.1f}", row["port"]])
    for clock, tree in clocks.items():
        body.append([f"{clock} pin", "", clock, "tree latency, min", "", f"{tree['min']:.1f}", "", clock])
        body.append([f"{clock} pin", "", clock, "tree latency, max", "", f"{tree['max']:.1f}", "", clock])
        body.append([f"{clock} pin", "", clock, "capacitance (fF)", "", f"{tree['capacitance']:.3f}", "", clock])
        if "period" in tree:
            period = constraints.clocks[clock]
            body.append([f"{clock} pin", "", clock, "minimum period", f"<= {period:.1f}", f"{tree['period']:.1f}",
                         f"{period - tree['period']:+.1f}", clock])
    for port in uncovered:
        body.append([port, "", "", "no port budget", "", "", "", ""])
    return header, body


def main():
    parser = argparse.ArgumentParser(description="Hold a block's timing model to the port budgets of its functional constraints.")
    parser.add_argument("liberty", help="timing model of the block")
    parser.add_argument("--budgets", default=str(ROOT / "constraints" / "func.sdc"),
                        help="functional constraints whose input and output delays give the budgets")
    parser.add_argument("--arrivals", required=True,
                        help="early and late arrival at each clock's reference register, a line 'CLOCK EARLY LATE' each")
    parser.add_argument("--port-figures", required=True,
                        help="the timer's own setup, hold and clock-to-output figures of ports, a line 'CHECK PORT CLOCK EDGE PS' each")
    parser.add_argument("--slew", type=float, default=DEFAULT_SLEW_PS, help="pin slew in ps at which arcs are read")
    parser.add_argument("--report", help="also write the text table here")
    parser.add_argument("--rst", help="also write the table here as an rst list-table")
    args = parser.parse_args()

    for name in (args.liberty, args.budgets, args.arrivals, args.port_figures):
        if not pathlib.Path(name).is_file():
            raise SystemExit(f"liberty_ports: {name} does not exist")
    try:
        constraints = Constraints(pathlib.Path(args.budgets))
    except Unparsed as fault:
        raise SystemExit(f"liberty_ports: FAIL {fault}")
    try:
        model = Model(read_liberty(pathlib.Path(args.liberty)))
        clocks = reference_arrivals(pathlib.Path(args.arrivals), model, args.slew, constraints.clocks)
        rows, covered = judge(model, constraints, clocks, args.slew)
        figure_faults, compared = port_figures(pathlib.Path(args.port_figures), model)
    except Unparsed as fault:
        raise SystemExit(f"liberty_ports: FAIL {args.liberty}: {fault}")
    uncovered = sorted(name for name, pin in model.pins.items() if name not in covered and not pin["clock"])

    # CLOCK PINS
    lines = [f"model {model.name} ({model.cell}), arcs read at {args.slew:g} ps slew and the constraints' output load, "
             f"setup, hold and clock-to-output arcs taken with the derates of {constraints.derates['early']:g} early and "
             f"{constraints.derates['late']:g} late in them"]
    for clock, tree in clocks.items():
        lines.append(f"clock {clock}: period {constraints.clocks[clock]:.1f} ps, pin capacitance {tree['capacitance']:.3f} fF, "
                     f"tree latency min {tree['min']:.1f} max {tree['max']:.1f} ps, budgets count from its "
                     f"reference register at {tree['early']:.1f} ps early and {tree['late']:.1f} ps late")

    # PORT GROUPS
    header, body = table_lines(rows, clocks, constraints, uncovered)
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header] + body]

    # PORT FIGURES
    lines.append(f"port figures: {compared} of the timer's figures compared, {len(figure_faults)} off by more "
                 f"than {FIGURE_TOLERANCE_PS:g} ps")

    faults = [f"{row['group']['label']} ({row['group']['kind']}s): no arc in the model" for row in rows
              if row["margin"] is None]
    faults += [f"{row['group']['label']} ({row['group']['kind']}s) {row['clock']} {row['check']}: {row['port']} "
               f"misses its budget by {-row['margin']:.1f} ps" for row in rows
               if row["margin"] is not None and row["margin"] < 0]
    faults += [f"{clock}: the model's minimum period {tree['period']:.1f} ps is over {constraints.clocks[clock]:.1f} ps"
               for clock, tree in clocks.items() if tree.get("period", 0) > constraints.clocks[clock]]
    faults += figure_faults[:SHOWN_FIGURE_FAULTS]
    if len(figure_faults) > SHOWN_FIGURE_FAULTS:
        faults.append(f"{len(figure_faults) - SHOWN_FIGURE_FAULTS} more port figures differ from the model")
    lines += [f"FAIL {fault}" for fault in faults] or ["LIBERTY PORTS PASS"]
    if faults:
        lines.append("LIBERTY PORTS FAIL")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)

    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    if args.rst:
        rst = [f".. list-table:: Port budgets against {model.name}", "   :header-rows: 1", ""]
        for line in [header] + body:
            rst.append(f"   * - {line[0]}")
            rst += [f"     - {cell}" if cell else "     -" for cell in line[1:]]
        pathlib.Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.rst).write_text("\n".join(rst) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
