#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

RULES = Path(__file__).with_name("floorplan_rules.toml")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PINS_WEST = {"N", "FS"}        # orientations that keep the LEF's west edge west
PINS_EAST = {"FN", "S"}
UNROTATED = PINS_WEST | PINS_EAST
FILL_PREFIXES = ("FILLER", "FILLERxp5", "DECAP")
VIA_PAD_UM = 0.014             # half the widest via pad on M2 to M5
WIRE_HALF_UM = 0.009           # half the narrowest wire, to which a centreline is widened

failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


# DEF
def def_statements(text, section):
    match = re.search(r"^\s*%s\b.*?;(.*?)^\s*END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS in %s" % path)
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA in %s" % path)
    design["die"] = [int(v) / scale for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, site))
    design["rows"] = rows

    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    pins = []
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins.append({
            "name": words[1],
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    design["pins"] = pins

    blockages = []
    block_text = re.search(r"^BLOCKAGES.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block_text:
        for statement in block_text.group(1).split(";"):
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not rect:
                continue
            layer = re.search(r"LAYER\s+(\S+)", statement)
            box = [int(v) / scale for v in rect.groups()]
            blockages.append({"layer": layer.group(1) if layer else None,
                              "placement": "PLACEMENT" in statement, "box": box})
    design["blockages"] = blockages

    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
        nets[words[1]] = {"members": members, "layers": layers, "shapes": net_shapes(statement, scale)}
    design["nets"] = nets

    special_wires = []
    for statement in def_statements(text, "SPECIALNETS"):
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(M\d|V\d)\s+(\d+)\s*(?:\+\s*SHAPE\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)", statement):
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1) / scale, int(y1) / scale
            x2 = x1 if x2 == "*" else int(x2) / scale
            y2 = y1 if y2 == "*" else int(y2) / scale
            special_wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), int(width) / scale))
    design["special_wires"] = special_wires
    return design


def net_shapes(statement, scale):
    """Wire segments and via pads of one routed net as (layers, x0, y0, x1, y1) in um"""
    shapes = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(VIA(\d)(\d)\w*)?|RECT\s*\(([^)]*)\)", part):
            if match.group(6) is not None:
                continue
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            last = (x, y)
            points.append(last)
            if match.group(3):
                pad = VIA_PAD_UM
                shapes.append(({"M" + match.group(4), "M" + match.group(5)}, x - pad, y - pad, x + pad, y + pad))
        half = WIRE_HALF_UM
        for a, b in zip(points, points[1:]):
            shapes.append(({layer}, min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                           max(a[0], b[0]) + half, max(a[1], b[1]) + half))
        if len(points) == 1:
            shapes.append(({layer}, points[0][0] - half, points[0][1] - half, points[0][0] + half, points[0][1] + half))
    return shapes


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatch(base, p) or fnmatch.fnmatch(name, p) for p in patterns)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# RULES
def check_pins(design, rules):
    x1, y1, x2, y2 = design["die"]
    tolerance = 1.0
    edges = {"north": lambda p: abs(p["y"] - y2) <= tolerance,
             "south": lambda p: abs(p["y"] - y1) <= tolerance,
             "west": lambda p: abs(p["x"] - x1) <= tolerance,
             "east": lambda p: abs(p["x"] - x2) <= tolerance}
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal_pins if p["x"] is None]
    report(not unplaced, "every signal pin placed (%d unplaced)" % len(unplaced))
    for edge in ("north", "west", "east"):
        patterns = rules.get(edge + "_ports", [])
        if not patterns:
            continue
        chosen = [p for p in signal_pins if matches(p["name"], patterns) and p["x"] is not None]
        wrong = [p["name"] for p in chosen if not edges[edge](p)]
        report(chosen and not wrong, "%d pins %s on the %s edge (%d elsewhere%s)" % (
            len(chosen), ",".join(patterns), edge, len(wrong), ": " + wrong[0] if wrong else ""))
        layers = rules.get(edge + "_layers")
        if layers:
            bad = [p["name"] for p in chosen if p["layer"] not in layers]
            report(not bad, "%s-edge pins on %s (%d not)" % (edge, "/".join(layers), len(bad)))
    if "south_ports" in rules:
        claimed = []
        for edge in ("north", "west", "east"):
            claimed += rules.get(edge + "_ports", [])
        rest = [p for p in signal_pins if p["x"] is not None and not matches(p["name"], claimed)]
        wrong = [p["name"] for p in rest if not edges["south"](p)]
        report(not wrong, "%d other pins on the south edge (%d elsewhere%s)" % (
            len(rest), len(wrong), ": " + wrong[0] if wrong else ""))
    top_layer = rules["top_layer"]
    high = [p["name"] for p in signal_pins if layer_index(p["layer"]) > layer_index(top_layer)]
    report(not high, "no pin above %s (%d above)" % (top_layer, len(high)))
    placed = {p["name"]: p["x"] for p in signal_pins}
    for base in rules.get("lane_order", []):
        if "%d" in base:
            xs = [placed.get(base % lane) for lane in range(4)]
        else:
            xs = [placed.get("%s[%d]" % (base, lane)) for lane in range(4)]
        ordered = None not in xs and all(xs[i] < xs[i + 1] for i in range(3))
        report(ordered, "%s pins in lane order from west to east" % base)


