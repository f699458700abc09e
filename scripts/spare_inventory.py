#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(.+)_([A-Za-z0-9]+)_(\d+)$")
FILL_PREFIXES = ("FILLER", "DECAP")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
CHAIN_PREFIXES = ("BUF", "HB", "INV")
CLOCK_PREFIXES = ("BUF", "HB", "INV", "CKINV", "ICG")
MAX_SHARE = 1.3                          # percent of the level's cell area
FAR = 20.0                               # um in x plus y, a metal-only change's reach
SWAPPED = {"E", "W", "FE", "FW"}

failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def note(text):
    print("NOTE  " + text)


def plain(name):
    return name.replace("\\", "")


def short(master):
    return master.split("_ASAP7")[0]


# SETTINGS
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces in %r" % text[:60])
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def tcl_setting(text, name, default=None):
    match = re.search(r"^set\s+%s\s+" % re.escape(name), text, re.M)
    if not match:
        if default is not None:
            return default
        raise ValueError("settings file sets no %s" % name)
    rest = text[match.end():]
    if rest.startswith("{"):
        return tcl_words(rest[:closing_brace(rest) + 1])[0]
    return rest.split()[0]


def closing_brace(text):
    depth = 0
    for index, char in enumerate(text):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0:
            return index
    raise ValueError("unbalanced braces in the settings")


def pairs(words):
    if len(words) % 2:
        raise ValueError("%r is not a list of cell and count" % " ".join(words))
    return [(master, int(count)) for master, count in zip(words[::2], words[1::2])]


