#!/usr/bin/env python3

import argparse
import collections
import io
import re
import sys
import tempfile
from pathlib import Path

# MASTERS
FILL = re.compile(r"^FILLER")
DECAP = re.compile(r"^DECAP")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# INSTANCE NAMES
TAP_NAME = re.compile(r"^TAP_TAPCELL_ROW_")
END_NAME = re.compile(r"^PHY_EDGE_ROW_")
# clkbuf_* from the tree builder, cfg_clk_delay* from the root delay of cfg_clk
CLOCK_BUFFER = re.compile(r"^(clkbuf_|cfg_clk_delay\d+$)")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SETUP_BUFFER = re.compile(r"^(rebuffer|split|gain)\d+$")
REBUILT_LOGIC = re.compile(r"^(remap|clone)\d+$")
DESIGN_BUFFER = re.compile(r"^(load_slew|wire|max_cap|max_length)\d+$")
# Names that synthesis writes, for runs without its netlist
SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$_")

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

COUNTED = [
    "flops and latches",
    "logic",
    "clock gates",
    "clock buffers",
    "tap cells",
    "end cells",
    "tie cells",
    "port buffers",
    "setup repair buffers",
    "rebuilt logic",
    "design repair buffers",
    "hold buffers",
    "ECO added",
    "other",
]
APART = ["macros", "fill", "decap"]
PLACED_STATES = {"PLACED", "FIXED", "COVER"}


class ParseError(Exception):
    pass


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# READERS
def read_def(path):
    components = []
    declared = None
    text = []
    state = "head"
    with open(path) as stream:
        for line in stream:
            if state == "head":
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    state = "components"
            elif state == "components":
                if re.match(r"\s*END\s+COMPONENTS\b", line):
                    state = "tail"
                else:
                    text.append(line)
            elif re.match(r"\s*END\s+DESIGN\b", line):
                state = "done"
                break
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if state == "components":
        raise ParseError(f"{path}: COMPONENTS section has no end")
    if state != "done":
        raise ParseError(f"{path}: no END DESIGN, the file is cut short")

    for number, statement in enumerate("".join(text).split(";"), 1):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError(f"{path}: component statement {number} not understood: {statement.strip()[:120]}")
        status = next((token for token in tokens[3:] if token in PLACED_STATES | {"UNPLACED"}), "UNPLACED")
        components.append((plain(tokens[1]), tokens[2], status))
    if len(components) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    return components


def read_netlist_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    text = Path(path).read_text()
    if "endmodule" not in text:
        raise ParseError(f"{path}: no endmodule, the file is cut short")
    for master, name in pattern.findall(text):
        if master not in VERILOG_KEYWORDS:
            names.add(plain(name))
    if not names:
        raise ParseError(f"{path}: no instances found")
    return names


# CLASSES
def classify(name, master, synthesized, base):
    if FILL.match(master):
        return "fill"
    if DECAP.match(master):
        return "decap"
    if MACRO.match(master):
        return "macros"
    if TAP.match(master):
        if TAP_NAME.match(name):
            return "tap cells"
        if END_NAME.match(name):
            return "end cells"
        return "other"
    if base is not None and name not in base:
        return "ECO added"
    if TIE.match(master):
        return "tie cells"
    if CLOCK_GATE.match(master):
        return "clock gates"
    for pattern, kind in ((CLOCK_BUFFER, "clock buffers"), (HOLD, "hold buffers"), (PORT_BUFFER, "port buffers"),
                          (SETUP_BUFFER, "setup repair buffers"), (REBUILT_LOGIC, "rebuilt logic"),
                          (DESIGN_BUFFER, "design repair buffers")):
        if pattern.match(name):
            return kind
    from_synthesis = name in synthesized if synthesized is not None else bool(SYNTHESIS_NAME.search(name))
    if from_synthesis:
        return "flops and latches" if SEQUENTIAL.match(master) else "logic"
    return "other"


