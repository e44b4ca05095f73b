#!/usr/bin/env python3
import argparse
import collections
import decimal
import pathlib
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')

# Statements that a pin may hold besides its ports, compared as written
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "TAPERRULE", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING"}


class Unparsed(Exception):
    pass


def number(text, line):
    try:
        return decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise Unparsed(f"line {line}: '{text}' is not a number")


def shown(value):
    return format(value.normalize(), "f")


# READING
class Reader:
    def __init__(self, path):
        self.tokens = []
        for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            for match in TOKEN.finditer(line):
                word = match.group(0)
                if word.startswith("#"):
                    break
                self.tokens.append((word, line_number))
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0

    def next(self):
        if self.done():
            raise Unparsed("the file ends inside a statement")
        word, _ = self.tokens[self.position]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.tokens[self.position][0]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        line = self.line()
        words = [self.next(), self.next()]
        if words != ["END", name]:
            raise Unparsed(f"line {line}: expected 'END {name}', found '{' '.join(words)}'")


def read_geometry(reader, shapes):
    layer = None
    width = decimal.Decimal(0)
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            return
        words = reader.statement()
        if keyword == "LAYER":
            if not words:
                raise Unparsed(f"line {line}: LAYER without a name")
            layer = words[0]
            extra = words[1:]
            if extra and extra[0] == "EXCEPTPGNET":
                extra = extra[1:]
            if extra and (len(extra) != 2 or extra[0] not in ("SPACING", "DESIGNRULEWIDTH")):
                raise Unparsed(f"line {line}: LAYER {' '.join(words)}")
            continue
        if keyword == "CLASS":
            shapes[("CLASS", " ".join(words))] += 1
            continue
        if keyword == "WIDTH":
            if len(words) != 1:
                raise Unparsed(f"line {line}: WIDTH {' '.join(words)}")
            width = number(words[0], line)
            continue
        mask = ()
        if words[:1] == ["MASK"]:
            mask = ("MASK", words[1])
            words = words[2:]
        if keyword == "VIA":
            if len(words) != 3:
                raise Unparsed(f"line {line}: VIA {' '.join(words)}")
            shapes[("VIA", "VIA", *mask, number(words[0], line), number(words[1], line), words[2])] += 1
            continue
        if layer is None:
            raise Unparsed(f"line {line}: {keyword} before any LAYER")
        if "ITERATE" in words:
            raise Unparsed(f"line {line}: {keyword} ITERATE is not read")
        values = [number(word, line) for word in words]
        if keyword == "RECT" and len(values) == 4:
            low_x, high_x = sorted(values[0::2])
            low_y, high_y = sorted(values[1::2])
            shapes[(layer, "RECT", *mask, low_x, low_y, high_x, high_y)] += 1
        elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            shapes[(layer, "POLYGON", *mask, *values)] += 1
        elif keyword == "PATH" and len(values) >= 2 and len(values) % 2 == 0:
            shapes[(layer, "PATH", *mask, "WIDTH", width, *values)] += 1
        else:
            raise Unparsed(f"line {line}: {keyword} {' '.join(words)}")


def read_pin(reader, name):
    pin = {"statements": collections.defaultdict(list), "shapes": collections.Counter()}
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            found = reader.next()
            if found != name:
                raise Unparsed(f"line {line}: pin {name} ends as 'END {found}'")
            return pin
        if keyword == "PORT":
            read_geometry(reader, pin["shapes"])
        elif keyword in PIN_STATEMENTS:
            pin["statements"][keyword].append(" ".join(reader.statement()))
        else:
            raise Unparsed(f"line {line}: '{keyword}' in pin {name}")