def bus_order(pins, name, copies):
    bits = sorted((int(p.split("[")[1].rstrip("]")) if "[" in p else 0, p)
                  for p in pins if p.split("[")[0] == name)
    bits = [p for _, p in bits]
    width = len(bits) // copies
    if not bits or width * copies != len(bits):
        raise ValueError("bus %s has %d bits, not %d copies" % (name, len(bits), copies))
    return [bits[copy * width + bit] for bit in range(width) for copy in range(copies)]


def check_pin_order(design, rules):
    """North pins of each lane in the published order, west to east, and
    on each layer no closer than the published pitch"""
    spec = rules.get("north_order")
    if not spec:
        return
    x1, y1, x2, y2 = design["die"]
    north = [p for p in design["pins"] if p["x"] is not None and abs(p["y"] - y2) <= 1.0
             and p["use"] not in ("POWER", "GROUND")]
    names = [p["name"] for p in north]
    lanes = ["cc%d_" % lane for lane in range(rules.get("north_order_lanes", 0))] or [""]
    expected = []
    for prefix in lanes:
        for bus in spec:
            name, _, copies = bus.partition("*")
            if prefix:
                name = name.replace("cc_", prefix, 1)
            expected += bus_order(names, name, int(copies or 1))
    found = [p["name"] for p in sorted(north, key=lambda p: p["x"])]
    wrong = next((i for i, (a, b) in enumerate(zip(expected, found)) if a != b), None)
    report(len(expected) == len(found) and wrong is None,
           "%d north pins in the published order (%d found%s)" % (
               len(expected), len(found), ", first out of order: %s where %s belongs" % (
                   found[wrong], expected[wrong]) if wrong is not None else ""))
    pitches = {layer: track["step"] for layer, track in rules["north_tracks"].items()}
    close = []
    for layer in {p["layer"] for p in north}:
        xs = sorted(p["x"] for p in north if p["layer"] == layer)
        pitch = pitches.get(layer, float("inf"))
        close += [(layer, b) for a, b in zip(xs, xs[1:]) if b - a < pitch - 1e-4]
    report(not close, "north pins at their layer's pitch or wider, %s (%d closer%s)" % (
        ", ".join("%s %.3f um" % item for item in sorted(pitches.items())), len(close),
        ", first on %s at %.3f um" % close[0] if close else ""))
    # Supply wires that reach the band under the edge, on a pin's layer
    if not rules.get("north_clear_of_supply"):
        return
    band = 2.5
    straps = [w for w in design["special_wires"] if w[0] in {p["layer"] for p in north} and w[4] >= y2 - band]
    # A pin's half width and its spacing, by layer (technology LEF)
    clearance = {"M3": 0.009 + 0.018, "M4": 0.012 + 0.024, "M5": 0.012 + 0.024}
    crossing = [p["name"] for p in north for w in straps
                if w[0] == p["layer"] and w[1] - w[5] / 2 - clearance.get(w[0], 0.05) < p["x"]
                < w[3] + w[5] / 2 + clearance.get(w[0], 0.05)]
    report(not crossing, "no north pin in line with a supply wire of its layer within %.1f um of the edge (%d%s)" % (
        band, len(crossing), ": " + crossing[0] if crossing else ""))


