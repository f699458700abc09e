#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[(){}\[\],;.:=]|\S")
SIZE = re.compile(r"^(.+?)x(?:p?\d+)(?:f|DC)?_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# NETLISTS
# Flat gate-level Verilog as synthesis and the router write it: ports,
# instances with named pins, bus pins as concatenations, and constants
class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = []
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        widths = {}
        position = 0
        while tokens[position] != "module":
            position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if not statement:
                continue
            kind = statement[0]
            if kind in ("input", "output", "inout", "wire"):
                if statement[1] == "[":
                    high, low = int(statement[2]), int(statement[4])
                    names = [name for name in statement[6:] if name != ","]
                    for name in names:
                        widths[name] = (high, low)
                        bits = [f"{name}[{index}]" for index in range(high, low - 1 if low <= high else low + 1, -1 if low <= high else 1)]
                        self._port(kind, bits)
                else:
                    names = [name for name in statement[1:] if name != ","]
                    self._port(kind, names)
                continue
            if kind == "assign":
                fail(f"{path}: assign statements are not handled")
            self._instance(statement, widths, outputs)

    def _port(self, kind, names):
        if kind == "input":
            self.inputs.update(names)
            for name in names:
                self.driver[name] = ("port", name)
        elif kind == "output":
            self.outputs.extend(names)

    def _instance(self, statement, widths, outputs):
        master = statement[0]
        name = statement[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                fail(f"{self.path}: cannot read the pins of {name}")
            pin = statement[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                token = statement[index]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(token)
                index += 1
            nets = [self._net(token, widths) for token in expression if token not in "{},"]
            nets = [bit for net in nets for bit in net]
            if len(nets) == 1 and not pin.endswith("]") and (master, pin) not in BUS_PINS:
                pins[pin] = nets[0]
            else:
                width = BUS_PINS.get((master, pin))
                if width is None:
                    fail(f"{self.path}: {master} has no bus pin {pin}")
                if len(nets) != width:
                    fail(f"{self.path}: {name}/{pin} has {len(nets)} bits for {width}")
                for bit, net in zip(range(width - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if net is None or net.startswith("const"):
                continue
            if pin in outputs.get(master, ()):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def _net(self, token, widths):
        if token.startswith("\\"):
            return [token[1:]]
        found = re.match(r"^\d+'b([01]+)$", token)
        if found:
            return [f"const{bit}" for bit in found.group(1)]
        if token in widths:
            high, low = widths[token]
            step = -1 if low <= high else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]


# LIBRARY
# Pin directions and bus widths from the LEF views
BUS_PINS = {}


def read_lef(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    bus = re.match(r"^(.+)\[(\d+)\]$", pin)
                    if bus:
                        key = (macro, bus.group(1))
                        BUS_PINS[key] = max(BUS_PINS.get(key, 0), int(bus.group(2)) + 1)
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def function(master):
    found = SIZE.match(master)
    return found.group(1) if found else master


def is_register(master):
    return function(master).startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or not SIZE.match(master)


def is_buffer(master):
    return function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


# FUNCTIONS
# Output functions of the kit's cells, from the Liberty views
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def compile_function(text):
    expression = re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda word: f"value['{word.group(0)}']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        expression = "(-" + expression.strip() + ")"
    return eval(f"lambda value: {expression}")


# SIGNATURES
# Every net is simulated on the same random values of the leaves (registers,
# clock gates, macros and ports, by name), one bit a pattern. Nets of two
# netlists with the same signature are taken as equal, and the proof of the
# result confirms it. A net that is nearly constant over the patterns says
# too little, and is never matched.
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


class Signatures:
    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.compiled = {}
        self.memory = {"const0": 0, "const1": MASK}

    def leaf(self, name):
        return random.Random(name).getrandbits(PATTERNS)

    def source(self, net):
        # The driver of a net through buffers
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net, driver
            master, pins = self.netlist.cells[driver[0]]
            if not is_buffer(master):
                return net, driver
            net = pins["A"]

    def inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        master, pins = self.netlist.cells[driver[0]]
        if is_register(master):
            return []
        return [pins[pin] for pin in pins if pin not in self.outputs.get(master, ()) and pins[pin] is not None]

    def value(self, net):
        if net in self.memory:
            return self.memory[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memory:
                stack.pop()
                continue
            pending = [other for other in self.inputs(current) if other not in self.memory]
            if pending:
                stack.extend(pending)
                continue
            self.memory[current] = self.compute(current)
            stack.pop()
        return self.memory[net]

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            fail(f"{self.netlist.path}: net {net} has no driver")
        if driver[0] == "port":
            return self.leaf("port " + driver[1])
        instance, output = driver
        master, pins = self.netlist.cells[instance]
        if is_register(master):
            return self.leaf(f"leaf {instance} {output}")
        key = (master, output)
        if key not in self.compiled:
            if key not in self.functions:
                fail(f"no function for {master}/{output}")
            self.compiled[key] = compile_function(self.functions[key])
        values = {pin: self.memory[net] for pin, net in pins.items() if pin not in self.outputs.get(master, ()) and net is not None}
        return self.compiled[key](values) & MASK


def informative(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= 32


# ENDPOINTS
# Register and clock-gate inputs other than the clock, macro inputs and
# output ports, with the net that feeds each
def endpoints(netlist, outputs):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_register(master):
            continue
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or pin in ("CLK", "clk", "SI", "SE") or net is None:
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description="Copy the cones of changed registers from a new synthesis into a routed netlist.")
    parser.add_argument("--before", required=True, help="synthesis of the routed RTL")
    parser.add_argument("--after", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that the layout drives")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    outputs = read_lef(arguments.lef)
    functions = read_liberty(arguments.liberty)
    before = Netlist(arguments.before, outputs)
    after = Netlist(arguments.after, outputs)
    routed = Netlist(arguments.routed, outputs)
    after_values = Signatures(after, outputs, functions)
    routed_values = Signatures(routed, outputs, functions)

    # REGISTERS BY NAME
    before_registers = {name for name, (master, pins) in before.cells.items() if is_register(master)}
    after_registers = {name for name, (master, pins) in after.cells.items() if is_register(master)}
    added = sorted(after_registers - before_registers)
    removed = sorted(before_registers - after_registers)
    missing = sorted(name for name in before_registers if name not in routed.cells)
    if removed:
        fail(f"registers removed by the change are not handled: {', '.join(removed[:5])}")
    if missing:
        fail(f"registers of the synthesis missing in the routed netlist: {', '.join(missing[:5])}")
    for name in added:
        if function(after.cells[name][0]) != "DFFHQN":
            fail(f"new register {name} is a {after.cells[name][0]}")

    # A register that changes its clock gate is not handled
    def clock_driver(netlist, name):
        net = netlist.cells[name][1].get("CLK")
        driver = netlist.driver.get(net)
        return None if driver is None else driver[0]
    for name in before_registers & after_registers:
        if function(before.cells[name][0]) == "DFFHQN" and clock_driver(before, name) != clock_driver(after, name):
            fail(f"register {name} changes its clock")

    # CHANGED ENDPOINTS
    # An endpoint changes where its net in the new synthesis simulates
    # otherwise than its net in the routed lane
    after_ends = endpoints(after, outputs)
    routed_ends = endpoints(routed, outputs)
    changed = []
    for key, net in sorted(after_ends.items()):
        if key[0] in added:
            changed.append(key)
            continue
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
            continue
        if key not in routed_ends:
            fail(f"endpoint {key[0]}/{key[1]} is not in the routed lane")
        if after_values.value(net) == routed_values.value(routed_ends[key]):
            continue
        if key[0] == "port":
            fail(f"output port {key[1]} changes, but the partition pins are frozen")
        changed.append(key)

    # NETS OF THE ROUTED LANE BY SIGNATURE
    # A net is taken from the driver nearest its source, the gate ahead of
    # any buffers, and from the first of equal nets in the netlist's order
    built = {}
    copies = {}
    for net in routed.driver:
        value = routed_values.value(net)
        if not informative(value):
            continue
        source, driver = routed_values.source(net)
        reference = ("port", driver[1]) if driver[0] == "port" else ("pin", driver[0], driver[1])
        built.setdefault(value, reference)
        copies.setdefault(value, set())
        # Buffered copies and clones of the net serve as well, hold
        # buffers aside, which would lengthen the new paths
        own = routed.driver[net]
        if own[0] != "port" and not function(routed.cells[own[0]][0]).startswith("HB"):
            copies[value].add(("pin", own[0], own[1]))

    # PATCH
    cells = []
    nets = {}
    reused = set()

    def wire(net):
        value = after_values.value(net)
        if value in built:
            reused.add(value)
            return built[value]
        if net in nets:
            return nets[net]
        source, driver = after_values.source(net)
        if driver is None or driver[0] == "port":
            fail(f"net {net} has no driver in the routed lane")
        instance, output = driver
        master, pins = after.cells[instance]
        if is_register(master):
            if instance not in added:
                fail(f"register {instance} is not matched in the routed lane")
            nets[net] = ("new", f"{instance}/{output}")
            return nets[net]
        if function(master) in ("TIEHI", "TIELO"):
            fail("a new cone needs a constant")
        nets[net] = ("new", f"{instance}/{output}")
        connections = []
        for pin in sorted(pins):
            if pin in outputs.get(master, ()):
                connections.append((pin, ("new", f"{instance}/{pin}")))
            else:
                connections.append((pin, wire(pins[pin])))
        cells.append((instance, master, connections))
        return nets[net]

    registers = []
    for name in added:
        master, pins = after.cells[name]
        clock_peers = sorted(other for other, (other_master, other_pins) in after.cells.items()
                             if other in before_registers and other_pins.get("CLK") == pins["CLK"] and function(other_master) == "DFFHQN")
        if not clock_peers:
            fail(f"no register of the routed lane shares the clock of {name}")
        registers.append((name, master, wire(pins["D"]), clock_peers))
    rewired = []
    for key in changed:
        if key[0] in added:
            continue
        rewired.append((key[0], key[1], wire(after_ends[key])))

    # RESULT
    def reference(item):
        return "{" + " ".join(tcl(word) for word in item) + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/eco_patch.py from {arguments.after} and {arguments.routed}\n")
        out.write("set eco_registers {\n")
        for name, master, data, peers in registers:
            out.write(f"  {{{tcl(name)} {master} {reference(data)} {{{' '.join(tcl(peer) for peer in peers)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{tcl(pin)} {reference(net)}" for pin, net in connections)
            out.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_copies {\n")
        for value in sorted(reused, key=lambda value: built[value]):
            others = sorted(copies[value] - {built[value]})
            if others and built[value][0] == "pin":
                out.write(f"  {tcl(built[value][1] + '/' + built[value][2])} {{{' '.join(reference(other) for other in others)}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for instance, pin, net in rewired:
            out.write(f"  {{{tcl(instance)} {tcl(pin)} {reference(net)}}}\n")
        out.write("}\n")

    print(f"registers: {len(before_registers)} before, {len(after_registers)} after, added {', '.join(added) or 'none'}")
    print(f"endpoints changed: {len(changed)} ({len(rewired)} rewired, {len(changed) - len(rewired)} of new registers)")
    for key in changed:
        print(f"  {key[0]}/{key[1]}")
    print(f"new cells: {len(cells)} gates and {len(registers)} registers, {len(reused)} nets of the routed lane reused")


if __name__ == "__main__":
    main()
