#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
PYTHON = sys.executable


class MissingInput(Exception):
    pass


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise MissingInput(f"missing {path}")


def need_variable(name):
    if not os.environ.get(name):
        raise MissingInput(f"{name} is not set; run under make, which takes it from the simulator's make include")


# BAD INPUTS MADE AT RUN TIME
def turned_macro(source, target):
    """A copy of a DEF with the first replay-cache macro turned by 90 degrees."""
    text = Path(source).read_text()
    text, count = re.subn(r"(fakeram_256x128 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )(?:N|FN|S|FS)\b", r"\1R90", text, count=1)
    if count != 1:
        raise MissingInput(f"no replay-cache macro placement in {source}")
    Path(target).write_text(text)


def cut_chain(netlist, chains, target):
    """A copy of a netlist whose flop in the middle of chain 1 takes its scan
    input from a constant instead of the flop before it."""
    flops = [line.split()[2] for line in Path(chains).read_text().splitlines() if line.split()[:1] == ["1"]]
    if not flops:
        raise MissingInput(f"no chain 1 in {chains}")
    name = "\\" + flops[len(flops) // 2].replace("\\", "") + " "
    lines = Path(netlist).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if name in line:
            for offset in range(index, min(index + 8, len(lines))):
                if ".SI(" in lines[offset]:
                    lines[offset] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[offset])
                    Path(target).write_text("".join(lines))
                    return
    raise MissingInput(f"flop {name.strip()} or its scan input is not in {netlist}")


def unknown_flop(netlist, fragment, target):
    """A copy of a netlist whose first flop named with the fragment loads an
    unknown value at every edge."""
    lines = Path(netlist).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if fragment in line and line.lstrip().startswith(("DFF", "SDF")):
            for offset in range(index, min(index + 8, len(lines))):
                if ".D(" in lines[offset]:
                    lines[offset] = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", lines[offset])
                    Path(target).write_text("".join(lines))
                    return
    raise MissingInput(f"no flop {fragment} with a D input in {netlist}")


def patched_design(patch, folder):
    """A copy of the work tree's design description and RTL with a test patch applied."""
    need(patch)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copy(ROOT / "design.json", folder / "design.json")
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    done = subprocess.run(["patch", "-p1", "--quiet", "--batch", "-d", str(folder), "-i", str(patch)],
                          capture_output=True, text=True)
    if done.returncode:
        raise MissingInput(f"{patch.name} does not apply to the RTL: {done.stdout.strip()} {done.stderr.strip()}")
    return folder


def forced_unknown(design, work):
    """A copy of the design description whose top level drives ms_ready to X."""
    import json
    description = json.loads(Path(design).read_text())
    top = ROOT / description["files"][-1]
    text, count = re.subn(r"assign ms_ready = .*;", "assign ms_ready = 1'bx;", top.read_text())
    if count != 1:
        raise MissingInput(f"no assignment of ms_ready in {top}")
    copy = work / top.name
    copy.write_text(text)
    description["files"] = [str(ROOT / name) for name in description["files"][:-1]] + [str(copy)]
    target = work / "design.json"
    target.write_text(json.dumps(description))
    return target


# SMALL VIEWS
# An abstract with three pins and obstructions on two layers, in the form the
# views stage writes, for the LEF comparison. The Liberty model is written at
# run time, with figures set by each case.
SMALL_LEF = (Path(__file__).parent / "cases" / "handoff" / "small.lef").read_text()


def small_lef(work, name, old="", new=""):
    """The small abstract with one piece of text replaced."""
    text = SMALL_LEF.replace(old, new, 1)
    if old and text == SMALL_LEF:
        raise MissingInput(f"'{old}' is not in the small LEF")
    target = work / name
    target.write_text(text)
    return target


# Clocks, one port of each port group of the functional constraints and one
# bus, with figures inside every budget unless told otherwise. Input figures
# are setup and hold, output figures late and early clock to output.
SMALL_PORTS = {
    "ms_valid": ("input", "clk", 100, 150), "ms_ready": ("output", "clk", 400, 300),
    "rp_req_valid": ("input", "clk", 100, 150), "rp_out_valid": ("output", "clk", 400, 300),
    "m_axi_arready": ("input", "clk", 100, 150), "m_axi_arvalid": ("output", "clk", 400, 300),
    "s_axil_arvalid": ("input", "cfg_clk", 100, 150), "s_axil_arready": ("output", "cfg_clk", 400, 300),
    "scan_in[0]": ("input", "cfg_clk", 100, 150), "scan_out[0]": ("output", "cfg_clk", 400, 300),
    "rst_n": ("input", "clk", 100, 150),
}
SMALL_ARRIVALS = "clk 200.0 220.0\ncfg_clk 210.0 230.0\n"


