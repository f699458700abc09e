import argparse
import re

parser = argparse.ArgumentParser(description="x ranges, in the lane's own frame, that the top's M3 and M5 wires and vias take just below the south edge of any copy of the lane")
parser.add_argument("top_def")
parser.add_argument("--master", default="fce_lane")
parser.add_argument("--depth", type=float, default=0.5, help="um below the lane's edge")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.top_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
depth = round(arguments.depth * units)
lanes = [(int(x), int(y)) for x, y in re.findall(r"- \S+ %s \+ \w+ \( (-?\d+) (-?\d+) \)" % re.escape(arguments.master), text)]
if not lanes:
    raise SystemExit(f"TOP EDGE FAIL: no {arguments.master} in {arguments.top_def}")

# Segments and vias with a part on M3 or M5
ranges = []
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for layer, body in re.findall(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+(?: \S+)?)", nets):
    points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", body)
    if not points:
        continue
    coordinates = []
    for x, y in points:
        x = coordinates[-1][0] if x == "*" else int(x)
        y = coordinates[-1][1] if y == "*" else int(y)
        coordinates.append((x, y))
    via = body.split()[-1] if not body.rstrip().endswith(")") else ""
    touched = set()
    if layer in ("M3", "M5"):
        touched.add(layer)
    if via:
        lower = int(layer[1:])
        for upper in ("M3", "M5"):
            if int(upper[1:]) in (lower, lower + 1):
                touched.add(upper)
    xs = [x for x, y in coordinates]
    ys = [y for x, y in coordinates]
    for lane_x, lane_y in lanes:
        if min(ys) <= lane_y + 40 and max(ys) >= lane_y - depth:
            for name in touched:
                # half a wire's width and the spacing of the layer
                margin = {"M3": 9 + 18, "M5": 12 + 24}[name]
                ranges.append((name, min(xs) - margin - lane_x, max(xs) + margin - lane_x))

ranges.sort()
with open(arguments.out, "w") as out:
    for name, low, high in ranges:
        out.write(f"{name} {low} {high}\n")
print(f"top edge: {len(ranges)} M3 and M5 shapes within {arguments.depth} um below {len(lanes)} copies of {arguments.master}")
