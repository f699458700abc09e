#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])(.+)")
DECLARATIONS = ("input", "output", "inout", "wire", "tri")
MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
MODEL_PORTS = re.compile(r"\b(input|output|inout)\b([^;)]*?)(?=[;)]|\b(?:input|output|inout)\b)", re.S)
MODEL_KEYWORDS = {"wire", "logic", "reg", "signed", "unsigned", "var"}
LIBERTY_GROUP = re.compile(r'\s*(cell|pin|ff)\s*\(([^)]*)\)')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;')
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]")
SHOWN = 10


def fail(message):
    print(f"FAIL: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def display(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST READER
class Tokens:
    def __init__(self, path):
        with open(path) as netlist:
            self.items = TOKEN.findall(COMMENT.sub(" ", netlist.read()))
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected or 'a token'} at token {self.index}, found {token}")
        self.index += 1
        return token


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(token):
    found = CONSTANT.fullmatch(token)
    width, base, digits = found.groups()
    digits = digits.replace("_", "").lower()
    if base in "dD":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base.lower()]
        bits = "".join(character * size if character in "xz?" else format(int(character, 16), f"0{size}b")
                       for character in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + ("z" if bit == "?" else bit) for bit in bits]


def read_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    high = int(tokens.take())
    tokens.take(":")
    low = int(tokens.take())
    tokens.take("]")
    return high, low


def read_expression(tokens):
    """Return the items of one connection: (name, None) for a whole net, (name, (high, low)) or ("'", bits)."""
    token = tokens.peek()
    if token == "{":
        tokens.take("{")
        items = read_expression(tokens)
        while tokens.peek() == ",":
            tokens.take(",")
            items += read_expression(tokens)
        tokens.take("}")
        return items
    if token == ")":
        return []
    token = tokens.take()
    if CONSTANT.fullmatch(token):
        return [("'", constant_bits(token))]
    if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
        fail(f"{tokens.path}: cannot read the connection {token} at token {tokens.index}")
    if tokens.peek() == "[":
        tokens.take("[")
        high = int(tokens.take())
        low = high
        if tokens.peek() == ":":
            tokens.take(":")
            low = int(tokens.take())
        tokens.take("]")
        return [(token, (high, low))]
    return [(token, None)]


def read_module(tokens, modules):
    name = tokens.take()
    module = {"order": [], "directions": {}, "bits": {}, "instances": [], "assigns": [],
              "masters": {}, "wired": set()}
    modules[name] = module
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            token = tokens.take()
            if token != ",":
                module["order"].append(token)
        tokens.take(")")
    tokens.take(";")
    while True:
        token = tokens.take()
        if token == "endmodule":
            return
        if token in DECLARATIONS:
            if tokens.peek() in ("wire", "reg", "logic"):
                tokens.take()
            bounds = read_range(tokens)
            while True:
                net = tokens.take()
                module["bits"][net] = [f"{net}[{index}]" for index in span(*bounds)] if bounds else [net]
                if token != "wire":
                    module["directions"][net] = token
                if tokens.take() == ";":
                    break
        elif token == "assign":
            target = read_expression(tokens)
            tokens.take("=")
            value = read_expression(tokens)
            tokens.take(";")
            module["assigns"].append((target, value))
        else:
            master = token
            if tokens.peek() == "#":
                tokens.take("#")
                depth = 0
                while True:
                    token = tokens.take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        break
            instance = tokens.take()
            tokens.take("(")
            connections = []
            while tokens.peek() != ")":
                if tokens.take() != ".":
                    fail(f"{tokens.path}: {display(instance)} connects by position, which the trace does not read")
                pin = tokens.take()
                tokens.take("(")
                connections.append((pin, read_expression(tokens)))
                tokens.take(")")
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            module["instances"].append((master, instance, connections))
            module["masters"][master] = module["masters"].get(master, 0) + 1
            if any(items for pin, items in connections):
                module["wired"].add(master)


