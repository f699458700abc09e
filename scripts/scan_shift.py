#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
import time

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z_0-9]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z_0-9]*)\s+(\\\S+|[A-Za-z_][A-Za-z_0-9]*)\s*\(")


def fail(message):
    print(f"FAIL: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_netlist(path, modules):
    name = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                name = found.group(1)
                modules[name] = {"ports": [], "masters": {}, "wired": set()}
                continue
            if name is None:
                continue
            found = PORT.match(line)
            if found:
                direction, high, low, port = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                modules[name]["ports"].append((direction, port, width))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters = modules[name]["masters"]
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
                if not line.rstrip().endswith("();"):
                    modules[name]["wired"].add(found.group(1))
    return modules


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as model:
            for line in model:
                found = MODULE.match(line)
                if found:
                    names.add(found.group(1))
    return names


def scan_flops(module, modules):
    total = 0
    for master, count in modules[module]["masters"].items():
        if master.startswith("SDF"):
            total += count
        elif master in modules:
            total += count * scan_flops(master, modules)
    return total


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
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then its partitions' netlists")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[], help="modules that replace cells and macros")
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
    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        read_netlist(path, modules)
    with open(arguments.netlists[0]) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                top = found.group(1)
                break
        else:
            fail(f"no module in {arguments.netlists[0]}")
    ports = modules[top]["ports"]
    widths = {name: width for direction, name, width in ports}
    if widths.get("scan_in") != arguments.chains or widths.get("scan_out") != arguments.chains:
        fail(f"{top} has scan_in[{widths.get('scan_in')}] and scan_out[{widths.get('scan_out')}], "
             f"not {arguments.chains} chains")

    # CELL MODELS
    replaced = model_names(arguments.model)
    cells = os.path.join(work, "cells.v")
    write_cells(arguments.liberty, cells, replaced)
    known = model_names([cells]) | replaced | set(modules)
    missing = sorted({master for module in modules.values() for master in module["masters"]} - known)
    wired = {master for module in modules.values() for master in module["wired"]}
    if set(missing) & wired:
        fail(f"no model for {', '.join(sorted(set(missing) & wired))}")

    # Taps and other cells without pins get empty modules
    if missing:
        with open(cells, "a") as out:
            for master in missing:
                out.write(f"module {master}();\nendmodule\n")
    expected = scan_flops(top, modules)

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

    # CHAIN LENGTHS
    # SDFHx1 drives only QN, so a chain of n flops inverts its input n times
    failed = 0
    total = 0
    for chain in range(arguments.chains):
        position = arguments.chains - 1 - chain
        seen = sum(1 << cycle for cycle, row in enumerate(rows) if row[position] == "1")
        matches = measure(sent[chain], seen, cycles, arguments.overlap)
        if len(matches) != 1:
            print(f"chain {chain}: FAIL, scan_out does not repeat scan_in at any delay up to {arguments.max_length} cycles"
                  if not matches else f"chain {chain}: FAIL, {len(matches)} delays fit")
            failed += 1
            continue
        length, inverted = matches[0]
        if length == 0:
            print(f"chain {chain}: FAIL, scan_in reaches scan_out with no flop")
            failed += 1
        elif inverted != length % 2:
            print(f"chain {chain}: FAIL, {length} flops but {'inverted' if inverted else 'not inverted'}")
            failed += 1
        else:
            print(f"chain {chain}: {length} flops")
        total += length

    print(f"{top}: {total} flops in {arguments.chains} chains, {expected} scan flops in the netlists")
    print(f"build {built - start:.0f} s, run {time.time() - built:.0f} s")
    if failed:
        fail(f"{failed} of {arguments.chains} chains broken")
    if total != expected:
        fail(f"the chains hold {total} flops and the netlists {expected} scan flops")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