def read_macro(reader, name):
    macro = {"statements": collections.defaultdict(list), "origin": (decimal.Decimal(0), decimal.Decimal(0)),
             "size": None, "pins": {}, "obstructions": collections.Counter()}
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            found = reader.next()
            if found != name:
                raise Unparsed(f"line {line}: macro {name} ends as 'END {found}'")
            if macro["size"] is None:
                raise Unparsed(f"macro {name} has no SIZE")
            return macro
        if keyword == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise Unparsed(f"line {line}: pin {pin_name} stands twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            read_geometry(reader, macro["obstructions"])
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unparsed(f"line {line}: SIZE {' '.join(words)}")
            macro["size"] = (number(words[0], line), number(words[2], line))
        elif keyword == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                raise Unparsed(f"line {line}: ORIGIN {' '.join(words)}")
            macro["origin"] = (number(words[0], line), number(words[1], line))
        elif keyword in MACRO_STATEMENTS:
            macro["statements"][keyword].append(" ".join(reader.statement()))
        else:
            raise Unparsed(f"line {line}: '{keyword}' in macro {name}")


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        line = reader.line()
        keyword = reader.next()
        if keyword in HEADER_STATEMENTS:
            reader.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while reader.peek() != "END":
                reader.next()
                reader.statement()
            reader.end(keyword)
        elif keyword == "MACRO":
            name = reader.next()
            if name in macros:
                raise Unparsed(f"line {line}: macro {name} stands twice")
            macros[name] = read_macro(reader, name)
        elif keyword == "END" and reader.peek() == "LIBRARY":
            reader.next()
            if not reader.done():
                raise Unparsed(f"line {reader.line()}: text after END LIBRARY")
        else:
            raise Unparsed(f"line {line}: '{keyword}' at the top level")
    if not macros:
        raise Unparsed("no MACRO")
    return macros


# COMPARISON
def shape_text(shape):
    return " ".join(shown(part) if isinstance(part, decimal.Decimal) else part for part in shape[1:])


def compare_shapes(label, first, second, differences):
    for shape in sorted(set(first) | set(second), key=str):
        if first[shape] != second[shape]:
            counts = f" ({first[shape]} in A, {second[shape]} in B)" if first[shape] and second[shape] else \
                     (" only in A" if first[shape] else " only in B")
            differences.append(f"{label} {shape[0]}: {shape_text(shape)}{counts}")


def compare_macro(name, first, second, differences):
    for key, label in (("size", "SIZE"), ("origin", "ORIGIN")):
        if first[key] != second[key]:
            differences.append(f"macro {name}: {label} {' '.join(map(shown, first[key]))} in A, "
                               f"{' '.join(map(shown, second[key]))} in B")
    for keyword in sorted(set(first["statements"]) | set(second["statements"])):
        if first["statements"].get(keyword) != second["statements"].get(keyword):
            differences.append(f"macro {name}: {keyword} {first['statements'].get(keyword)} in A, "
                               f"{second['statements'].get(keyword)} in B")

    for pin in sorted(set(first["pins"]) - set(second["pins"])):
        differences.append(f"pin {pin}: only in A")
    for pin in sorted(set(second["pins"]) - set(first["pins"])):
        differences.append(f"pin {pin}: only in B")
    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        old, new = first["pins"][pin], second["pins"][pin]
        for keyword in sorted(set(old["statements"]) | set(new["statements"])):
            if old["statements"].get(keyword) != new["statements"].get(keyword):
                differences.append(f"pin {pin}: {keyword} {' '.join(old['statements'].get(keyword, ['none']))} in A, "
                                   f"{' '.join(new['statements'].get(keyword, ['none']))} in B")
        compare_shapes(f"pin {pin}", old["shapes"], new["shapes"], differences)

    compare_shapes("obstruction", first["obstructions"], second["obstructions"], differences)


def summary(label, path, macros):
    lines = []
    for name, macro in macros.items():
        layers = {shape[0] for shape in macro["obstructions"]}
        pin_layers = collections.Counter(shape[0] for pin in macro["pins"].values() for shape in pin["shapes"])
        lines.append(f"{label}: {path}: macro {name}, {' x '.join(map(shown, macro['size']))} um at origin "
                     f"{' '.join(map(shown, macro['origin']))}, {len(macro['pins'])} pins "
                     f"({', '.join(f'{layer} {count}' for layer, count in sorted(pin_layers.items()))} shapes), "
                     f"obstructions on {len(layers)} layers ({sum(macro['obstructions'].values())} shapes)")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two abstract LEF views of a block.")
    parser.add_argument("first", help="LEF A")
    parser.add_argument("second", help="LEF B")
    parser.add_argument("--report", help="also write the result here")
    args = parser.parse_args()

    views = []
    for name in (args.first, args.second):
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"compare_lef: {path} does not exist")
        try:
            views.append(read_lef(path))
        except Unparsed as fault:
            raise SystemExit(f"compare_lef: {path}: {fault}")

    lines = summary("A", args.first, views[0]) + summary("B", args.second, views[1])
    differences = []
    first, second = views
    for name in sorted(set(first) - set(second)):
        differences.append(f"macro {name}: only in A")
    for name in sorted(set(second) - set(first)):
        differences.append(f"macro {name}: only in B")
    for name in sorted(set(first) & set(second)):
        compare_macro(name, first[name], second[name], differences)

    lines += [f"DIFFERENCE {difference}" for difference in differences]
    if differences:
        plural = "s" if len(differences) > 1 else ""
        lines.append(f"LEF COMPARE FAIL: {len(differences)} difference{plural}")
    else:
        lines.append("LEF COMPARE PASS: outline, pins and obstructions agree")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