def read_netlist(path, modules):
    tokens = Tokens(path)
    first = None
    while tokens.peek() is not None:
        tokens.take("module")
        first = first or tokens.peek()
        read_module(tokens, modules)
    return first


def expand(items, module):
    bits = []
    for name, select in items:
        if name == "'":
            bits += select
        elif select is None:
            bits += module["bits"].get(name, [name])
        else:
            bits += [f"{name}[{index}]" for index in span(*select)]
    return bits


# CELL LIBRARY
def evaluate(text, values):
    tokens = EXPRESSION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = unary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if peek() is not None:
        raise ValueError(text)
    return value


def scan_polarity(cell):
    """Return each output's inversion of SI with SE at 1, leaving out outputs that do not follow SI."""
    state, complement = cell["ff"]
    others = [pin for pin, direction in cell["directions"].items() if direction == "input" and pin not in ("SE", "SI")]
    polarities = {}
    for output, function in cell["functions"].items():
        seen = set()
        try:
            for scan_in in (0, 1):
                for setting in range(1 << len(others)):
                    values = {pin: (setting >> index) & 1 for index, pin in enumerate(others)}
                    values.update(SE=1, SI=scan_in)
                    stored = evaluate(cell["next_state"], values)
                    values.update({state: stored, complement: 1 - stored})
                    seen.add((scan_in, evaluate(function, values)))
        except (KeyError, ValueError, IndexError):
            continue
        if seen == {(0, 0), (1, 1)}:
            polarities[output] = 0
        elif seen == {(0, 1), (1, 0)}:
            polarities[output] = 1
    return polarities


