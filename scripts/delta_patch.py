#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_patch  # noqa: E402
from eco_patch import MASK, Netlist, Signatures, informative, is_buffer, read_lef, read_liberty  # noqa: E402


def fail(message):
    print(f"DELTA PATCH FAIL: {message}")
    sys.exit(1)


def find_cell(netlist, pattern):
    found = [name for name in netlist.cells if fnmatch.fnmatchcase(name, pattern)]
    if len(found) != 1:
        fail(f"{len(found)} cells of the routed block match {pattern}")
    return found[0]


def read_map(path):
    inputs = {}
    outputs = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        port, kind = words[0], words[1]
        if kind in ("pin", "port", "new"):
            inputs[port] = (kind, words[2:])
        elif kind in ("register", "endpoint"):
            outputs.append((port, kind, words[2:]))
        else:
            fail(f"{path}:{number}: unknown kind {kind}")
    return inputs, outputs


def tcl(word):
    return "{" + word + "}"


def reference_text(reference):
    return "{" + " ".join(tcl(word) for word in reference) + "}"


def barred(arguments):
    """Every cell of the libraries but the kinds that the spare clusters hold."""
    names = set()
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    names.add(found.group(1))
    missing = set(arguments.allowed) - names
    if missing:
        fail(f"no spare kind {' '.join(sorted(missing))} in the libraries")
    with open(arguments.out, "w") as out:
        out.write("\n".join(sorted(names - set(arguments.allowed))) + "\n")


def patch(arguments):
    outputs = read_lef(arguments.lef)
    functions = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, outputs)
    change = Netlist(arguments.change, outputs)
    routed_values = Signatures(routed, outputs, functions)
    inputs, targets = read_map(arguments.map)

    # PORTS OF THE CHANGE
    # Each input is a routed net, found by its cell and pin, or a new
    # register's output
    references = {}
    port_values = {}
    for port in change.inputs:
        if port not in inputs:
            fail(f"input {port} of the change has no place in the map")
        kind, words = inputs[port]
        if kind == "port":
            net = words[0]
            if routed.driver.get(net) != ("port", net):
                fail(f"the routed block has no input port {net}")
            references[port] = ("port", net)
            port_values[port] = routed_values.value(net)
        elif kind == "pin":
            cell = find_cell(routed, words[0])
            net = routed.cells[cell][1].get(words[1])
            if net is None:
                fail(f"{cell}/{words[1]} is not connected")
            driver = routed.driver.get(net)
            if driver is None:
                fail(f"{cell}/{words[1]} has no driver")
            references[port] = ("port", driver[1]) if driver[0] == "port" else ("pin", driver[0], driver[1])
            port_values[port] = routed_values.value(net)
        else:
            references[port] = ("new", f"{words[0]}/QN")
            port_values[port] = Signatures.leaf(routed_values, f"leaf {words[0]} QN")

    class ChangeValues(Signatures):
        def compute(self, net):
            driver = self.netlist.driver.get(net)
            if driver is not None and driver[0] == "port":
                return port_values[driver[1]]
            return super().compute(net)

    change_values = ChangeValues(change, outputs, functions)

    # NETS OF THE ROUTED BLOCK BY SIGNATURE, the gate ahead of any buffer,
    # hold buffers left aside
    built = {}
    for net in routed.driver:
        value = routed_values.value(net)
        if not informative(value):
            continue
        source, driver = routed_values.source(net)
        if driver[0] == "port":
            built.setdefault(value, ("port", driver[1]))
        elif not eco_patch.function(routed.cells[driver[0]][0]).startswith("HB"):
            built.setdefault(value, ("pin", driver[0], driver[1]))

    # COPY
    cells = []
    nets = {}
    reused = 0

    def wire(net):
        nonlocal reused
        if net in nets:
            return nets[net]
        driver = change.driver.get(net)
        if driver is None:
            fail(f"net {net} of the change has no driver")
        if driver[0] == "port":
            nets[net] = references[driver[1]]
            return nets[net]
        value = change_values.value(net)
        if value in built:
            reused += 1
            nets[net] = built[value]
            return nets[net]
        instance, output = driver
        master, pins = change.cells[instance]
        if master not in arguments.allowed:
            fail(f"{instance} is a {master}, which no spare cluster holds")
        nets[net] = ("net", f"b1_{instance}_{output}")
        connections = {}
        for pin, other in sorted(pins.items()):
            if other is None:
                continue
            if pin in outputs.get(master, ()):
                connections[pin] = ("net", f"b1_{instance}_{pin}")
            elif other.startswith("const"):
                fail(f"{instance}/{pin} needs a constant")
            else:
                connections[pin] = wire(other)
        cells.append((instance, master, connections))
        return nets[net]

    registers = []
    endpoints = []
    for port, kind, words in targets:
        if port not in change.outputs:
            fail(f"the change has no output {port}")
        data = wire(port)
        if kind == "register":
            registers.append((words[0], data, [find_cell(routed, words[1])]))
        else:
            for instance, pin in zip(words[0::2], words[1::2]):
                endpoints.append((find_cell(routed, instance), pin, data))

    count = {}
    for _, master, _ in cells:
        count[master] = count.get(master, 0) + 1
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/delta_patch.py from {arguments.change} and {arguments.routed}\n")
        out.write("set spare_patch_cells {\n")
        for name, master, pins in cells:
            words = " ".join(f"{tcl(pin)} {reference_text(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(name)} {master} {{{words}}}}}\n")
        out.write("}\nset spare_patch_registers {\n")
        for name, data, peers in registers:
            out.write(f"  {{{tcl(name)} {reference_text(data)} {{{' '.join(tcl(peer) for peer in peers)}}}}}\n")
        out.write("}\nset spare_patch_endpoints {\n")
        for instance, pin, data in endpoints:
            out.write(f"  {{{tcl(instance)} {tcl(pin)} {reference_text(data)}}}\n")
        out.write("}\n")
    print(f"delta patch: {len(cells)} gates ({', '.join(f'{n} {m}' for m, n in sorted(count.items()))}), "
          f"{reused} nets of the routed block reused, {len(registers)} registers, {len(endpoints)} endpoints")


def main():
    parser = argparse.ArgumentParser(description="Turn a hand-written change, synthesized onto the spare kinds, into a spare patch.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("barred", help="the cells that synthesis of the change may not use")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--allowed", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("patch", help="the spare patch")
    second.add_argument("--routed", required=True)
    second.add_argument("--change", required=True, help="the change as synthesis mapped it")
    second.add_argument("--map", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--allowed", nargs="+", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"barred": barred, "patch": patch}[arguments.command](arguments)


if __name__ == "__main__":
    main()