def small_table(kind, template, value):
    """A table whose middle, at 20 ps and 5 fF, is the value."""
    rows = f'"{value - 10},{value + 10}"' if template == "tree" else f'"{value - 10},{value}", "{value},{value + 10}"'
    return f"        {kind}({template}) {{\n          values({rows});\n        }}\n"


def small_pin(name, direction, clock, late, early):
    lines = [f'    pin("{name}") {{', f"      direction : {direction};", "      capacitance : 0.6;"]
    if direction == "input":
        for kind, value in (("setup_rising", late), ("hold_rising", early)):
            lines.append(f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : {kind};\n'
                         + small_table("rise_constraint", "constraint", value)
                         + small_table("fall_constraint", "constraint", value) + "      }")
    else:
        for condition, value in (('        sdf_cond : "1\'b1";\n', early), ("", late)):
            lines.append(f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : rising_edge;\n'
                         + condition + small_table("cell_rise", "delay", value)
                         + small_table("cell_fall", "delay", value) + "      }")
    lines.append("    }")
    return "\n".join(lines)


def small_liberty(work, name, changes=None, without=()):
    """The small model, with some ports' figures changed or some pins left out."""
    ports = dict(SMALL_PORTS, **(changes or {}))
    pins = []
    for clock, latency, period in (("clk", 210, 800), ("cfg_clk", 220, 900)):
        if clock in without:
            continue
        pins.append(f'    pin("{clock}") {{\n      direction : input;\n      clock : true;\n      capacitance : 2.9;\n'
                    f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : minimum_period;\n'
                    f'        rise_constraint(scalar) {{ values("{period}"); }}\n'
                    f'        fall_constraint(scalar) {{ values("{period}"); }}\n      }}\n'
                    f"      timing() {{\n        timing_type : min_clock_tree_path;\n"
                    + small_table("cell_rise", "tree", latency - 20) + "      }\n"
                    f"      timing() {{\n        timing_type : max_clock_tree_path;\n"
                    + small_table("cell_rise", "tree", latency + 20) + "      }\n    }")
    for port, (direction, clock, late, early) in ports.items():
        if port in without or "[" in port:
            continue
        pins.append(small_pin(port, direction, clock, late, early))
    for bus in ("scan_in", "scan_out"):
        direction, clock, late, early = ports[f"{bus}[0]"]
        pins.append(f'    bus("{bus}") {{\n      bus_type : {bus};\n      direction : {direction};\n'
                    + small_pin(f"{bus}[0]", direction, clock, late, early) + "\n    }")
    text = "\n".join([
        "library (loris_mbr_small) {",
        "  /* figures in ps and fF, as the views stage writes them */",
        '  time_unit : "1ps";',
        "  capacitive_load_unit (1,fF);",
        "  lu_table_template(constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1("0,40");',
        '    index_2("0,40");',
        "  }",
        "  lu_table_template(delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        '    index_1("0,40");',
        '    index_2("0,10");',
        "  }",
        "  lu_table_template(tree) {",
        "    variable_1 : input_net_transition;",
        '    index_1("0,40");',
        "  }",
        *[f'  type ("{bus}") {{\n    base_type : array;\n    data_type : bit;\n    bit_width : 1;\n'
          f"    bit_from : 0;\n    bit_to : 0;\n  }}" for bus in ("scan_in", "scan_out")],
        '  cell ("loris_mbr") {',
        "    area : 48072.0;",
        *pins,
        "  }",
        "}",
    ])
    target = work / name
    target.write_text(text + "\n")
    return target


def small_port_figures(work, name, changes=None):
    """The timer's figures of the small model's ports, with the derates. At
    zero slew the small tables give each figure less 10 ps, and an output's
    less 9.4 ps at its own 0.6 fF."""
    lines = []
    for port, (direction, clock, late, early) in dict(SMALL_PORTS, **(changes or {})).items():
        for edge in ("rise", "fall"):
            if direction == "input":
                lines += [f"setup {port} {clock} {edge} {late - 10:.2f}", f"hold {port} {clock} {edge} {early - 10:.2f}"]
            else:
                lines += [f"early {port} {clock} {edge} {early - 9.4:.2f}", f"late {port} {clock} {edge} {late - 9.4:.2f}"]
    target = work / name
    target.write_text("\n".join(lines) + "\n")
    return target