def read_liberty(paths):
    """Return the role of every cell: a scan flop, a buffer, an inverter, a tie or another cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = LIBERTY_GROUP.match(line) or LIBERTY_ATTRIBUTE.match(line)
                if not found:
                    continue
                keyword, value = found.groups()
                value = value.strip().strip('"')
                if keyword == "cell":
                    cell = cells[value] = {"directions": {}, "functions": {}, "ff": None, "next_state": None}
                    pin = None
                elif cell is None:
                    continue
                elif keyword == "pin":
                    pin = value
                elif keyword == "direction" and pin:
                    cell["directions"][pin] = value
                elif keyword == "function" and pin:
                    cell["functions"][pin] = value
                elif keyword == "ff":
                    cell["ff"] = tuple(name.strip().strip('"') for name in value.split(","))
                    pin = None
                elif keyword == "next_state":
                    cell["next_state"] = value

    for cell in cells.values():
        inputs = [pin for pin, direction in cell["directions"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["directions"].items() if direction == "output"]
        cell["functions"] = {pin: function for pin, function in cell["functions"].items() if pin in outputs}
        cell["role"] = "other"
        if cell["ff"] and cell["next_state"] and {"SE", "SI"} <= set(inputs):
            cell["polarity"] = scan_polarity(cell)
            if cell["polarity"]:
                cell["role"] = "flop"
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
            try:
                table = tuple(evaluate(cell["functions"][outputs[0]], {inputs[0]: value}) for value in (0, 1))
            except (KeyError, ValueError, IndexError):
                table = None
            cell["input"] = inputs[0]
            cell["role"] = {(0, 1): "buffer", (1, 0): "inverter"}.get(table, "other")
        elif not inputs and len(outputs) == 1 and cell["functions"].get(outputs[0]) in ("0", "1"):
            cell["role"] = "tie"
            cell["value"] = cell["functions"][outputs[0]]
    return cells


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as model:
            text = COMMENT.sub(" ", model.read())
        for name, body in MODEL_MODULE.findall(text):
            directions[name] = {}
            for direction, names in MODEL_PORTS.findall(body):
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    if port not in MODEL_KEYWORDS:
                        directions[name][port] = direction
    return directions


# FLAT DESIGN
class Design:
    def __init__(self, modules, library, models):
        self.modules = modules
        self.library = library
        self.models = models
        self.parent = []
        self.names = []
        self.constants = {}
        self.cells = []

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def direction(self, master, pin):
        if master in self.library:
            return self.library[master]["directions"].get(pin)
        if master in self.models:
            return self.models[master].get(pin)
        return None

    def elaborate(self, name, path, nets):
        module = self.modules[name]
        local = dict(nets)

        def net(bit):
            if bit.startswith("'"):
                created = self.new_net(f"{path}{bit}")
                self.constants[created] = bit[1:]
                return created
            if bit not in local:
                local[bit] = self.new_net(path + display(bit))
            return local[bit]

        for port in module["directions"]:
            for bit in module["bits"][port]:
                net(bit)

        for target, value in module["assigns"]:
            targets, values = expand(target, module), expand(value, module)
            if len(targets) != len(values):
                fail(f"{name}: an assign joins {len(values)} bits to {len(targets)}")
            for left, right in zip(targets, values):
                self.join(net(left), net(right))

        for master, instance, connections in module["instances"]:
            label = path + display(instance)
            if master in self.modules:
                child = self.modules[master]
                ports = {}
                for pin, items in connections:
                    bits = expand(items, module)
                    if pin not in child["directions"]:
                        fail(f"{label}: {master} has no port {pin}")
                    if bits and len(bits) != len(child["bits"][pin]):
                        fail(f"{label}: {len(bits)} bits on the {len(child['bits'][pin])}-bit port {pin}")
                    for port_bit, bit in zip(child["bits"][pin], bits):
                        ports[port_bit] = net(bit)
                self.elaborate(master, label + "/", ports)
            else:
                pins = []
                for pin, items in connections:
                    for bit in expand(items, module):
                        pins.append((pin, net(bit)))
                self.cells.append((label, master, pins))
        return local


def trace(design, top, chains):
    """Follow every chain through buffers and inverters, from scan_in to scan_out."""
    library = design.library
    module = design.modules[top]
    ports = design.elaborate(top, "", {})
    scan_in = {design.find(ports[bit]): index for index, bit in enumerate(f"scan_in[{chain}]" for chain in range(chains))}
    scan_out = [design.find(ports[f"scan_out[{chain}]"]) for chain in range(chains)]

    drivers = {}
    unknown = {}
    for name, direction in module["directions"].items():
        if direction == "input":
            for bit in module["bits"][name]:
                drivers.setdefault(design.find(ports[bit]), []).append(("port", bit))
    constants = {design.find(net): value for net, value in design.constants.items()}

    flops = []
    for index, (name, master, pins) in enumerate(design.cells):
        for pin, net in pins:
            direction = design.direction(master, pin)
            if direction == "output":
                drivers.setdefault(design.find(net), []).append((index, pin))
            elif direction is None:
                unknown.setdefault(design.find(net), []).append(index)
        if library.get(master, {}).get("role") == "flop":
            flops.append(index)

    def role(index):
        return library.get(design.cells[index][1], {}).get("role", "unknown")

    def back(net):
        """Return the flop or scan_in that drives net through buffers and inverters, or a reason why none does."""
        inverters = 0
        path = []
        seen = set()
        while True:
            root = design.find(net)
            if root in seen:
                return None, f"a loop of buffers and inverters on {design.names[root]}", path
            seen.add(root)
            sources = drivers.get(root, [])
            if root in constants:
                return None, f"tied to {constants[root]}", path
            if not sources:
                if root in unknown:
                    masters = sorted({design.cells[index][1] for index in unknown[root]})
                    return None, f"net {design.names[root]} is driven by no known output (pins of {', '.join(masters)})", path
                return None, f"net {design.names[root]} has no driver", path
            if len(sources) > 1:
                return None, f"net {design.names[root]} has {len(sources)} drivers", path
            index, pin = sources[0]
            if index == "port":
                if root in scan_in:
                    return ("in", scan_in[root], inverters, 0), None, path
                return None, f"reaches the input port {pin}", path
            name, master, pins = design.cells[index]
            kind = role(index)
            if kind in ("buffer", "inverter"):
                path.append(index)
                inverters += kind == "inverter"
                inputs = [connected for connected_pin, connected in pins if connected_pin == library[master]["input"]]
                if not inputs:
                    return None, f"the input of {kind} {name} ({master}) is open", path
                net = inputs[0]
            elif kind == "flop" and pin in library[master]["polarity"]:
                return ("flop", index, inverters, library[master]["polarity"][pin]), None, path
            elif kind == "tie":
                return None, f"tied to {library[master]['value']} by {name} ({master})", path
            else:
                return None, f"driven by {name} ({master}), which is neither a buffer nor an inverter", path

    # Every scan input and scan_out bit, traced back to its source
    following = {}
    faults = []
    sinks = []
    for index in flops:
        name, master, pins = design.cells[index]
        nets = [net for pin, net in pins if pin == "SI"]
        if not nets:
            faults.append(f"SI of {name} is open")
            continue
        sinks.append((("flop", index), nets[0], f"SI of {name}"))
    for chain, net in enumerate(scan_out):
        sinks.append((("out", chain), net, f"scan_out[{chain}]"))
    for sink, net, label in sinks:
        source, reason, path = back(net)
        if source is None:
            faults.append(f"{label}: {reason}")
            continue
        kind, index, inverters, polarity = source
        following.setdefault((kind, index), []).append((sink, inverters, polarity, path))

    # Each chain, followed from its scan_in
    results = []
    on_chain = set()
    for chain in range(chains):
        node = ("in", chain)
        result = {"flops": 0, "inverters": 0, "inversions": 0, "elements": [], "fault": None}
        while True:
            nexts = following.get(node, [])
            if len(nexts) != 1:
                where = f"scan_in[{chain}]" if node[0] == "in" else f"QN of {design.cells[node[1]][0]}"
                reached = [design.cells[sink[1]][0] if sink[0] == "flop" else f"scan_out[{sink[1]}]"
                           for sink, inverters, polarity, path in nexts]
                result["fault"] = (f"the trace stops after {result['flops']} flops, {where} reaches "
                                   + (f"{len(reached)} scan inputs ({', '.join(reached[:3])})" if reached else
                                      "no scan input or scan_out through buffers and inverters"))
                break
            sink, inverters, polarity, path = nexts[0]
            result["inverters"] += inverters
            result["inversions"] += inverters + polarity
            result["elements"] += [(role(index), index) for index in reversed(path)]
            if sink[0] == "out":
                if sink[1] != chain:
                    result["fault"] = f"the trace ends at scan_out[{sink[1]}] after {result['flops']} flops"
                break
            if sink[1] in on_chain:
                result["fault"] = f"the trace meets {design.cells[sink[1]][0]} a second time"
                break
            on_chain.add(sink[1])
            result["flops"] += 1
            result["elements"].append(("flop", sink[1]))
            node = sink
        results.append(result)

    stray = [index for index in flops if index not in on_chain]
    if stray:
        faults.append(f"{len(stray)} scan flops are on no chain, {design.cells[stray[0]][0]} among them")
    return results, faults, len(flops)


def write_chains(path, design, results):
    with open(path, "w") as out:
        for chain, result in enumerate(results):
            for position, (kind, index) in enumerate(result["elements"]):
                name, master, pins = design.cells[index]
                out.write(f"{chain} {position} {kind} {name} {master}\n")


def write_cells(liberty, cells, replaced):
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    commands += [f"delete {name}" for name in sorted(replaced)]
    commands.append(f"write_verilog -noattr {cells}")
    script = cells + ".ys"
    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")

    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models from Liberty: {result.stderr.strip()[-400:]}")


def write_bench(path, top, ports, chains, cycles, period, pattern_file, high):
    clocks = [name for direction, name, width in ports if direction == "input" and name.endswith("clk")]
    if not clocks:
        fail(f"{top} has no clock input")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "",
        "  logic scan_clk = 1'b0;",
        f"  logic [{chains - 1}:0] chain_in = '0;",
        f"  wire [{chains - 1}:0] chain_out;",
        f"  logic [{chains - 1}:0] pattern [{cycles}];",
        "",
        f"  always #{period / 2} scan_clk = ~scan_clk;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for direction, name, width in ports:
        if name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "scan_clk"
        elif name in high:
            value = f"{width}'b" + "1" * width
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // The chain input changes after the falling edge and the output is",
        "  // read before the next rising edge, so a chain of n flops shows the",
        "  // input of n cycles before",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge scan_clk);",
        "      chain_in = pattern[cycle];",
        "      #1;",
        '      $display("OUT %b", chain_out);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def measure(sent, seen, cycles, overlap):
    """Return the delays and polarities at which the output repeats the input."""
    matches = []
    for delay in range(0, cycles - overlap + 1):
        window = cycles - delay
        mask = (1 << window) - 1
        difference = ((seen ^ (sent << delay)) >> delay) & mask
        if difference == 0:
            matches.append((delay, 0))
        elif difference == mask:
            matches.append((delay, 1))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist "
                                                 "and compare each chain with its trace through the netlists.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then its partitions' netlists")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", action="extend", default=[], help="modules that replace cells and macros")
    parser.add_argument("--high", nargs="*", default=["scan_en", "test_mode"],
                        help="inputs held at 1; every input ending in rst_n is held at 1 too")
    parser.add_argument("--period", type=float, default=10.0, help="scan clock period in ns")
    parser.add_argument("--max-length", type=int, default=2500)
    parser.add_argument("--overlap", type=int, default=400, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # NETLISTS
    modules = {}
    top = None
    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        first = read_netlist(path, modules)
        top = top or first
    if top is None:
        fail(f"no module in {arguments.netlists[0]}")
    module = modules[top]
    ports = [(module["directions"][name], name, len(module["bits"][name])) for name in module["order"]
             if name in module["directions"]]
    widths = {name: width for direction, name, width in ports}
    if widths.get("scan_in") != arguments.chains or widths.get("scan_out") != arguments.chains:
        fail(f"{top} has scan_in[{widths.get('scan_in')}] and scan_out[{widths.get('scan_out')}], "
             f"not {arguments.chains} chains")

    # TRACE
    # Polarity comes from the library's functions, so a cell model that disagrees
    # with the library shows up as a difference from the simulation
    for path in arguments.liberty + arguments.model:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    library = read_liberty(arguments.liberty)
    models = model_directions(arguments.model)
    design = Design(modules, library, models)
    traced, faults, expected = trace(design, top, arguments.chains)
    write_chains(os.path.join(work, "chains.txt"), design, traced)
    traced_at = time.time()

    # CELL MODELS
    replaced = set(models)
    cells = os.path.join(work, "cells.v")
    write_cells(arguments.liberty, cells, replaced)
    known = set(model_directions([cells])) | replaced | set(modules)
    missing = sorted({master for module in modules.values() for master in module["masters"]} - known)
    wired = {master for module in modules.values() for master in module["wired"]}
    if set(missing) & wired:
        fail(f"no model for {', '.join(sorted(set(missing) & wired))}")

    # Taps and other cells without pins get empty modules
    if missing:
        with open(cells, "a") as out:
            for master in missing:
                out.write(f"module {master}();\nendmodule\n")

    # PATTERN
    cycles = arguments.max_length + arguments.overlap
    generator = random.Random(arguments.seed)
    sent = [generator.getrandbits(cycles) for chain in range(arguments.chains)]
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str((sent[chain] >> cycle) & 1) for chain in reversed(range(arguments.chains))) + "\n")

    # BUILD AND RUN
    high = set(arguments.high) | {name for direction, name, width in ports if direction == "input" and name.endswith("rst_n")}
    bench = os.path.join(work, "scan_shift_bench.sv")
    write_bench(bench, top, ports, arguments.chains, cycles, arguments.period, pattern_file, high)
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(arguments.jobs), "--Mdir", build, "-o", "scan_shift",
               cells, *arguments.model, *arguments.netlists, bench]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the simulation did not build, see {work}/build.log")
    built = time.time()

    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}"], stdout=subprocess.PIPE,
                                stderr=log, text=True, cwd=work)
        log.write(result.stdout)
    if result.returncode != 0:
        fail(f"the simulation ended with exit code {result.returncode}, see {work}/run.log")
    rows = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("OUT ")]
    if len(rows) != cycles or any(len(row) != arguments.chains or set(row) - {"0", "1"} for row in rows):
        fail(f"the simulation printed {len(rows)} of {cycles} cycles, see {work}/run.log")

    # CHAIN LENGTHS AND POLARITY
    # Each flop's QN and every inverter on the path invert the chain once, so
    # its polarity is the parity of their sum in the trace
    failed = 0
    total = 0
    for chain in range(arguments.chains):
        position = arguments.chains - 1 - chain
        seen = sum(1 << cycle for cycle, row in enumerate(rows) if row[position] == "1")
        matches = measure(sent[chain], seen, cycles, arguments.overlap)
        path = traced[chain]
        inverters = f"{path['inverters']} inverter{'' if path['inverters'] == 1 else 's'}"
        expected_polarity = "inverted" if path["inversions"] % 2 else "not inverted"
        if len(matches) != 1:
            print(f"chain {chain}: FAIL, scan_out does not repeat scan_in at any delay up to {arguments.max_length} cycles"
                  if not matches else f"chain {chain}: FAIL, {len(matches)} delays fit")
            if path["fault"]:
                print(f"chain {chain}: FAIL, {path['fault']}")
            failed += 1
            continue
        length, inverted = matches[0]
        polarity = "inverted" if inverted else "not inverted"
        total += length
        if path["fault"]:
            print(f"chain {chain}: FAIL, {path['fault']}, where the simulation shifts through {length} flops")
            failed += 1
        elif length == 0:
            print(f"chain {chain}: FAIL, scan_in reaches scan_out with no flop")
            failed += 1
        elif length != path["flops"]:
            print(f"chain {chain}: FAIL, {length} flops but the trace has {path['flops']}")
            failed += 1
        elif polarity != expected_polarity:
            print(f"chain {chain}: FAIL, {length} flops but {polarity}, "
                  f"where the trace ({length} flops and {inverters}) gives {expected_polarity}")
            failed += 1
        else:
            print(f"chain {chain}: {length} flops and {inverters}, {polarity}")

    for fault in faults[:SHOWN]:
        print(f"trace: FAIL, {fault}")
    if len(faults) > SHOWN:
        print(f"trace: {len(faults) - SHOWN} more faults")
    print(f"{top}: {total} flops in {arguments.chains} chains, {expected} scan flops in the netlists")
    print(f"trace {traced_at - start:.0f} s, build {built - traced_at:.0f} s, run {time.time() - built:.0f} s")
    verdicts = []
    if failed:
        verdicts.append(f"{failed} of {arguments.chains} chains broken")
    if faults:
        verdicts.append(f"{len(faults)} fault{'' if len(faults) == 1 else 's'} in the trace")
    if total != expected:
        verdicts.append(f"the chains hold {total} flops and the netlists {expected} scan flops")
    for verdict in verdicts:
        print(f"FAIL: {verdict}")
    print("SCAN FAIL" if verdicts else "SCAN PASS")
    sys.exit(1 if verdicts else 0)


if __name__ == "__main__":
    main()