def check_pin_tracks(design, rules):
    """Color-cache pins of each lane on the published tracks of their layer,
    from the first to the last published slot, in the published number on
    each layer. At the top each lane's ports are held in that lane's frame."""
    tracks = rules.get("north_tracks")
    if not tracks:
        return
    origins = rules.get("north_lane_origins_um")
    frames = [("cc%d_" % lane, x) for lane, x in enumerate(origins)] if origins else [("cc_", 0.0)]
    tolerance = 0.5 / design["scale"]
    first, last = rules["north_span_um"]
    counts = rules["north_counts"]

    off = []
    for prefix, origin in frames:
        pins = [p for p in design["pins"] if p["name"].startswith(prefix) and p["x"] is not None]
        for p in pins:
            track = tracks.get(p["layer"])
            if not track:
                off.append("%s on %s, which has no published track" % (p["name"], p["layer"]))
                continue
            x = p["x"] - origin
            n = round((x - track["origin"]) / track["step"])
            error = x - (track["origin"] + track["step"] * n)
            if abs(error) > tolerance:
                off.append("%s on %s at %.3f um, %.0f nm %s of its track" % (
                    p["name"], p["layer"], p["x"], abs(error) * 1000, "east" if error > 0 else "west"))

        xs = [p["x"] - origin for p in pins]
        found = {layer: sum(1 for p in pins if p["layer"] == layer) for layer in sorted(counts)}
        in_span = bool(xs) and abs(min(xs) - first) <= tolerance and abs(max(xs) - last) <= tolerance
        report(in_span and found == counts, "%s* pins from %.3f to %.3f um in the lane's frame, %s (found %s, %s)" % (
            prefix, first, last, ", ".join("%d on %s" % (counts[layer], layer) for layer in sorted(counts)),
            "%.3f to %.3f um" % (min(xs), max(xs)) if xs else "none",
            ", ".join("%d on %s" % (found[layer], layer) for layer in sorted(found))))

    report(not off, "north pins on the published tracks, %s%s (%d off%s)" % (
        ", ".join("%s %g + %g n um" % (layer, track["origin"], track["step"]) for layer, track in sorted(tracks.items())),
        ", in lanes at %s um" % ", ".join("%g" % x for x in origins) if origins else "",
        len(off), ", first " + off[0] if off else ""))


def check_pin_slots(design, rules):
    """A lane's pin slots: kept clear of pins, closed by a routing blockage on
    their track from the south edge inward, and free of every wire there. A
    pin of a later stepping may take a slot, which then has no blockage."""
    slots = rules.get("pin_slots")
    if not slots:
        return
    depth = rules["pin_slot_depth_um"]
    clearance = rules["pin_slot_clearance_um"]
    half_width = rules["pin_slot_half_width_um"]
    south = [p for p in design["pins"] if p["x"] is not None and abs(p["y"] - design["die"][1]) <= 1.0
             and p["use"] not in ("POWER", "GROUND")]
    for slot in slots:
        x, layer, name = slot["x"], slot["layer"], slot["name"]
        group = [p["x"] for p in south if matches(p["name"], slot["beside"])]
        report(bool(group) and min(group) < x < max(group), "slot %s at %.3f um among the %s pins (%s)" % (
            name, x, ",".join(slot["beside"]), "%.3f to %.3f um" % (min(group), max(group)) if group else "none"))
        takers = [p["name"] for p in south if abs(p["x"] - x) < 0.0005 and p["layer"] == layer
                  and matches(p["name"], rules.get("slot_pins", []))]
        near = [p["name"] for p in south if abs(p["x"] - x) < clearance - 0.0005 and p["name"] not in takers]
        report(not near, "slot %s clear of other pins by %.2f um (%d closer%s)" % (
            name, clearance, len(near), ": " + near[0] if near else ""))
        blocked = [b for b in design["blockages"] if b["layer"] == layer and not b["placement"]
                   and b["box"][0] <= x - half_width + 0.0005 and b["box"][2] >= x + half_width - 0.0005
                   and b["box"][1] <= design["die"][1] + 0.0005 and b["box"][3] >= design["die"][1] + depth - 0.0005]
        if takers:
            report(not blocked, "slot %s taken by %s, its blockage gone" % (name, takers[0]))
        else:
            report(len(blocked) == 1, "slot %s blocked on %s for %.1f um from the edge (%d blockages)" % (
                name, layer, depth, len(blocked)))
        window = (x - half_width, design["die"][1], x + half_width, design["die"][1] + depth)
        entering = [net for net, data in design["nets"].items()
                    if not any(member == ("PIN", taker) for taker in takers for member in data["members"])
                    and any(layer in shape[0] and shape[1] < window[2] and shape[3] > window[0]
                            and shape[2] < window[3] and shape[4] > window[1] for shape in data["shapes"])]
        report(not entering, "slot %s free of wires within %.1f um of the edge (%d nets%s)" % (
            name, depth, len(entering), ": " + entering[0] if entering else ""))


