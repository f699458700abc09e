#!/usr/bin/env python3
"""Map a functional patch onto the kinds of cell that the spare clusters hold.

write: the patch's gates, as eco_patch.py gives them in JSON, become one
combinational module whose inputs are the routed nets that they read and
whose outputs are the nets that the new registers and the rewired endpoints
take; the other cells of the libraries are listed as barred for synthesis.

read: the module as synthesis mapped it becomes the spare patch, a Tcl file
for the layout script: each mapped gate with its kind and its pins, the new
registers with their data net and clock peers, and the endpoints.
"""
import argparse
import gzip
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_patch  # noqa: E402


def fail(message):
    print(f"SPARE MAP FAIL: {message}")
    sys.exit(1)


def key(reference):
    return "|".join(reference)


def verilog_function(text, pins):
    expression = re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda word: pins[word.group(0)], text)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_names(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    names.add(found.group(1))
    return names


def write(arguments):
    patch = json.load(open(arguments.patch))
    functions = eco_patch.read_liberty(arguments.liberty)
    outputs = eco_patch.read_lef(arguments.lef)
    names = {}
    inputs = []
    lines = []

    def signal(reference):
        if reference[0] == "new" and reference[1] in produced:
            return produced[reference[1]]
        label = key(reference)
        if label not in names:
            names[label] = f"in_{len(inputs)}"
            inputs.append(reference)
        return names[label]

    # Each gate's outputs by the reference that the patch gives them
    produced = {}
    for cell in patch["cells"]:
        for pin in cell["pins"]:
            if pin in outputs.get(cell["master"], ()):
                produced[f"{cell['name']}/{pin}"] = f"w_{len(produced)}"
    for cell in patch["cells"]:
        pins = {pin: signal(reference) for pin, reference in cell["pins"].items()
                if pin not in outputs.get(cell["master"], ())}
        for pin in cell["pins"]:
            if pin not in outputs.get(cell["master"], ()):
                continue
            text = functions.get((cell["master"], pin))
            if text is None:
                fail(f"no function for {cell['master']}/{pin}")
            lines.append(f"  assign {produced[cell['name'] + '/' + pin]} = {verilog_function(text, pins)};")

    results = []
    for register in patch["registers"]:
        results.append((("register", register["name"]), register["data"]))
    for endpoint in patch["endpoints"]:
        results.append((("endpoint", endpoint["instance"], endpoint["pin"]), endpoint["net"]))
    # A target that takes a routed net as it is needs no gate
    ports = []
    direct = []
    for target, reference in results:
        if reference[0] == "new" and reference[1] in produced:
            lines.append(f"  assign out_{len(ports)} = {produced[reference[1]]};")
            ports.append(target)
        else:
            direct.append([target, reference])

    with open(arguments.module, "w") as out:
        out.write("module spare_patch (\n")
        declarations = [f"  input  logic in_{index}" for index in range(len(inputs))]
        declarations += [f"  output logic out_{index}" for index in range(len(ports))]
        out.write(",\n".join(declarations) + "\n);\n\n")
        for wire in produced.values():
            out.write(f"  logic {wire};\n")
        out.write("\n" + "\n".join(lines) + "\n\nendmodule\n")
    json.dump({"inputs": inputs, "outputs": ports, "direct": direct, "registers": patch["registers"]},
              open(arguments.ports, "w"), indent=1)

    allowed = set(arguments.allowed)
    barred = sorted(cell_names(arguments.liberty) - allowed)
    open(arguments.barred, "w").write("\n".join(barred) + "\n")
    print(f"spare patch module: {len(patch['cells'])} gates of the patch, {len(inputs)} inputs, {len(ports)} outputs")


def tcl(word):
    return "{" + word + "}"


def read(arguments):
    ports = json.load(open(arguments.ports))
    outputs = eco_patch.read_lef(arguments.lef)
    mapped = eco_patch.Netlist(arguments.mapped, outputs)
    allowed = set(arguments.allowed)

    def reference(net):
        found = re.match(r"^in_(\d+)$", net)
        if found:
            return ports["inputs"][int(found.group(1))]
        if net.startswith("const"):
            fail(f"the mapped patch needs a constant on {net}")
        return ["net", f"spare_patch_{net}"]

    cells = []
    for name, (master, pins) in sorted(mapped.cells.items()):
        if master not in allowed:
            fail(f"{name} is a {master}, which no spare cluster holds")
        cells.append((name, master, {pin: reference(net) for pin, net in pins.items() if net is not None}))

    # An output port of the module is driven by a mapped gate or is one of
    # its inputs
    def output_reference(index):
        net = f"out_{index}"
        driver = mapped.driver.get(net)
        if driver is None:
            fail(f"output {net} has no driver")
        if driver[0] == "port":
            return reference(net)
        return ["net", f"spare_patch_{net}"]

    targets = [(target, output_reference(index)) for index, target in enumerate(ports["outputs"])]
    targets += [(target, reference) for target, reference in ports["direct"]]

    count = {}
    for _, master, _ in cells:
        count[master] = count.get(master, 0) + 1
    registers = {register["name"]: register for register in ports["registers"]}
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/spare_map.py from {arguments.mapped}\n")
        out.write("set spare_patch_cells {\n")
        for name, master, pins in cells:
            words = " ".join(f"{tcl(pin)} {{{' '.join(tcl(word) for word in net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(name)} {master} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set spare_patch_registers {\n")
        for target, data in targets:
            if target[0] != "register":
                continue
            peers = " ".join(tcl(peer) for peer in registers[target[1]]["peers"])
            out.write(f"  {{{tcl(target[1])} {{{' '.join(tcl(word) for word in data)}}} {{{peers}}}}}\n")
        out.write("}\n")
        out.write("set spare_patch_endpoints {\n")
        for target, data in targets:
            if target[0] != "endpoint":
                continue
            out.write(f"  {{{tcl(target[1])} {tcl(target[2])} {{{' '.join(tcl(word) for word in data)}}}}}\n")
        out.write("}\n")
    print(f"spare patch: {len(cells)} gates ({', '.join(f'{n} {m}' for m, n in sorted(count.items()))}), "
          f"{sum(1 for target, _ in targets if target[0] == 'register')} registers, "
          f"{sum(1 for target, _ in targets if target[0] == 'endpoint')} endpoints")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("write")
    first.add_argument("patch")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--allowed", nargs="+", required=True)
    first.add_argument("--module", required=True)
    first.add_argument("--ports", required=True)
    first.add_argument("--barred", required=True)
    second = commands.add_parser("read")
    second.add_argument("mapped")
    second.add_argument("--ports", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--allowed", nargs="+", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"write": write, "read": read}[arguments.command](arguments)


if __name__ == "__main__":
    main()