def small_arrivals(work):
    target = work / "small_arrivals.txt"
    target.write_text(SMALL_ARRIVALS)
    return target


# CASES
def cases(args, work):
    """Each case gives a name, the expected verdict, a line that the script
    prints with that verdict, and a function that returns the command."""
    results = Path(args.results)
    gate = CASES / "route_gate"
    for verdict, folder in (("pass", gate / "good"), ("fail", gate / "bad")):
        files = [folder / "5_route.summary"]
        for mode in ("func", "shift"):
            files += [folder / f"route_checks_{mode}.summary", folder / f"route_checks_{mode}.log"]
        yield ("route_gate", verdict, "ROUTE GATE " + verdict.upper(),
               lambda files=files: [PYTHON, SCRIPTS / "route_gate.py", *files, "--pending", os.devnull])

    placed = results / "3_place.def"
    floorplan = results / "2_floorplan.def"

    def floorplan_good():
        need(placed, floorplan)
        return [PYTHON, SCRIPTS / "check_floorplan.py", placed, "--floorplan", floorplan]

    def floorplan_bad():
        need(placed)
        turned_macro(placed, work / "turned_macro.def")
        return [PYTHON, SCRIPTS / "check_floorplan.py", work / "turned_macro.def"]

    yield ("check_floorplan", "pass", "floorplan check: PASS", floorplan_good)
    yield ("check_floorplan", "fail", "is turned", floorplan_bad)

    yield ("vt_mix", "pass", "PASS", lambda: [PYTHON, SCRIPTS / "vt_mix.py", CASES / "vt_mix" / "slvt_12pct.v"])
    yield ("vt_mix", "fail", "FAIL SLVT share", lambda: [PYTHON, SCRIPTS / "vt_mix.py", CASES / "vt_mix" / "slvt_50pct.v"])

    views = results / "views"

    def clock_good():
        need(views / "loris_mbr.v", views / "loris_mbr_slow.spef", views / "loris_mbr_fast.spef")
        return [PYTHON, SCRIPTS / "clock_report.py", "--netlist", views / "loris_mbr.v",
                "--slow-spef", views / "loris_mbr_slow.spef", "--fast-spef", views / "loris_mbr_fast.spef"]

    yield ("clock_report", "pass", "PASS", clock_good)
    yield ("clock_report", "fail", "FAIL slow: a clk sink has",
           lambda: [PYTHON, SCRIPTS / "clock_report.py", "--netlist", CASES / "clock_report" / "no_tree.v",
                    "--slow-spef", CASES / "clock_report" / "no_tree.spef"])

    netlist = Path(args.netlist) if args.netlist else results / "6_final.v"
    chains = results / "reports" / "scan_chains.txt"

    def shift_good():
        need_variable("SIM_GATES")
        need(netlist, chains)
        return [PYTHON, SCRIPTS / "scan_shift_sim.py", netlist, chains, "--work", work / "shift_good"]

    def shift_bad():
        need_variable("SIM_GATES")
        need(netlist, chains)
        cut_chain(netlist, chains, work / "cut_chain.v")
        return [PYTHON, SCRIPTS / "scan_shift_sim.py", work / "cut_chain.v", chains, "--work", work / "shift_bad"]

    yield ("scan_shift_sim", "pass", "SCAN SHIFT PASS", shift_good)
    yield ("scan_shift_sim", "fail", "SCAN SHIFT FAIL", shift_bad)

    def x_check_good():
        need_variable("SIM_RTL")
        return [PYTHON, SCRIPTS / "x_check.py", "--work", work / "x_good"]

    def unknown_bad():
        need_variable("SIM_RTL")
        folder = work / "forced_unknown"
        folder.mkdir(parents=True, exist_ok=True)
        design = forced_unknown(ROOT / "design.json", folder)
        return [PYTHON, SCRIPTS / "x_check.py", "--design", design, "--work", folder / "run"]

    yield ("x_check", "pass", "X CHECK RTL PASS", x_check_good)
    yield ("x_check", "fail", "XCHECK unknown ms_ready", unknown_bad)

    def x_netlist_good():
        need_variable("SIM_GATES")
        need(netlist)
        return [PYTHON, SCRIPTS / "x_check.py", "--netlist", netlist, "--work", work / "x_netlist_good"]

    def x_netlist_bad():
        need_variable("SIM_GATES")
        need(netlist)
        unknown_flop(netlist, "u_reset_ctrl.armed", work / "unknown_armed.v")
        return [PYTHON, SCRIPTS / "x_check.py", "--netlist", work / "unknown_armed.v", "--work", work / "x_netlist_bad"]

    yield ("x_check", "pass", "X CHECK netlist PASS", x_netlist_good)
    yield ("x_check", "fail", "X CHECK netlist FAIL", x_netlist_bad)

    counter = CASES / "counter_cells" / "counter_logic.v"
    counter_cells = ROOT / "eco" / "counter_cells.py"

    def counter_good():
        need_variable("PLATFORM_DIR")
        return [PYTHON, counter_cells, counter, "--out", work / "counter_good.v"]

    def counter_bad():
        need_variable("PLATFORM_DIR")
        return [PYTHON, counter_cells, counter, "--out", work / "counter_bad.v", "--break-bit", "9"]

    yield ("counter_cells", "pass", "every register input is unchanged", counter_good)
    yield ("counter_cells", "fail", "counter_cells: count", counter_bad)

    final_def = results / "6_final.def"
    synthesized = results / "1_synth.v"

    def classes_good():
        need(final_def, synthesized)
        return [PYTHON, SCRIPTS / "cell_classes.py", final_def, "--synth", synthesized]

    def classes_bad():
        need(final_def)
        cut = work / "cut_final.def"
        with open(final_def, "rb") as source, open(cut, "wb") as target:
            target.write(source.read(final_def.stat().st_size // 2))
        return [PYTHON, SCRIPTS / "cell_classes.py", cut]

    yield ("cell_classes", "pass", "status PLACED", classes_good)
    yield ("cell_classes", "fail", "the file is cut short", classes_bad)

    bench_sim = SCRIPTS / "bench_sim.py"

    def bench_good():
        need_variable("SIM_RTL")
        return [PYTHON, bench_sim, "--work", work / "bench_good"]

    def bench_bad():
        need_variable("SIM_RTL")
        import json
        folder = patched_design(CASES / "bench_sim" / "no_fast_step.patch", work / "bench_bad" / "design")
        description = json.loads((folder / "design.json").read_text())
        description["files"] = [str(folder / name) if name.startswith("rtl/") else name for name in description["files"]]
        (folder / "design.json").write_text(json.dumps(description))
        return [PYTHON, bench_sim, "--design", folder / "design.json", "--work", work / "bench_bad" / "run"]

    yield ("bench_sim", "pass", "BENCH RTL PASS", bench_good)
    yield ("bench_sim", "fail", "after the previous entry of a full list", bench_bad)

    trace_match = ROOT / "tests" / "trace_match.py"

    def trace_bad():
        design = patched_design(CASES / "trace_match" / "late_first_output.patch", work / "trace_bad" / "design")
        return [PYTHON, trace_match, "--current", design, "--work", work / "trace_bad" / "run"]

    yield ("trace_match", "pass", "cycles identical to",
           lambda: [PYTHON, trace_match, "--work", work / "trace_good"])
    yield ("trace_match", "fail", "first difference at trace line", trace_bad)

    crossings = CASES / "crossing_report"
    crossing_report = SCRIPTS / "crossing_report.py"
    yield ("crossing_report", "pass", "CROSSING REPORT DONE",
           lambda: [PYTHON, crossing_report, crossings / "good.txt"])
    yield ("crossing_report", "fail", "section shift slow has no end",
           lambda: [PYTHON, crossing_report, crossings / "cut.txt"])
    yield ("crossing_report", "fail", "cannot read: path clk cfg_clk hold 71,25",
           lambda: [PYTHON, crossing_report, crossings / "garbled.txt"])

    compare_lef = SCRIPTS / "compare_lef.py"

    def lef_same():
        lef = small_lef(work, "small.lef")
        return [PYTHON, compare_lef, lef, lef]

    def lef_moved_pin():
        moved = small_lef(work, "moved_pin.lef", "RECT  0 90.012 0.084 90.036 ;", "RECT  0 91.092 0.084 91.116 ;")
        return [PYTHON, compare_lef, small_lef(work, "small.lef"), moved]

    def lef_lost_obstruction():
        lost = small_lef(work, "lost_obstruction.lef", "    LAYER M2 ;\n     RECT  0 0 272.862 183.33 ;\n")
        return [PYTHON, compare_lef, small_lef(work, "small.lef"), lost]

    def lef_unread_statement():
        unread = small_lef(work, "unread_statement.lef", "USE POWER ;", "USE POWER ;\n    NEWRULE 1 ;")
        return [PYTHON, compare_lef, small_lef(work, "small.lef"), unread]

    yield ("compare_lef", "pass", "LEF COMPARE PASS", lef_same)
    yield ("compare_lef", "fail", "DIFFERENCE pin ms_valid M4: RECT 0 91.092 0.084 91.116 only in B", lef_moved_pin)
    yield ("compare_lef", "fail", "DIFFERENCE obstruction M2: RECT 0 0 272.862 183.33 only in A", lef_lost_obstruction)
    yield ("compare_lef", "fail", "'NEWRULE' in pin VDD", lef_unread_statement)

    liberty_ports = SCRIPTS / "liberty_ports.py"

    def liberty_good():
        return [PYTHON, liberty_ports, small_liberty(work, "small.lib"), "--arrivals", small_arrivals(work),
                "--port-figures", small_port_figures(work, "small_figures.txt")]

    def liberty_late_output():
        changes = {"rp_out_valid": ("output", "clk", 700, 300)}
        late = small_liberty(work, "late_output.lib", changes)
        return [PYTHON, liberty_ports, late, "--arrivals", small_arrivals(work),
                "--port-figures", small_port_figures(work, "late_output_figures.txt", changes)]

    def liberty_no_clock():
        bare = small_liberty(work, "no_cfg_clk.lib", without=("cfg_clk",))
        return [PYTHON, liberty_ports, bare, "--arrivals", small_arrivals(work),
                "--port-figures", small_port_figures(work, "small_figures.txt")]

    # Setup and hold with the derates, clock to output without
    def liberty_mixed():
        underated = {port: (direction, clock, late / 1.05, early / 0.95)
                     for port, (direction, clock, late, early) in SMALL_PORTS.items() if direction == "output"}
        mixed = small_liberty(work, "mixed.lib", underated)
        return [PYTHON, liberty_ports, mixed, "--arrivals", small_arrivals(work),
                "--port-figures", small_port_figures(work, "small_figures.txt")]

    yield ("liberty_ports", "pass", "LIBERTY PORTS PASS", liberty_good)
    yield ("liberty_ports", "fail", "clock to output, late: rp_out_valid misses its budget by 31.7 ps", liberty_late_output)
    yield ("liberty_ports", "fail", "clock cfg_clk of the constraints is no clock pin of the model", liberty_no_clock)
    yield ("liberty_ports", "fail", "late rp_out_valid clk rise: the model gives 371.6 ps, the timer 390.6 ps", liberty_mixed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=str(ROOT / "build" / "flow" / "base"), help="flow results of the base layout")
    parser.add_argument("--netlist", help="layout netlist for the scan shift (default the finished one)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a case")
    args = parser.parse_args()

    work = ROOT / "build" / "checks" / "self_test"
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    begin = time.time()
    for name, verdict, marker, command in cases(args, work):
        label = f"{name} on a {'good' if verdict == 'pass' else 'bad'} input"
        start = time.time()
        try:
            words = [str(word) for word in command()]
            done = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            output = done.stdout + done.stderr
            expected_code = (done.returncode == 0) if verdict == "pass" else (done.returncode != 0)
            if expected_code and marker in output:
                problem = None
            else:
                tail = " | ".join(line for line in output.strip().splitlines()[-3:])
                problem = f"exit {done.returncode}, expected {verdict} with '{marker}': {tail}"
        except MissingInput as reason:
            problem = f"cannot run: {reason}"
        except subprocess.TimeoutExpired:
            problem = f"no verdict after {args.timeout} s"
        seconds = time.time() - start
        if problem:
            failed += 1
            print(f"FAIL {label} ({seconds:.0f} s): {problem}")
        else:
            passed += 1
            print(f"PASS {label} ({seconds:.0f} s)")
        sys.stdout.flush()

    print(f"{passed} passed, {failed} failed ({time.time() - begin:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