def check_partition_slots(design, lefs, rules):
    """Below each lane, the top's blockage over every slot track down to the
    spare clusters, and no wire of the top in it. A slot that a later
    stepping's pin takes has its blockage removed, one slot a lane at most."""
    slots = rules.get("partition_pin_slots")
    if not slots:
        return
    depth = rules["partition_slot_depth_um"]
    half_width = rules["pin_slot_half_width_um"]
    taken_pins = rules.get("slot_pins", [])
    for block in rules["north_blocks"]:
        component = next((c for c in design["components"] if c["name"] == block), None)
        if not component or not component["placed"]:
            report(False, "%s placed for its slots" % block)
            continue
        uses_slot = any((block, pin) in data["members"] for pin in taken_pins for data in design["nets"].values())
        open_slots = []
        for slot in slots:
            x = component["x"] + slot["x"]
            bottom, top = component["y"] - depth, component["y"]
            blocked = [b for b in design["blockages"] if b["layer"] == slot["layer"] and not b["placement"]
                       and b["box"][0] <= x - half_width + 0.0005 and b["box"][2] >= x + half_width - 0.0005
                       and b["box"][1] <= bottom + 0.0005 and b["box"][3] >= top - 0.0005]
            if not blocked:
                open_slots.append(slot["name"])
                continue
            window = (x - half_width, bottom, x + half_width, top)
            entering = [net for net, data in design["nets"].items()
                        if any(slot["layer"] in shape[0] and shape[1] < window[2] and shape[3] > window[0]
                               and shape[2] < window[3] and shape[4] > window[1] for shape in data["shapes"])]
            report(not entering, "%s slot %s blocked and free of the top's wires for %.1f um below the lane (%d nets%s)" % (
                block, slot["name"], depth, len(entering), ": " + entering[0] if entering else ""))
        if uses_slot:
            report(len(open_slots) == 1 and open_slots[0].startswith("cfg"),
                   "%s: one configuration slot opened for %s (%s)" % (block, ",".join(taken_pins), ",".join(open_slots) or "none"))
        else:
            report(not open_slots, "%s: every slot blocked (%d open%s)" % (
                block, len(open_slots), ": " + open_slots[0] if open_slots else ""))


