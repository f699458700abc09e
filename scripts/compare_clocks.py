#!/usr/bin/env python3

import argparse
import re
import sys

LEVEL_LINE = re.compile(
    r"^(\S+) (\S+): (\d+) registers, insertion (-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps$")
SPREAD_LINE = re.compile(r"^(\S+) spread of the levels' means (-?[\d.]+) ps, at most (-?[\d.]+)$")


def read(path, corner):
    levels = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = LEVEL_LINE.match(line)
        if match:
            if match.group(1) != corner:
                raise ValueError(f"{path}:{number}: corner {match.group(1)}, expected {corner}")
            levels[match.group(2)] = (int(match.group(3)), float(match.group(4)),
                                      float(match.group(5)), float(match.group(6)))
            continue
        if SPREAD_LINE.match(line):
            continue
        raise ValueError(f"{path}:{number}: line not understood: {line}")
    if not levels:
        raise ValueError(f"{path}: no level")
    return levels


def main():
    parser = argparse.ArgumentParser(description="Clock insertion across the hierarchy of one stepping against another's, level by level and corner by corner.")
    parser.add_argument("reference", help="folder of the reference stepping's clocks.CORNER.summary")
    parser.add_argument("candidate", help="folder of the stepping to compare")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="ps")
    parser.add_argument("--names", nargs=2, default=["reference", "candidate"])
    args = parser.parse_args()

    failed = 0
    for corner in args.corners:
        try:
            reference = read(f"{args.reference}/clocks.{corner}.summary", corner)
            candidate = read(f"{args.candidate}/clocks.{corner}.summary", corner)
        except ValueError as error:
            print(f"CLOCKS COMPARE FAIL {corner}: {error}")
            failed += 1
            continue
        for level in sorted(set(reference) | set(candidate)):
            if level not in reference or level not in candidate:
                where = args.names[0] if level not in reference else args.names[1]
                print(f"CLOCKS COMPARE FAIL {corner} {level}: not in the {where}")
                failed += 1
                continue
            count_a, low_a, high_a, mean_a = reference[level]
            count_b, low_b, high_b, mean_b = candidate[level]
            changes = [low_b - low_a, high_b - high_a, mean_b - mean_a]
            worst = max(abs(change) for change in changes)
            verdict = "ok" if count_a == count_b and worst <= args.bound else "FAIL"
            print(f"{corner} {level}: {count_b} registers ({count_b - count_a:+d}), insertion "
                  f"{low_b:.1f} to {high_b:.1f} ps ({changes[0]:+.1f}, {changes[1]:+.1f}), "
                  f"mean {mean_b:.1f} ps ({changes[2]:+.1f}) against {args.names[0]}: {verdict}")
            if verdict != "ok":
                failed += 1
    if failed:
        print(f"CLOCKS COMPARE FAIL: {failed} misses, {args.names[1]} against {args.names[0]}, "
              f"bound {args.bound:.1f} ps")
        return 1
    print(f"CLOCKS COMPARE PASS: every level at {len(args.corners)} corners within {args.bound:.1f} ps "
          f"of {args.names[0]}, register counts equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
