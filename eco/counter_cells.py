#!/usr/bin/env python3
"""Early-close counter of revision B, built cell by cell.

Synthesis gives the new counter a load enable, and with flops that have only
an inverted output every held bit then costs an inverter and a multiplexer.
This script takes the counter's next-state logic out of the revised netlist
and writes it again without an enable, since an idle cycle adds 0:

  next = clear ? 0 : (sum > 0xFFFF ? 0xFFFF : sum),  sum = count + events

The low three bits add the four lane events with three full adders, whose
inverted outputs take inverted inputs (QN of the counter and event flops).
The upper thirteen bits form their increment from the count alone (an OR
chain on the inverted count and an XNOR a bit), and the carry from the low
part picks held bit, increment or saturation in the last gate, so that the
events reach the register through few gates. Every register input of the design is then simulated on random words
for the old and the new netlist, and any difference stops the script. The
equivalence proof of the ECO netlist against the revised synthesis follows
in the flow.
"""

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import graft_gates as graft
import polarity

BITS = 16
LOW = 3
LANES = 4
FLAVOUR = "_ASAP7_75t_R"
FLOP_SIZE = "SDFHx3"
COUNTER = re.compile(r"^\\?u_regs\.counter_value\[3\]\[(\d+)\]")
EVENT = re.compile(r"^\\?g_lane\[(\d+)\]\.u_lane\.early_close_event\b")


def find_flops(netlist):
    counter = {}
    events = {}
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith(("SDF", "DFF")):
            continue
        match = COUNTER.match(name)
        if match:
            counter[int(match.group(1))] = name
        match = EVENT.match(name)
        if match:
            events[int(match.group(1))] = name
    if sorted(counter) != list(range(BITS)) or sorted(events) != list(range(LANES)):
        sys.exit(f"counter_cells: expected {BITS} counter and {LANES} event flops, "
                 f"found {len(counter)} and {len(events)}")
    return counter, events


def loads_of(netlist):
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            if graft.is_output(master, pin):
                continue
            for net in nets:
                loads[net].append((name, pin))
    return loads


