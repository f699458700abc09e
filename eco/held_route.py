import argparse
import re
import sys


def sections(text):
    """Start and end offsets of each top-level section of a DEF."""
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "COMPONENTS", "PINS"):
        match = re.search(r"^%s \d+ ;\n" % name, text, re.M)
        if not match:
            continue
        end = text.index("\nEND %s" % name, match.end())
        found[name] = (match.start(), match.end(), end + 1)
    return found


def entries(body):
    """Entries of a section body, each from its '- ' line to its ';'."""
    items = []
    current = []
    for line in body.splitlines(keepends=True):
        if re.match(r"^\s*- ", line) and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            continue
        if line.rstrip().endswith(";"):
            items.append("".join(current))
            current = []
    if current:
        raise ValueError("unterminated entry: %s" % current[0][:80])
    return items


def entry_name(entry):
    return entry.split()[1]


def layer_widths(lef_files):
    widths = {}
    for path in lef_files:
        layer = None
        routing = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer and words[1].startswith("ROUTING"):
                routing = True
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def rule_widths(text, units):
    """Width of each layer in each non-default rule, in DEF units."""
    rules = {}
    found = sections(text).get("NONDEFAULTRULES")
    if not found:
        return rules
    for entry in entries(text[found[1]:found[2]]):
        name = entry_name(entry)
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return rules


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


def special_wiring(net, default_width, rules):
    """The ROUTED part of a regular net entry, as special wiring statements."""
    header, _, routing = net.partition("+ ROUTED")
    if not routing:
        return None, None
    rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", net)
    rule = rules.get(rule_match.group(1), {}) if rule_match else {}
    routing = routing.rstrip().rstrip(";")
    routing = re.sub(r"\+ NONDEFAULTRULE \S+", "", routing)
    paths = re.split(r"\bNEW\b", routing)
    wires = []
    rects = []
    for path in paths:
        tokens = TOKEN.findall(path)
        if not tokens:
            continue
        layer = tokens[0][7]
        taper = False
        points = []
        vias = []
        for point_x, point_y, extension, dx1, dy1, dx2, dy2, word in tokens[1:]:
            if word in ("TAPER",):
                taper = True
            elif word == "TAPERRULE" or word == "STYLE" or word == "MASK" or word == "VIRTUAL":
                raise ValueError("%s: unexpected %s in %s" % (entry_name(net), word, path.strip()[:80]))
            elif word:
                vias.append((points[-1] if points else None, word))
            elif dx1:
                x, y = points[-1]
                rects.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
            else:
                x = points[-1][0] if point_x == "*" else int(point_x)
                y = points[-1][1] if point_y == "*" else int(point_y)
                points.append((x, y))
                if extension:
                    raise ValueError("%s: extension on a point in %s" % (entry_name(net), path.strip()[:80]))
        width = default_width[layer] if (taper or layer not in rule) else rule[layer]
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            # Regular wires run half their width past each end; the special
            # wire is drawn to the same extent
            if y1 == y2:
                x1, x2 = min(x1, x2) - half, max(x1, x2) + half
            elif x1 == x2:
                y1, y2 = min(y1, y2) - half, max(y1, y2) + half
            else:
                raise ValueError("%s: diagonal segment in %s" % (entry_name(net), path.strip()[:80]))
            wires.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, y1, x2, y2))
        for point, via in vias:
            if point is None:
                raise ValueError("%s: via without a point" % entry_name(net))
            wires.append("%s %d ( %d %d ) %s" % (layer, width, point[0], point[1], via))
    return header, (wires, rects)


def prepare(arguments):
    text = open(arguments.edited).read()
    changed = set(open(arguments.changed).read().split())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = {layer: int(round(width * units)) for layer, width in layer_widths(arguments.lef).items()}
    rules = rule_widths(text, units)
    found = sections(text)
    start, body_start, end = found["NETS"]
    nets = entries(text[body_start:end])
    kept = []
    held = []
    for net in nets:
        name = entry_name(net)
        if name in changed:
            if "+ ROUTED" in net:
                raise ValueError("changed net %s still has wires" % name)
            kept.append(net)
            continue
        header, wiring = special_wiring(net, widths, rules)
        if header is None:
            header = net.rstrip().rstrip(";")
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header).rstrip()
        lines = [header]
        if wiring:
            wires, rects = wiring
            if wires:
                lines.append("      + ROUTED " + wires[0])
                lines.extend("      NEW " + wire for wire in wires[1:])
            lines.extend("      " + rect for rect in rects)
        held.append("\n".join(lines) + " ;\n")
    missing = changed - {entry_name(net) for net in kept}
    if missing:
        raise ValueError("changed nets not in the DEF: %s" % " ".join(sorted(missing)))
    special_start, special_body, special_end = found["SPECIALNETS"]
    special = entries(text[special_body:special_end])
    out = (text[:special_start]
           + "SPECIALNETS %d ;\n" % (len(special) + len(held))
           + "".join(special) + "".join(held)
           + text[special_end:start]
           + "NETS %d ;\n" % len(kept) + "".join(kept)
           + text[end:])
    open(arguments.out, "w").write(out)
    print("held nets: %d as special wiring, changed nets to route: %d" % (len(held), len(kept)))


def splice(arguments):
    text = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    changed = set(open(arguments.changed).read().split())
    found = sections(routed)
    routed_nets = {entry_name(net): net for net in entries(routed[found["NETS"][1]:found["NETS"][2]])}
    for name in changed:
        if name not in routed_nets:
            raise ValueError("the router's DEF lacks changed net %s" % name)
    own = sections(text)
    start, body_start, end = own["NETS"]
    nets = entries(text[body_start:end])
    spliced = 0
    result = []
    for net in nets:
        name = entry_name(net)
        if name in changed:
            result.append(routed_nets[name])
            spliced += 1
        else:
            result.append(net)
    text = text[:body_start] + "".join(result) + text[end:]

    # Vias that the router defined for the changed nets
    own = sections(text)
    vias = entries(text[own["VIAS"][1]:own["VIAS"][2]]) if "VIAS" in own else []
    names = {entry_name(via) for via in vias}
    added = [via for via in (entries(routed[found["VIAS"][1]:found["VIAS"][2]]) if "VIAS" in found else [])
             if entry_name(via) not in names]
    if added:
        if "VIAS" not in own:
            raise ValueError("the edited DEF has no VIAS section for %d new vias" % len(added))
        via_start, via_body, via_end = own["VIAS"]
        text = (text[:via_start] + "VIAS %d ;\n" % (len(vias) + len(added)) + "".join(vias) + "".join(added)
                + text[via_end:])
    open(arguments.out, "w").write(text)
    print("spliced nets: %d, new vias: %d" % (spliced, len(added)))


def main():
    parser = argparse.ArgumentParser(description="Route a metal-only change with every other wire held.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("edited")
    first.add_argument("changed")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice")
    second.add_argument("edited")
    second.add_argument("routed")
    second.add_argument("changed")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "splice": splice}[arguments.command](arguments)
    except ValueError as error:
        print("HELD ROUTE ERROR: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