def count(components, synthesized, base):
    counts = collections.Counter()
    others = []
    unplaced = []
    placed_status = 0
    for name, master, status in components:
        if status not in PLACED_STATES:
            unplaced.append((name, master))
            continue
        kind = classify(name, master, synthesized, base)
        counts[kind] += 1
        if kind == "other":
            others.append((name, master))
        if status == "PLACED" and kind not in ("fill", "decap"):
            placed_status += 1
    return counts, others, unplaced, placed_status


def report(counts, others, unplaced, placed_status, stream):
    total = sum(counts[kind] for kind in COUNTED)
    taps = counts["tap cells"] + counts["end cells"]
    print(f"{'class':<24} {'count':>8}", file=stream)
    for kind in COUNTED:
        print(f"{kind:<24} {counts[kind]:>8}", file=stream)
    print(f"{'total':<24} {total:>8}", file=stream)
    print(f"{'total less tap and end':<24} {total - taps:>8}", file=stream)
    print(f"{'status PLACED':<24} {placed_status:>8}", file=stream)
    print("", file=stream)
    for kind in APART:
        print(f"{kind:<24} {counts[kind]:>8}", file=stream)
    for name, master in others:
        print(f"other {name} {master}", file=stream)
    for name, master in unplaced:
        print(f"unplaced {name} {master}", file=stream)
    return 1 if others or unplaced else 0


def run(def_path, synth_path, base_path, listing, stream=sys.stdout):
    try:
        components = read_def(def_path)
        synthesized = read_netlist_names(synth_path) if synth_path else None
        base = None
        if base_path:
            base = {name for name, master, status in read_def(base_path)
                    if not FILL.match(master) and not DECAP.match(master)}
    except (OSError, ParseError) as error:
        print(f"FAIL {error}", file=stream)
        return 1
    counts, others, unplaced, placed_status = count(components, synthesized, base)
    if listing:
        with open(listing, "w") as out:
            for name, master, status in components:
                out.write(f"{classify(name, master, synthesized, base).replace(' ', '_')} {name} {master}\n")
    return report(counts, others, unplaced, placed_status, stream)


# SELF-TEST
SAMPLE_NETLIST = """module top(clk);
  input clk;
  SDFHx1_ASAP7_75t_R \\u_a.q[0]$_DFFE_PP_  (.CLK(clk));
  AND2x2_ASAP7_75t_R _000101_ (.A(clk));
  ICGx1_ASAP7_75t_R \\clockgate$_7  (.CLK(clk));
endmodule
"""

SAMPLE_COMPONENTS = [
    ("u_a.q\\[0\\]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", "PLACED"),
    ("_000101_", "AND2x2_ASAP7_75t_SL", "PLACED"),
    ("clockgate$_7", "ICGx3_ASAP7_75t_SL", "PLACED"),
    ("clkbuf_leaf_0_clk", "BUFx12f_ASAP7_75t_SL", "PLACED"),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R", "FIXED"),
    ("PHY_EDGE_ROW_0_Left_1", "TAPCELL_ASAP7_75t_R", "FIXED"),
    ("hold12", "HB1xp67_ASAP7_75t_R", "PLACED"),
    ("input3", "BUFx2_ASAP7_75t_R", "PLACED"),
    ("rebuffer4", "BUFx3_ASAP7_75t_SL", "PLACED"),
    ("remap5", "AND3x1_ASAP7_75t_R", "PLACED"),
    ("load_slew6", "BUFx4_ASAP7_75t_R", "PLACED"),
    ("_000200__77", "TIELOx1_ASAP7_75t_R", "PLACED"),
    ("u_ram.u_macro", "fakeram_256x64", "FIXED"),
    ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", "PLACED"),
    ("FILLER_0_2", "DECAPx10_ASAP7_75t_R", "PLACED"),
]


def sample_def(components, tail="END DESIGN\n"):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", f"COMPONENTS {len(components)} ;"]
    for name, master, status in components:
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "NETS 0 ;", "END NETS", ""]
    return "\n".join(lines) + tail


