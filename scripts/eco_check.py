#!/usr/bin/env python3

import argparse
import json
import sys

FIGURES = ("cells_added", "cells_resized", "cells_moved")


def fail(message):
    print(f"ECO CHECK FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold the cells that an ECO adds, resizes or moves to the specification's bound.")
    parser.add_argument("report", help="report.json of the sign-off run with the frozen check")
    parser.add_argument("--bound", type=int, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.report}: {error}")
    frozen = report.get("checks", {}).get("frozen")
    if not frozen:
        fail(f"{arguments.report} has no frozen check")
    figures = frozen.get("figures", {})
    values = {}
    for name in FIGURES:
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, int) or value < 0:
            fail(f"the frozen check gives no figure {name}")
        values[name] = value

    total = sum(values.values())
    details = ", ".join(f"{name} {value}" for name, value in values.items())
    if total > arguments.bound:
        fail(f"{total} cells added, resized or moved ({details}), above the bound of {arguments.bound}")
    print(f"ECO CHECK PASS: {total} cells added, resized or moved ({details}), bound {arguments.bound}")


if __name__ == "__main__":
    main()
