#!/usr/bin/env python3

import argparse
import re
import sys


def fail(message):
    print(f"NAME SPARE REGISTERS FAIL: {message}")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="A copy of a routed netlist for the equivalence proof, with each spare flop that a metal-only change took named as the register of the RTL that it holds.")
    parser.add_argument("netlist", help="the routed proof netlist")
    parser.add_argument("--map", required=True, help="registers.txt of the change")
    parser.add_argument("--synth", required=True, help="the synthesized netlist of the same RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(open(args.map).read().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"{args.map}:{number}: expected SPARE_CELL RTL_REGISTER: {line}")
        entries.append(fields)
    if not entries:
        fail(f"{args.map} names no register")

    synth = open(args.synth).read()
    synth_cells = re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", synth, flags=re.M)
    text = open(args.netlist).read()
    for spare, register in entries:
        matches = [name.lstrip("\\") for cell, name in synth_cells
                   if "DFF" in cell and re.fullmatch(re.escape(register) + r"(\$_\S+)?", name.lstrip("\\"))]
        if len(matches) != 1:
            fail(f"{len(matches)} flops of {args.synth} hold {register}")
        pattern = re.compile(r"^(\s*SDFHx1_ASAP7_75t_[RL]\s+)" + re.escape(spare) + r"(\s*\()", flags=re.M)
        text, count = pattern.subn(lambda m: m.group(1) + escaped(matches[0]) + m.group(2).lstrip(), text)
        if count != 1:
            fail(f"{count} spare flops named {spare} in {args.netlist}")
        print(f"{spare} read as {matches[0]}")
    open(args.out, "w").write(text)
    print(f"{len(entries)} spare flops named as their registers in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