def self_test():
    failures = []

    def expect(label, condition):
        print(f"{'ok  ' if condition else 'FAIL'} {label}")
        if not condition:
            failures.append(label)

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        netlist = folder / "synth.v"
        netlist.write_text(SAMPLE_NETLIST)
        good = folder / "good.def"
        good.write_text(sample_def(SAMPLE_COMPONENTS))
        text = good.read_text()

        sink = io.StringIO()
        expect("complete DEF passes", run(good, netlist, None, None, sink) == 0)
        counts, others, unplaced, placed = count(read_def(good), read_netlist_names(netlist), None)
        expect("one cell in each counted class", all(counts[kind] == 1 for kind in COUNTED if kind not in ("ECO added", "other")))
        expect("fill and decap apart", counts["fill"] == 1 and counts["decap"] == 1 and counts["macros"] == 1)
        expect("status PLACED leaves out fill, taps and macros", placed == 10)

        cut = folder / "cut.def"
        cut.write_text(text[: text.index("    - hold12")])
        expect("DEF cut inside COMPONENTS fails", run(cut, netlist, None, None, sink) == 1)
        cut.write_text(text[: text.index("END DESIGN")])
        expect("DEF without END DESIGN fails", run(cut, netlist, None, None, sink) == 1)
        short = folder / "short.def"
        short.write_text(text.replace(f"COMPONENTS {len(SAMPLE_COMPONENTS)} ;", f"COMPONENTS {len(SAMPLE_COMPONENTS) + 1} ;"))
        expect("wrong component count fails", run(short, netlist, None, None, sink) == 1)
        garbled = folder / "garbled.def"
        garbled.write_text(text.replace("    - rebuffer4", "    rebuffer4"))
        expect("statement without dash fails", run(garbled, netlist, None, None, sink) == 1)

        stranger = folder / "stranger.def"
        stranger.write_text(sample_def(SAMPLE_COMPONENTS + [("mystery9", "BUFx2_ASAP7_75t_R", "PLACED")]))
        printed = io.StringIO()
        expect("unknown cell fails", run(stranger, netlist, None, None, printed) == 1)
        expect("unknown cell is listed", "other mystery9 BUFx2_ASAP7_75t_R" in printed.getvalue())
        counts, others, unplaced, placed = count(read_def(stranger), read_netlist_names(netlist), None)
        expect("unknown cell counts as other", counts["other"] == 1 and others == [("mystery9", "BUFx2_ASAP7_75t_R")])

        loose = folder / "loose.def"
        loose.write_text(sample_def(SAMPLE_COMPONENTS + [("_000102_", "INVx1_ASAP7_75t_R", "UNPLACED")]))
        expect("unplaced cell fails", run(loose, None, None, None, sink) == 1)

        revised = folder / "revised.def"
        revised.write_text(sample_def(SAMPLE_COMPONENTS + [("_000300__eco1", "NOR2x1_ASAP7_75t_R", "PLACED"),
                                                           ("hold99", "HB1xp67_ASAP7_75t_R", "PLACED")]))
        counts, others, unplaced, placed = count(read_def(revised), read_netlist_names(netlist),
                                                 {name for name, master, status in read_def(good)})
        expect("cells absent from the base are ECO cells", counts["ECO added"] == 2 and counts["hold buffers"] == 1)

        expect("netlist without endmodule fails", run(good, folder / "missing.v", None, None, sink) == 1)
    print("PASS" if not failures else f"FAIL {len(failures)} of the self-test cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a placed DEF by class. Exits 1 if a cell fits no class, "
                    "a cell is unplaced or a file cannot be read in full.")
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF")
    parser.add_argument("--synth", help="synthesized netlist; cells named in it are synthesis cells")
    parser.add_argument("--base", help="DEF of the base layout; cells absent from it count as ECO cells")
    parser.add_argument("--list", dest="listing", help="write class, name and master of every component")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file:
        parser.error("name a DEF, or give --self-test")
    return run(args.def_file, args.synth, args.base, args.listing)


if __name__ == "__main__":
    sys.exit(main())