def read_settings(path):
    text = Path(path).read_text()
    words = tcl_words(tcl_setting(text, "spare_clusters"))
    if not words or len(words) % 4:
        raise ValueError("spare_clusters in %s is not a list of name, patterns, clock, count" % path)
    clusters = []
    for name, patterns, clock, count in zip(*[iter(words)] * 4):
        clusters.append({"name": name, "patterns": tcl_words(patterns), "clock": clock, "count": int(count)})
    mix = tcl_words(tcl_setting(text, "spare_mix"))
    extra = tcl_words(tcl_setting(text, "spare_extra", ""))
    names = [c["name"] for c in clusters]
    for line in extra[::2]:
        if line not in names:
            raise ValueError("spare_extra in %s names %s, which spare_clusters lacks" % (path, line))
    extra = dict(zip(extra[::2], extra[1::2]))
    for cluster in clusters:
        cells = {}
        for master, count in pairs(mix) + pairs(tcl_words(extra.get(cluster["name"], ""))):
            cells[master] = cells.get(master, 0) + count
        cells.update({"TIELOx1_ASAP7_75t_R": 1, "TIEHIx1_ASAP7_75t_R": 1})
        cluster["cells"] = cells
        cluster["mix"] = {short(m): n for m, n in cells.items()}
    mix = {short(m): n for m, n in pairs(mix)}
    zones = tcl_words(tcl_setting(text, "sparse_zones"))
    halo = [float(v) for v in tcl_words(tcl_setting(text, "macro_halo"))]
    return {"clusters": clusters,
            "mix": mix,
            "zones": [zones[i:i + 4] for i in range(0, len(zones), 4)],
            "halo": halo}


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(v) for v in words[1:] if re.fullmatch(r"-?[\d.]+", v)]
                macro["pins"][pin]["rects"].append(numbers[-4:])
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = None
    return macros


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": None, "die": None}
    section = None
    statement = []
    net = None
    connections_done = False
    with open(path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if section == "NETS":
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    design["nets"][net] = []
                    connections_done = False
                    text = text[len(text.split()[1]) + 3:]
                if net is not None and not connections_done:
                    head = text.split("+")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        design["nets"][net].append((plain(inst), plain(pin)))
                    if "+" in text or text.endswith(";"):
                        connections_done = True
                if text.endswith(";"):
                    net = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", whole)
                design["components"][plain(words[1])] = {
                    "master": words[2],
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place and place.group(2) else None,
                    "y": int(place.group(3)) if place and place.group(3) else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                rect = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
                if rect and place:
                    x1, y1, x2, y2 = (int(v) for v in rect.groups())
                    design["pins"][plain(words[1])] = (int(place.group(1)) + (x1 + x2) / 2,
                                                       int(place.group(2)) + (y1 + y2) / 2)
    if design["units"] is None or design["die"] is None or not design["components"] or not design["nets"]:
        raise ValueError("%s lacks UNITS, DIEAREA, COMPONENTS or NETS" % path)
    if section is not None:
        raise ValueError("%s ends inside its %s section" % (path, section))
    return design


class Layout:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.units = design["units"]
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = {}
        for net, members in self.nets.items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
        unknown = sorted({c["master"] for c in self.components.values() if c["master"] not in lefs})
        if unknown:
            raise ValueError("%d masters not in the LEFs, first %s" % (len(unknown), unknown[0]))

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else ""

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        pins = self.lefs[self.master(inst)]["pins"]
        if pin not in pins:
            raise ValueError("%s has no pin %s (%s)" % (inst, pin, self.master(inst)))
        return pins[pin]["direction"]

    def box(self, inst):
        c = self.components[inst]
        width, height = self.lefs[c["master"]]["size"]
        if c["orient"] in SWAPPED:
            width, height = height, width
        return (c["x"], c["y"], c["x"] + round(width * self.units), c["y"] + round(height * self.units))

    def pin_point(self, inst, pin):
        """Centre of a macro pin's shapes in the level's frame"""
        c = self.components[inst]
        rects = self.lefs[c["master"]]["pins"][pin]["rects"]
        if not rects:
            raise ValueError("%s has no shape for pin %s" % (c["master"], pin))
        x = sum(r[0] + r[2] for r in rects) / 2 / len(rects)
        y = sum(r[1] + r[3] for r in rects) / 2 / len(rects)
        width, height = self.lefs[c["master"]]["size"]
        flips = {"N": (x, y), "FN": (width - x, y), "FS": (x, height - y), "S": (width - x, height - y)}
        if c["orient"] not in flips:
            raise ValueError("%s is turned %s, which the inventory does not follow" % (inst, c["orient"]))
        x, y = flips[c["orient"]]
        return c["x"] + x * self.units, c["y"] + y * self.units

    def area(self, inst):
        width, height = self.lefs[self.master(inst)]["size"]
        return width * height

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) in ("OUTPUT", "INOUT")]

    def ports(self, net):
        return [pin for inst, pin in self.nets.get(net, []) if inst == "PIN"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def sequential(self, inst):
        return self.master(inst).startswith(SEQUENTIAL_PREFIXES)

    def through(self, inst, prefixes):
        return self.master(inst).startswith(prefixes)


# TRACES
def scan_enable_nets(layout):
    """Nets that carry scan_en, through buffers and pairs of inverters
    (repair builds parts of the tree from inverters)"""
    start = layout.pin_net.get(("PIN", "scan_en"))
    if start is None:
        return set()
    found = set()
    queue = [(start, False)]
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in found:
            continue
        found.add((net, inverted))
        for inst, pin in layout.loads(net):
            if pin == "A" and layout.through(inst, CHAIN_PREFIXES):
                output = layout.pin_net.get((inst, "Y"))
                if output:
                    queue.append((output, inverted != layout.master(inst).startswith("INV")))
    return {net for net, inverted in found if not inverted}


def clock_source(layout, net):
    """Port reached from a clock net back through buffers, inverters and
    clock gates, or why none was"""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        ports = layout.ports(net)
        if ports:
            return ports[0], None
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None, "%d drivers on %s" % (len(drivers), net)
        inst, pin = drivers[0]
        master = short(layout.master(inst))
        if master.startswith(("TIELO", "TIEHI")):
            return None, "tied by %s" % inst
        if not layout.through(inst, CLOCK_PREFIXES):
            return None, "driven by %s (%s)" % (inst, master)
        net = layout.pin_net.get((inst, "CLK" if master.startswith("ICG") else "A"))
    return None, "no port behind %s" % net


def next_stage(layout, net):
    """The scan input or scan output that a flop output reaches through
    buffers and inverters"""
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return "port", pin
            if inst.startswith("scan_out_buffer_") and pin == "A":
                return "port", inst
            if pin == "SI" and layout.sequential(inst):
                return "flop", inst
        for inst, pin in layout.loads(current):
            if pin == "A" and layout.through(inst, CHAIN_PREFIXES):
                output = layout.pin_net.get((inst, "Y"))
                if output:
                    queue.append(output)
    return None, None


def scan_source(layout, net):
    """What drives a scan input: a flop, a scan input port, or None"""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        ports = layout.ports(net)
        if any(p.startswith("scan_in") for p in ports):
            return "port " + [p for p in ports if p.startswith("scan_in")][0]
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        if layout.sequential(inst):
            return inst
        if not layout.through(inst, CHAIN_PREFIXES):
            return None
        net = layout.pin_net.get((inst, "A"))
    return None


def chains(layout):
    """Chain number of each flop reached from a scan input port"""
    found = {}
    for inst, pin in [m for members in layout.nets.values() for m in members]:
        if inst != "PIN" or not pin.startswith("scan_in["):
            continue
        chain = int(pin[len("scan_in["):-1])
        net = layout.pin_net[("PIN", pin)]
        kind, stage = next_stage(layout, net)
        while kind == "flop" and stage not in found:
            found[stage] = chain
            kind, stage = next_stage(layout, layout.pin_net.get((stage, "QN")) or layout.pin_net.get((stage, "Q")))
    return found


# PLACEMENT
def anchors(layout, cluster, units):
    """Centres of the slices of a cluster's registers, ports or partition
    pins, cut as the scan stage cuts them. A partition pin counts where it
    is, not at the offset below it where the scan stage puts the cluster."""
    points = []
    for pattern in cluster["patterns"]:
        if pattern.startswith("pin:"):
            points += [xy for name, xy in layout.design["pins"].items()
                       if fnmatch.fnmatchcase(name, pattern[4:])]
        elif pattern.startswith("partition:"):
            cells, pin = pattern[len("partition:"):].split("/")
            points += [layout.pin_point(inst, pin) for inst, c in sorted(layout.components.items())
                       if c["x"] is not None and fnmatch.fnmatchcase(inst, cells)
                       and layout.lefs[c["master"]]["class"].startswith("BLOCK") and pin in layout.lefs[c["master"]]["pins"]]
    for inst, c in layout.components.items():
        if c["x"] is None or not layout.sequential(inst) or SPARE_NAME.match(inst):
            continue
        if layout.lefs[c["master"]]["class"].startswith("BLOCK"):
            continue
        if any(fnmatch.fnmatchcase(inst, p) for p in cluster["patterns"]):
            box = layout.box(inst)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not points:
        return [], 0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    count = cluster["count"]
    result = []
    for slice_index in range(count):
        part = ordered[slice_index * len(ordered) // count:(slice_index + 1) * len(ordered) // count]
        result.append((sum(p[0] for p in part) / len(part) / units, sum(p[1] for p in part) / len(part) / units))
    return result, len(points)


def sparse_boxes(layout, settings):
    boxes = []
    halo = (settings["halo"][0] + 1.0) * layout.units
    for master, side, width, _ in settings["zones"]:
        found = [layout.box(i) for i, c in layout.components.items() if c["master"] == master and c["x"] is not None]
        if not found:
            raise ValueError("no %s for the sparse zone" % master)
        x1, y1 = min(b[0] for b in found), min(b[1] for b in found)
        x2, y2 = max(b[2] for b in found), max(b[3] for b in found)
        depth = float(width) * layout.units
        boxes.append({"east": (x2 + halo, y1, x2 + halo + depth, y2),
                      "west": (x1 - halo - depth, y1, x1 - halo, y2),
                      "north": (x1, y2 + halo, x2, y2 + halo + depth),
                      "south": (x1, y1 - halo - depth, x2, y1 - halo)}[side])
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy)


# TABLE
def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(r[i]) for r in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file", nargs="?", help="the level's layout, build/LEVEL/final.def unless given")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", help="the level's flow settings, flow/LEVEL.tcl unless given")
    parser.add_argument("--rst", help="write the table here as well")
    args = parser.parse_args()

    def_file = args.def_file or "build/%s/final.def" % args.level
    settings = read_settings(args.settings or "flow/%s.tcl" % args.level)
    if not args.lef:
        raise ValueError("no LEF given")
    lefs = read_lefs(args.lef)
    layout = Layout(read_def(def_file), lefs)
    units = layout.units
    print("layout %s" % def_file)

    # Spare instances by cluster
    clusters = {}
    for inst in sorted(layout.components):
        match = SPARE_NAME.match(inst)
        if match:
            clusters.setdefault(match.group(1), []).append(inst)
    expected = {}
    for line in settings["clusters"]:
        for index in range(line["count"]):
            name = line["name"] + str(index) if line["count"] > 1 else line["name"]
            expected[name] = (line, index)
    missing = [c for c in expected if c not in clusters]
    extra = [c for c in clusters if c not in expected]
    report(not missing and not extra, "%d spare clusters as the settings give %d (missing %s, not in the settings %s)" % (
        len(clusters), len(expected), ",".join(missing) or "none", ",".join(extra) or "none"))
    if not clusters:
        raise ValueError("no spare instance in %s" % def_file)

    # Cell area of the level
    cell_area = 0.0
    for inst, c in layout.components.items():
        lef = lefs[c["master"]]
        if c["status"] == "UNPLACED" or lef["class"].startswith("BLOCK") or c["master"].startswith(FILL_PREFIXES):
            continue
        cell_area += lef["size"][0] * lef["size"][1]

    enable_nets = scan_enable_nets(layout)
    report(bool(enable_nets), "scan_en reaches %d nets in its own polarity through buffers and inverters" % len(enable_nets))
    chain_of = chains(layout)

    unfixed, gate_inputs, gate_outputs, tie_nets, wrong_mix = [], [], [], [], []
    flop_d, flop_se, flop_clk, flop_si, flop_qn, off_chain = [], [], [], [], [], []
    zones = sparse_boxes(layout, settings)
    found_types = {short(layout.master(i)) for members in clusters.values() for i in members}
    unknown = sorted({m for line in settings["clusters"] for m in line["cells"] if m not in lefs})
    if unknown:
        raise ValueError("spare cells %s are not in the LEFs" % ", ".join(unknown))
    types = [t for t in list(settings["mix"]) + ["TIELOx1", "TIEHIx1"] if t in found_types]
    types += sorted(found_types - set(types))
    header = ["cluster", "x (um)", "y (um)", "beside", "CLK net (port)"] + types
    rows = []
    boxes = {}
    spare_area = 0.0
    spare_cells = 0
    spare_flops = 0

    for cluster in sorted(clusters, key=lambda c: (list(expected).index(c) if c in expected else len(expected), c)):
        members = clusters[cluster]
        low, high = "spare_%s_lo" % cluster, "spare_%s_hi" % cluster

        # Tie cells drive the cluster's own tie nets
        for net, kind in ((low, "TIELO"), (high, "TIEHI")):
            drivers = layout.drivers(net)
            if len(drivers) != 1 or drivers[0][0] not in members or not short(layout.master(drivers[0][0])).startswith(kind):
                tie_nets.append("%s driven by %s" % (net, ",".join(d[0] for d in drivers) or "nothing"))

        clocks = {}
        counts = {}
        cluster_boxes = []
        for inst in members:
            master = short(layout.master(inst))
            counts[master] = counts.get(master, 0) + 1
            spare_area += layout.area(inst)
            spare_cells += 1
            if layout.components[inst]["x"] is None:
                unfixed.append(inst + " unplaced")
                continue
            cluster_boxes.append(layout.box(inst))
            pins = lefs[layout.master(inst)]["pins"]
            signals = [p for p, d in pins.items() if d["use"] not in ("POWER", "GROUND")]

            if layout.sequential(inst):
                spare_flops += 1
                net = {p: layout.pin_net.get((inst, p), "no net") for p in signals}
                if net.get("D") != low:
                    flop_d.append("%s D on %s" % (inst, net.get("D")))
                if net.get("SE") not in enable_nets:
                    flop_se.append("%s SE on %s" % (inst, net.get("SE")))
                port, why = clock_source(layout, net.get("CLK"))
                if port is None:
                    flop_clk.append("%s CLK on %s, %s" % (inst, net.get("CLK"), why))
                elif cluster in expected and port != expected[cluster][0]["clock"]:
                    flop_clk.append("%s CLK from %s, the settings give %s" % (inst, port, expected[cluster][0]["clock"]))
                clocks.setdefault(port or "no port", set()).add(net.get("CLK"))
                if scan_source(layout, net.get("SI")) is None:
                    flop_si.append("%s SI on %s" % (inst, net.get("SI")))
                if next_stage(layout, net.get("QN"))[0] is None:
                    flop_qn.append("%s QN on %s" % (inst, net.get("QN")))
                if inst not in chain_of:
                    off_chain.append(inst)
                continue

            if layout.components[inst]["status"] != "FIXED":
                unfixed.append("%s %s" % (inst, layout.components[inst]["status"]))
            if master.startswith(("TIELO", "TIEHI")):
                continue
            for pin in signals:
                net = layout.pin_net.get((inst, pin), "no net")
                if pins[pin]["direction"] == "INPUT" and net not in (low, high):
                    gate_inputs.append("%s %s on %s" % (inst, pin, net))
                elif pins[pin]["direction"] == "OUTPUT" and len(layout.nets.get(net, [])) > 1:
                    gate_outputs.append("%s %s on %s with %d others" % (inst, pin, net, len(layout.nets[net]) - 1))

        box = (min(b[0] for b in cluster_boxes), min(b[1] for b in cluster_boxes),
               max(b[2] for b in cluster_boxes), max(b[3] for b in cluster_boxes))
        boxes[cluster] = box
        if cluster in expected and counts != expected[cluster][0]["mix"]:
            wanted = expected[cluster][0]["mix"]
            wrong_mix.append("%s with %s" % (cluster, ", ".join(
                "%d %s for %d" % (counts.get(m, 0), m, wanted.get(m, 0))
                for m in sorted(set(counts) | set(wanted)) if counts.get(m, 0) != wanted.get(m, 0))))
        if cluster in expected:
            line, index = expected[cluster]
            beside = " ".join(p[4:] + " ports" if p.startswith("pin:") else p for p in line["patterns"])
            if line["count"] > 1:
                beside += ", %d of %d" % (index + 1, line["count"])
        else:
            beside = "not in the settings"
        rows.append([cluster, "%.2f-%.2f" % (box[0] / units, box[2] / units), "%.2f-%.2f" % (box[1] / units, box[3] / units),
                     beside, ", ".join("%s (%s)" % (", ".join(sorted(nets)), port) for port, nets in sorted(clocks.items())) or "none"]
                    + [str(counts.get(t, 0)) for t in types])

    totals = [sum(int(r[5 + i]) for r in rows) for i in range(len(types))]
    rows.append(["total", "", "", "", ""] + [str(t) for t in totals])
    share = 100.0 * spare_area / cell_area if cell_area else float("inf")
    table = rst_table(header, rows)
    total_line = ("%d clusters, %d cells (%d flops), %.2f um2, %.2f%% of the level's %.1f um2 of "
                  "standard cells (tap cells included, fillers and macros left out)." % (
                      len(clusters), spare_cells, spare_flops, spare_area, share, cell_area))

    # RULES
    def listed(items, word):
        return "%d %s%s" % (len(items), word, ", first " + items[0] if items else "")

    mixes = sorted({(sum(line["cells"].values()),
                     sum(n * lefs[m]["size"][0] * lefs[m]["size"][1] for m, n in line["cells"].items()))
                    for line in settings["clusters"]})
    report(not wrong_mix, "every cluster holds the mix of its settings line, %s (%s)" % (
        " or ".join("%d cells, %.2f um2" % mix for mix in mixes), listed(wrong_mix, "not")))
    report(not unfixed, "every spare gate and tie cell FIXED (%s)" % listed(unfixed, "not"))
    report(not tie_nets, "each cluster's tie nets driven by its own tie cells (%s)" % listed(tie_nets, "not"))
    report(not gate_inputs, "every spare gate input on a tie net of its cluster (%s)" % listed(gate_inputs, "not"))
    report(not gate_outputs, "no spare gate output loaded (%s)" % listed(gate_outputs, "loaded"))
    report(not flop_d, "every spare flop's D on its cluster's tie-low net (%s)" % listed(flop_d, "not"))
    report(not flop_se, "every spare flop's SE on the scan enable tree (%s)" % listed(flop_se, "not"))
    report(not flop_clk, "every spare flop's CLK on a clock net from its cluster's clock port (%s)" % listed(flop_clk, "not"))
    report(not flop_si, "every spare flop's SI driven by a flop or a scan input port (%s)" % listed(flop_si, "not"))
    report(not flop_qn, "every spare flop's QN loaded by a scan input or a scan output buffer (%s)" % listed(flop_qn, "not"))
    report(not off_chain, "every spare flop on a chain traced from a scan input port (%s)" % listed(off_chain, "not"))
    report(share <= MAX_SHARE, "spare area %.2f um2, %.2f%% of %.1f um2 of cells, at most %.1f%%" % (
        spare_area, share, cell_area, MAX_SHARE))

    # PLACEMENT
    # Each cluster from the centre of its slice of the registers, ports or
    # partition pins that it serves, all cut again on this layout
    distances = []
    for cluster, box in boxes.items():
        if cluster not in expected:
            continue
        line, index = expected[cluster]
        centres, found = anchors(layout, line, units)
        centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        text = "%s at (%.1f, %.1f)" % (cluster, centre[0], centre[1])
        if centres:
            x, y = centres[index]
            distance = abs(centre[0] - x) + abs(centre[1] - y)
            distances.append((distance, cluster))
            text += ", %.1f um from its slice's centre (%.1f, %.1f) of %d matches" % (distance, x, y, found)
        else:
            distances.append((float("inf"), cluster))
            text += ", nothing matches %s" % " ".join(line["patterns"])
        others = [(gap(box, other) / units, name) for name, other in boxes.items() if name != cluster]
        if others:
            text += ", %.2f um from %s" % min(others)
        if any(overlap(box, zone) for zone in zones):
            text += ", in a sparse zone"
        note(text)
    beyond = ["%s at %.1f um" % (cluster, distance) for distance, cluster in sorted(distances, reverse=True) if distance > FAR]
    report(not beyond, "every cluster within %.0f um (x plus y) of its slice's centre, farthest %s (%s)" % (
        FAR, "%s at %.1f um" % tuple(reversed(max(distances))) if distances else "none", listed(beyond, "beyond")))

    far = []
    registers = 0
    for inst, c in layout.components.items():
        if c["x"] is None or not layout.sequential(inst) or SPARE_NAME.match(inst):
            continue
        registers += 1
        box = layout.box(inst)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(max(other[0] - x, x - other[2], 0) + max(other[1] - y, y - other[3], 0)
                       for other in boxes.values()) / units
        if distance > FAR:
            far.append((distance, inst))
    note("%d of %d registers more than %.0f um from every cluster%s" % (
        len(far), registers, FAR, ", farthest %s at %.1f um" % tuple(reversed(max(far))) if far else ""))
    by_chain = {}
    for inst, chain in chain_of.items():
        if SPARE_NAME.match(inst):
            by_chain[chain] = by_chain.get(chain, 0) + 1
    note("spare flops by chain: %s" % ", ".join("%d on %d" % (by_chain[c], c) for c in sorted(by_chain)))

    print()
    print(table)
    print()
    print(total_line)
    if args.rst:
        Path(args.rst).write_text(table + "\n\n" + total_line + "\n")
    print("%d of the rules failed" % len(failures) if failures else "SPARES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
