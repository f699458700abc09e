#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import FILL_PREFIXES, layer_index, overlap, read_def, read_lefs  # noqa: E402

RULES = Path(__file__).with_name("floorplan_rules.toml")
MAX_CHANNEL_UM = 12.0
LOGIC_CELLS = 10                   # from this many flops and gates on, a gap is a placement region
KEEPOUT = (248.5, 8.0, 273.5, 33.0)
KEEPOUT_FREE_BELOW = "M7"
ROUTING_PREFIXES = FILL_PREFIXES + ("TAPCELL", "TIEHI", "TIELO", "BUF", "INV", "HB")

failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def box_of(component, lefs):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# SIGNED-OFF FIGURES
def signed_off_figures(report_path, def_key, def_path):
    path = Path(report_path)
    if not path.is_file():
        report(False, "sign-off report %s present" % report_path)
        return None
    data = json.loads(path.read_text())
    recorded = data.get("inputs", {}).get(def_key)
    actual = sha256(def_path)
    report(recorded == actual, "sign-off run %s (%s) read this DEF (%s)" % (
        data.get("name"), data.get("verdict"), "same digest" if recorded == actual else "other digest" if recorded else "not among its inputs"))
    if recorded != actual:
        return None
    return data.get("figures", {})


# UTILIZATION
# Placed standard cells with taps, ties and buffers, no fill or decap, over
# the sign-off's core area less the macro footprints and keep-outs
def check_utilization(design, lefs, figures, target):
    cell_area = 0.0
    for component in design["components"]:
        lef = lefs.get(component["master"])
        if not lef or lef["class"].startswith("BLOCK") or component["master"].startswith(FILL_PREFIXES):
            continue
        cell_area += lef["size"][0] * lef["size"][1]
    missing = [name for name in ("core_area_um2", "macro_area_um2") if name not in figures]
    if missing:
        report(False, "sign-off figures %s present" % ", ".join(missing))
        return
    keepouts = sum((b["box"][2] - b["box"][0]) * (b["box"][3] - b["box"][1])
                   for b in design["blockages"] if b["placement"])
    free = figures["core_area_um2"] - figures["macro_area_um2"] - keepouts
    utilization = 100.0 * cell_area / free
    print("FIGURE plan_utilization_pct %.1f" % utilization)
    if target is None:
        print("NOTE  no utilization target at this level (%.0f um2 of cells over %.0f um2)" % (cell_area, free))
        return
    report(abs(utilization - target) <= 2.0, "utilization %.1f%% (%.0f um2 over %.0f um2), target %.0f%% within 2 points" % (
        utilization, cell_area, free, target))


# CHANNELS
# Two hard blocks, or a block and the keep-out, facing each other over a
# longer stretch than the gap between them, with nothing hard in the gap. A
# gap that holds the level's own flops and gates is a placement region; one
# with only buffers, taps and fill is a plain channel.
def check_channels(design, lefs):
    hard = [(c["name"], box_of(c, lefs)) for c in design["components"]
            if c["placed"] and lefs.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    hard += [("keep-out", tuple(b["box"])) for b in design["blockages"] if b["placement"]]
    logic = [box_of(c, lefs) for c in design["components"]
             if c["placed"] and c["master"] in lefs and not c["master"].startswith(ROUTING_PREFIXES)
             and not lefs[c["master"]]["class"].startswith("BLOCK")]

    gaps = []
    for name_a, a in hard:
        for name_b, b in hard:
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                gaps.append((name_a, name_b, b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
            if b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                gaps.append((name_a, name_b, b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])))

    plain = 0
    for name_a, name_b, width, window in gaps:
        facing = max(window[2] - window[0], window[3] - window[1])
        if facing <= width or any(overlap(box, window) for name, box in hard if name not in (name_a, name_b)):
            continue
        inside = sum(1 for box in logic if overlap(box, window))
        if inside >= LOGIC_CELLS:
            print("NOTE  %s to %s %.1f um holds %d flops and gates, a placement region" % (name_a, name_b, width, inside))
            continue
        plain += 1
        report(width <= MAX_CHANNEL_UM, "plain channel %s to %s %.1f um over %.1f um, at most %.0f" % (
            name_a, name_b, width, facing, MAX_CHANNEL_UM))
    print("FIGURE plain_channels %d" % plain)


# KEEP-OUT
def wire_boxes(text):
    section = re.search(r"^NETS\b.*?;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for statement in section.group(1).split(";"):
        net = statement.split()[1] if statement.strip().startswith("-") else None
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", statement)[1:]:
            layer = piece.split()[0]
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", piece)
            points = []
            x = y = None
            for match in point.finditer(piece):
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
            if rect and points:
                dx1, dy1, dx2, dy2 = map(int, rect.groups())
                yield net, layer, (points[0][0] + dx1, points[0][1] + dy1, points[0][0] + dx2, points[0][1] + dy2)
            elif len(points) == 1:
                yield net, layer, points[0] + points[0]
            for start, end in zip(points, points[1:]):
                yield net, layer, (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))


def check_keepout(design, def_text, scale):
    placement = [b["box"] for b in design["blockages"] if b["placement"]]
    found = [box for box in placement if all(abs(box[i] - KEEPOUT[i]) <= 0.5 for i in range(4))]
    report(len(found) == 1, "keep-out at x %.0f to %.0f um, y %.0f to %.0f um (found %d there)" % (
        KEEPOUT[0], KEEPOUT[2], KEEPOUT[1], KEEPOUT[3], len(found)))
    window = tuple(v * scale for v in KEEPOUT)
    crossing = set()
    for net, layer, box in wire_boxes(def_text):
        if layer_index(layer) < layer_index(KEEPOUT_FREE_BELOW) and layer_index(layer) >= 0 and overlap(box, window):
            crossing.add(net)
    report(not crossing, "no signal wire below %s over the keep-out (%d nets%s)" % (
        KEEPOUT_FREE_BELOW, len(crossing), ": " + sorted(crossing)[0] if crossing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the sign-off configuration, signoff/NAME.toml")
    parser.add_argument("--level", help="the level whose targets apply (default: NAME less _b or _b1)")
    parser.add_argument("--report", help="the sign-off run's report.json (default: build/signoff/NAME)")
    parser.add_argument("--def", dest="def_file", help="read this DEF instead of the configuration's")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    name = config.get("name", Path(args.config).stem)
    level = args.level or re.sub(r"_b1?$", "", name)
    rules = tomllib.loads(RULES.read_text())[level]
    def_key = config["files"]["def"]
    def_path = args.def_file or def_key
    lef_paths = args.lef + [os.path.expandvars(m["lef"]) for m in config.get("macro", []) if "lef" in m]
    for path in lef_paths:
        if not Path(path).is_file():
            raise ValueError("no LEF %s" % path)
    lefs = read_lefs(lef_paths)

    figures = signed_off_figures(args.report or "build/signoff/%s/report.json" % name, def_key, def_path)
    def_text = Path(def_path).read_text(errors="replace")
    design = read_def(def_path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in lefs})
    report(not unknown, "every master found in the LEFs (%d unknown)" % len(unknown))

    if figures is not None:
        check_utilization(design, lefs, figures, rules.get("utilization_pct"))
    check_channels(design, lefs)
    if level == "fce_top":
        check_keepout(design, def_text, scale)

    print("%d of the targets failed" % len(failures) if failures else "TARGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, json.JSONDecodeError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