def check_macros(design, lefs, rules, core):
    placed_macros = [c for c in design["components"]
                     if lefs.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    rotated = [c["name"] for c in placed_macros if c["orient"] not in UNROTATED]
    report(not rotated, "no macro rotated (%d rotated)" % len(rotated))
    cx1, cy1, cx2, cy2 = core
    for rule in rules.get("macros", []):
        found = [c for c in placed_macros if c["master"] == rule["master"]]
        wanted = []
        for c in found:
            w, h = lefs[c["master"]]["size"]
            at_east = abs(c["x"] + w - cx2) <= 3.0
            at_west = abs(c["x"] - cx1) <= 3.0
            at_south = abs(c["y"] - cy1) <= 3.0
            place_ok = {"east": at_east, "west": at_west, "south-west": at_west and at_south,
                        "south-east": at_east and at_south}[rule.get("edge") or rule.get("corner")]
            face_ok = c["orient"] in (PINS_WEST if rule["pins"] == "west" else PINS_EAST)
            if place_ok and face_ok:
                wanted.append(c["name"])
        report(len(wanted) == rule["count"], "%d %s at the %s, pins %s (found %d)" % (
            rule["count"], rule["master"], rule.get("edge") or rule.get("corner"), rule["pins"], len(wanted)))


def check_top_blocks(design, lefs, rules):
    x1, y1, x2, y2 = design["die"]
    by_name = {c["name"]: c for c in design["components"]}
    boxes = {}
    for name in rules["north_blocks"] + rules["south_blocks"]:
        c = by_name.get(name)
        if not c or not c["placed"]:
            report(False, "%s placed" % name)
            continue
        w, h = lefs[c["master"]]["size"]
        boxes[name] = (c["x"], c["y"], c["x"] + w, c["y"] + h)
    north = [boxes[n] for n in rules["north_blocks"] if n in boxes]
    if len(north) == len(rules["north_blocks"]):
        ordered = all(north[i][0] < north[i + 1][0] for i in range(len(north) - 1))
        report(ordered, "lanes in order from west to east")
        report(all(y2 - b[3] <= 12.0 for b in north), "lanes along the north edge")
        channels = [north[i + 1][0] - north[i][2] for i in range(len(north) - 1)]
        report(all(0 <= c <= rules["max_channel_um"] for c in channels),
               "channels between lanes %s um, at most %.0f" % (
                   ", ".join("%.1f" % c for c in channels), rules["max_channel_um"]))
    for name in rules["south_blocks"]:
        if name in boxes:
            report(boxes[name][1] - y1 <= 12.0, "%s on the south edge" % name)
    ratio = (x2 - x1) / (y2 - y1)
    low, high = rules["aspect"]
    report(low <= ratio <= high, "outline %.1f x %.1f um, aspect %.2f (%.1f to %.1f)" % (
        x2 - x1, y2 - y1, ratio, low, high))


def check_keepout(design, lefs, rules):
    size = rules["keepout_um"]
    x1, y1, x2, y2 = design["die"]
    found = [b for b in design["blockages"] if b["placement"]
             and abs(b["box"][2] - b["box"][0] - size) < 0.5 and abs(b["box"][3] - b["box"][1] - size) < 0.5]
    report(len(found) == 1, "one %.0f x %.0f um placement keep-out (found %d)" % (size, size, len(found)))
    if not found:
        return
    box = found[0]["box"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    report(centre[1] < (y1 + y2) / 2 and abs(centre[0] - (x1 + x2) / 2) > size,
           "keep-out off centre in the south half at (%.1f, %.1f)" % centre)
    routed = {b["layer"] for b in design["blockages"] if b["layer"] and overlap(b["box"], box)}
    lower = [l for l in LAYER_ORDER if layer_index(l) < layer_index(rules["keepout_free_below"])]
    missing = [l for l in lower if l not in routed]
    report(not missing, "routing blockage on %s-%s over the keep-out (missing %s)" % (
        lower[0], lower[-1], ",".join(missing) or "none"))
    inside = []
    for c in design["components"]:
        if not c["placed"] or c["master"] not in lefs:
            continue
        w, h = lefs[c["master"]]["size"]
        if overlap((c["x"], c["y"], c["x"] + w, c["y"] + h), box):
            inside.append(c["name"])
    report(not inside, "no cell in the keep-out (%d inside)" % len(inside))
    rows = [r for r in design["rows"] if overlap((r[0], r[1], r[0] + r[2], r[1] + 0.27), box)]
    report(not rows, "no row in the keep-out (%d)" % len(rows))
    wires = [w for w in design["special_wires"] if layer_index(w[0].replace("V", "M")) < layer_index(rules["keepout_free_below"])
             and overlap(w[1:], box)]
    report(not wires, "no supply wire below %s in the keep-out (%d)" % (rules["keepout_free_below"], len(wires)))


def trace_chains(design, rules):
    sinks = {}
    driver_net = {}
    port_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["members"]:
            if inst == "PIN":
                port_net[pin] = name
            sinks.setdefault(name, []).append((inst, pin))
            if pin in ("QN", "Q", "Y"):
                driver_net[(inst, pin)] = name
    masters = {c["name"]: c["master"] for c in design["components"]}

    # Next stage of a chain: the scan input or the scan output reached from a
    # net through buffers and inverters only
    def next_stage(net, end):
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                if inst == "PIN" and pin == end:
                    return "end", None
                if pin == "SI" and masters.get(inst, "").startswith("SDF"):
                    return "flop", inst
            for inst, pin in sinks.get(current, []):
                if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "HB")):
                    output = driver_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return "lost", None

    lengths = {}
    for chain in rules.get("traced_chains", range(rules["chains"])):
        net = port_net.get("scan_in[%d]" % chain)
        end = "scan_out[%d]" % chain
        count = 0
        visited = set()
        result = None
        while net and count < 100000:
            kind, inst = next_stage(net, end)
            if kind == "end":
                result = count
                break
            if kind == "lost" or inst in visited:
                break
            visited.add(inst)
            count += 1
            net = driver_net.get((inst, "QN")) or driver_net.get((inst, "Q"))
        lengths[chain] = result
    broken = [str(c) for c, n in lengths.items() if n is None]
    report(not broken, "%d chains traced from scan_in to scan_out (broken: %s)" % (
        len(lengths), ",".join(broken) or "none"))
    good = [n for n in lengths.values() if n]
    if good:
        report(max(good) <= rules["max_chain"], "longest chain %d flops, at most %d" % (max(good), rules["max_chain"]))
    # Chains are balanced within each clock domain
    for group in rules.get("balance_groups", [list(lengths)]):
        counts = [lengths[c] for c in group if lengths.get(c)]
        if counts:
            report(max(counts) - min(counts) <= max(2, max(counts) // 20),
                   "chains %s balanced (%d to %d flops)" % (
                       ",".join(map(str, group)), min(counts), max(counts)))
    print("FIGURE chain_lengths %s" % " ".join(str(n) for n in lengths.values()))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--settings", help="the level's flow settings, read for the routing layers")
    args = parser.parse_args()

    rules = tomllib.loads(RULES.read_text())[args.level]
    lefs = read_lefs(args.lef)
    design = read_def(args.def_file)

    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in lefs})
    report(not unknown, "every master found in the LEFs (%d unknown%s)" % (len(unknown), ": " + unknown[0] if unknown else ""))

    rows = design["rows"]
    if not rows:
        report(False, "rows present")
        return 1
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cells and utilization
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    slvt = 0
    unplaced = 0
    for c in design["components"]:
        lef = lefs.get(c["master"])
        if not lef:
            continue
        w, h = lef["size"]
        if not c["placed"]:
            unplaced += 1
        if lef["class"].startswith("BLOCK"):
            macro_area += w * h
            continue
        if c["master"].startswith(FILL_PREFIXES):
            continue
        cells += 1
        cell_area += w * h
        if c["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
    report(unplaced == 0, "every instance placed (%d unplaced)" % unplaced)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print("FIGURE placed_cells %d" % cells)
    print("FIGURE cell_area_um2 %.1f" % cell_area)
    print("FIGURE utilization_pct %.1f" % utilization)
    print("FIGURE slvt_pct %.1f" % (100.0 * slvt / max(cells, 1)))
    report(100.0 * slvt / max(cells, 1) <= 28.0, "SLVT share %.1f%%, at most 28%%" % (100.0 * slvt / max(cells, 1)))
    target = rules.get("utilization_pct")
    if target is not None:
        # Clock tree, repair and hold buffers add several points after
        # placement, so a placed layout is held only to an upper bound.
        low = target - 2.0 if args.stage == "final" else target - 15.0
        report(low <= utilization <= target + 2.0, "utilization %.1f%% within %.0f to %.0f%% (%s)" % (
            utilization, low, target + 2.0, args.stage))

    check_pins(design, rules)
    check_pin_order(design, rules)
    check_pin_tracks(design, rules)
    check_pin_slots(design, rules)
    check_macros(design, lefs, rules, core)
    if args.level == "fce_top":
        check_top_blocks(design, lefs, rules)
        check_keepout(design, lefs, rules)
        check_partition_slots(design, lefs, rules)

    # Routing layers
    top_layer = rules["top_layer"]
    high_nets = [n for n, net in design["nets"].items()
                 if any(layer_index(l) > layer_index(top_layer) for l in net["layers"])]
    report(not high_nets, "no signal wire above %s (%d nets)" % (top_layer, len(high_nets)))
    high_supply = [w for w in design["special_wires"] if layer_index(w[0]) > layer_index(top_layer)]
    report(not high_supply, "no supply wire above %s (%d)" % (top_layer, len(high_supply)))
    if args.settings:
        text = Path(args.settings).read_text()
        match = re.search(r"-signal\s+\S+-(M\d)", text) or re.search(r"MAX_ROUTING_LAYER\D*(M\d)", text)
        report(bool(match) and match.group(1) == top_layer, "flow settings route up to %s (%s)" % (
            top_layer, match.group(1) if match else "not found"))

    # Scan
    trace_chains(design, rules)

    print("%d of the rules failed" % len(failures) if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
