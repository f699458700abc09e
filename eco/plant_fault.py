#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_patch import Netlist, is_register, read_lef  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_R"
FAULT_NET = "eco_fault_net"


def fail(message):
    print(f"PLANT FAULT FAIL: {message}")
    sys.exit(1)


def is_macro(master):
    return "_ASAP7_75t_" not in master


# FAN-OUT
# Compare points reached from a net through logic: registers by instance
# name, macro inputs as INSTANCE/PIN and output ports. A register that is
# reached also passes its outputs on while stages remain.
def fanout(netlist, outputs, start, stages):
    points = set()
    seen_nets = {}
    seen_registers = set()
    front = [(start, stages)]
    while front:
        net, left = front.pop()
        if seen_nets.get(net, -1) >= left:
            continue
        seen_nets[net] = left
        if net in netlist.outputs:
            points.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if is_macro(master):
                points.add(f"{cell}/{pin}")
                continue
            onward = left
            if is_register(master):
                points.add(cell)
                if left == 0 or cell in seen_registers:
                    continue
                seen_registers.add(cell)
                onward = left - 1
            for other, other_net in pins.items():
                if other in outputs.get(master, ()) and other_net:
                    front.append((other_net, onward))
    return points


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one cell input inverted, and list the compare points it reaches.")
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="instance whose input is inverted, a pattern that matches exactly one")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", type=int, default=1, help="register stages followed past the fault")
    parser.add_argument("--out", required=True, help="netlist with the fault")
    parser.add_argument("--points", required=True, help="compare points in the fault's fan-out, one a line")
    args = parser.parse_args()

    outputs = read_lef(args.lef)
    netlist = Netlist(args.netlist, outputs)
    matches = [name for name in netlist.cells if fnmatch.fnmatchcase(name, args.cell)]
    if len(matches) != 1:
        fail(f"{args.cell} matches {len(matches)} cells in {args.netlist}")
    cell = matches[0]
    master, pins = netlist.cells[cell]
    if args.pin not in pins or not pins[args.pin]:
        fail(f"{cell} ({master}) has no connected pin {args.pin}")
    net = pins[args.pin]

    # INVERTER
    # The pin is moved to a new net that an inverter drives from the old one
    text = open(args.netlist).read()
    escaped = "\\" + cell + " " if re.search(r"[^A-Za-z0-9_]", cell) else cell + " "
    header = re.search(r"\n\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not header:
        fail(f"cannot find the instance {cell} in the text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    connection = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\(([^()]*)\)")
    found = connection.findall(body)
    if len(found) != 1 or not found[0].strip():
        fail(f"cannot find the connection of {cell}/{args.pin} in the text")
    written = found[0].strip() + (" " if found[0].strip().startswith("\\") else "")
    body = connection.sub(f".{args.pin}({FAULT_NET})", body)
    text = text[:header.end()] + body + text[end:]
    declarations = re.search(r"\n\s*(wire|input|output)\s", text)
    text = text[:declarations.start()] + f"\n wire {FAULT_NET};" + text[declarations.start():]
    closing = text.rindex("endmodule")
    text = text[:closing] + f" {INVERTER} eco_fault (.A({written}),\n    .Y({FAULT_NET}));\n" + text[closing:]
    with open(args.out, "w") as out:
        out.write(text)

    faulty = Netlist(args.out, outputs)
    points = fanout(faulty, outputs, FAULT_NET, args.stages)
    if not points:
        fail(f"{cell}/{args.pin} reaches no compare point")
    with open(args.points, "w") as out:
        out.write("\n".join(sorted(points)) + "\n")
    print(f"planted: {cell}/{args.pin} ({master}) inverted, was net {net}; {len(points)} compare points in its fan-out")


if __name__ == "__main__":
    main()