def exclusive_cone(netlist, loads, d_nets, sinks):
    """Cells that drive only the counter's D pins, directly or through others."""
    cone = set()
    stack = list(d_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or graft.is_register(netlist.master(driver[0])):
            continue
        name = driver[0]
        cone.add(name)
        master, pins = netlist.cells[name]
        for pin, nets in pins.items():
            if not graft.is_output(master, pin):
                stack.extend(nets)
    changed = True
    while changed:
        changed = False
        for name in sorted(cone):
            master, pins = netlist.cells[name]
            for pin, nets in pins.items():
                if not graft.is_output(master, pin):
                    continue
                if any(load not in cone and (load, to) not in sinks for net in nets for load, to in loads[net]):
                    cone.discard(name)
                    changed = True
                    break
    return cone


def check_function(library, cells, qn, event_qn, keep_nets, clear_nets, d_net):
    """The new cells against the counter's arithmetic, on counts chosen to
    reach saturation, which random register values hardly ever do."""
    generator = random.Random(11)
    counts = []
    for index in range(polarity.WIDTH):
        kind = index % 4
        if kind == 0:
            counts.append(generator.getrandbits(BITS))
        elif kind == 1:
            counts.append(0xFFFF - generator.randrange(16))
        elif kind == 2:
            counts.append(0xFFF8 | generator.getrandbits(LOW))
        else:
            counts.append(generator.getrandbits(LOW) | (generator.getrandbits(BITS - LOW) << LOW))
    events = [[generator.getrandbits(1) for _ in range(LANES)] for _ in counts]
    clear = [int(generator.randrange(8) == 0) for _ in counts]

    def word(bits):
        return sum(bit << index for index, bit in enumerate(bits))

    value = {}
    for bit in range(BITS):
        value[qn[bit]] = word(1 - (count >> bit & 1) for count in counts)
    for lane in range(LANES):
        value[event_qn[lane]] = word(1 - pattern[lane] for pattern in events)
    for net in keep_nets:
        value[net] = word(1 - flag for flag in clear)
    for net in clear_nets:
        value[net] = word(clear)
    for name, master, pins in cells:
        inputs = {pin: value[net] for pin, net in pins.items() if pin in library.inputs[master]}
        for pin, result in library.evaluate(master, inputs).items():
            value[pins[pin]] = result
    for index, count in enumerate(counts):
        expected = 0 if clear[index] else min(count + sum(events[index]), 0xFFFF)
        got = sum((value[d_net[bit]] >> index & 1) << bit for bit in range(BITS))
        if got != expected:
            sys.exit(f"counter_cells: count {count:#06x} with events {events[index]} and clear {clear[index]} "
                     f"gives {got:#06x}, not {expected:#06x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="revised netlist with scan flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-bit", type=int, default=-1,
                        help="for the script's own test: wire one bit wrongly, which the check must find")
    args = parser.parse_args()

    library = polarity.Library(os.environ["PLATFORM_DIR"])
    netlist = polarity.LayoutNetlist(args.netlist)
    counter, events = find_flops(netlist)
    loads = loads_of(netlist)

    qn = {bit: netlist.cells[name][1]["QN"][0] for bit, name in counter.items()}
    d_net = {bit: netlist.cells[name][1]["D"][0] for bit, name in counter.items()}
    event_qn = {lane: netlist.cells[name][1]["QN"][0] for lane, name in events.items()}
    sinks = {(counter[bit], "D") for bit in range(BITS)}
    cone = exclusive_cone(netlist, loads, d_net.values(), sinks)
    for bit, net in d_net.items():
        driver = netlist.driver.get(net)
        if driver is None or driver[0] not in cone:
            sys.exit(f"counter_cells: the D input of counter bit {bit} is not driven by the counter logic alone")

    # The clear of the old logic: a net from outside it under which every
    # next-state bit is 0. Its copies keep the share of loads they had.
    values = polarity.simulate(netlist, library)
    known = set(qn.values()) | set(event_qn.values())
    boundary = collections.Counter()
    for name in cone:
        master, pins = netlist.cells[name]
        for pin, nets in pins.items():
            if graft.is_output(master, pin):
                continue
            for net in nets:
                driver = netlist.driver.get(net)
                if (driver is None or driver[0] not in cone) and net not in known:
                    boundary[net] += 1
    keep_nets = []
    for net, count in sorted(boundary.items()):
        value = values.get(net)
        if value in (None, 0, polarity.MASK):
            continue
        if all(values[d_net[bit]] & ~value & polarity.MASK == 0 for bit in range(BITS)):
            keep_nets.extend([net] * count)
    clear_nets = []
    for net, count in sorted(boundary.items()):
        value = values.get(net)
        if value in (None, 0, polarity.MASK):
            continue
        if all(values[d_net[bit]] & value == 0 for bit in range(BITS)):
            clear_nets.extend([net] * count)
    if not keep_nets or not clear_nets:
        sys.exit("counter_cells: the old logic has no net that acts as the counter's clear in both polarities")

    # NEW CELLS
    cells = []
    wires = []

    def wire(label):
        net = f"early_count_{label}"
        wires.append(net)
        return net

    def cell(master, label, **pins):
        cells.append((f"early_count_{label}_cell", master + FLAVOUR, pins))

    # Weight 1: three events, then bit 0 with the fourth event.
    s0, c0 = wire("s0"), wire("c0")
    cell("FAx1", "fa_events", A=event_qn[0], B=event_qn[1], CI=event_qn[2], SN=s0, CON=c0)
    s0_n = wire("s0_n")
    cell("INVx1", "inv_s0", A=s0, Y=s0_n)
    n0, k1 = wire("n0"), wire("k1")
    cell("FAx1", "fa_bit0", A=qn[0], B=event_qn[3], CI=s0_n, SN=n0, CON=k1)
    # Weight 2: bit 1 with both carries; the outputs come inverted.
    v1 = wire("v1")
    cell("INVx1", "inv_v1", A=qn[1], Y=v1)
    n1_n, k2_n = wire("n1_n"), wire("k2_n")
    cell("FAx1", "fa_bit1", A=v1, B=c0, CI=k1, SN=n1_n, CON=k2_n)
    n1 = wire("n1")
    cell("INVx1", "inv_n1", A=n1_n, Y=n1)
    # Weight 4: bit 2, and the carry into the upper part in both polarities.
    n2 = wire("n2")
    cell("XOR2x1", "xor_bit2", A=qn[2], B=k2_n, Y=n2)
    carry_n = wire("carry_n")
    cell("OR2x4", "carry_n", A=qn[2], B=k2_n, Y=carry_n)
    carry = wire("carry")
    cell("NOR2x1", "carry", A=qn[2], B=k2_n, Y=carry)
    sums = {0: n0, 1: n1, 2: n2}

    # Upper part. The counter alone gives, for each bit i, "not all bits from
    # 3 to i-1 are ones" (an OR chain on QN) and the inverted sum of the
    # increment, t_n = !(Q_i ^ all_ones). The carry then picks late:
    #   next_i = !(carry_n & QN_i | step_n & t_n | clear)
    # holds the bit without a carry, takes the increment with one, and gives
    # 1 under saturation (carry and all upper bits ones, step_n = 0).
    ones_n = qn[LOW]
    inverted_sum = {}
    for bit in range(LOW + 1, BITS):
        total_n = wire(f"t{bit}_n")
        cell("XNOR2x1", f"xnor_bit{bit}", A=qn[bit], B=ones_n, Y=total_n)
        inverted_sum[bit] = total_n
        following = wire(f"ones{bit + 1}_n")
        cell("OR2x2", f"ones{bit + 1}_n", A=ones_n, B=qn[bit], Y=following)
        ones_n = following
    overflow = wire("overflow")
    cell("NOR2x1", "overflow", A=carry_n, B=ones_n, Y=overflow)
    step_n = wire("step_n")
    cell("AND2x4", "step_n", A=carry, B=ones_n, Y=step_n)
    sums[LOW] = wire(f"n{LOW}")
    cell("XOR2x1", f"xor_bit{LOW}", A=qn[LOW], B=carry_n, Y=sums[LOW])

    # Next state of the lower four bits: the sum, all ones on overflow, 0
    # under the clear.
    for bit in range(LOW + 1):
        source = sums[bit]
        if bit == args.break_bit:
            source = sums[(bit + 1) % (LOW + 1)]
        cell("OA21x2", f"next{bit}", A1=source, A2=overflow, B=keep_nets[bit % len(keep_nets)], Y=d_net[bit])
    for bit in range(LOW + 1, BITS):
        source = inverted_sum[bit]
        if bit == args.break_bit:
            source = inverted_sum[LOW + 1 + (bit - LOW) % (BITS - LOW - 1)]
        cell("AOI221x1", f"next{bit}", A1=carry_n, A2=qn[bit], B1=step_n, B2=source,
             C=clear_nets[bit % len(clear_nets)], Y=d_net[bit])

    check_function(library, cells, qn, event_qn, keep_nets, clear_nets, d_net)

    # REWRITE
    # The new flops drive wires across the register group and from the
    # lanes; a stronger size of the same flop saves the buffers that the
    # layout update would add for their slew.
    text = netlist.text
    for name in list(counter.values()) + list(events.values()):
        start, end = netlist.spans[name]
        master = netlist.master(name)
        stronger = master.replace("SDFHx1_", FLOP_SIZE + "_", 1)
        text = text[:start] + text[start:end].replace(master, stronger, 1) + text[end:]
    pieces = []
    cursor = 0
    for name in sorted(cone, key=lambda cell_name: netlist.spans[cell_name][0]):
        start, end = netlist.spans[name]
        pieces.append(text[cursor:start])
        cursor = end
    pieces.append(text[cursor:])
    text = "".join(pieces)
    first = polarity.INSTANCE.search(text).start()
    text = text[:first] + "".join(f"  wire {net};\n" for net in wires) + text[first:]
    position = text.rindex("endmodule")
    body = "".join(
        f"  {master} {name} (\n" + ",\n".join(f"    .{pin}({polarity.token(net)})" for pin, net in pins.items())
        + "\n  );\n" for name, master, pins in cells)
    text = text[:position] + body + text[position:]
    with open(args.out, "w") as stream:
        stream.write(text)

    # CHECK
    result = polarity.LayoutNetlist(args.out)
    new = polarity.simulate(result, library)
    old_sinks = dict(polarity.sink_pins(netlist))
    new_sinks = dict(polarity.sink_pins(result))
    differ = [key for key, net in old_sinks.items()
              if key not in new_sinks or values.get(net) != new.get(new_sinks[key])]
    if differ or len(new_sinks) != len(old_sinks):
        os.remove(args.out)
        sys.exit(f"counter_cells: {len(differ)} register inputs changed, such as {differ[:1]}")
    print(f"counter_cells: {len(cone)} cells of the synthesized counter logic replaced by {len(cells)}; "
          f"clear from {len(set(keep_nets)) + len(set(clear_nets))} nets; the count's arithmetic holds on "
          f"{polarity.WIDTH} counts, saturation among them, and every register input is unchanged on "
          f"{polarity.WIDTH} random words")


if __name__ == "__main__":
    main()
