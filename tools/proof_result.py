#!/usr/bin/env python3

import argparse
import json
import re
import sys

# eqcheck's exit codes, as its usage text gives them
EXIT_CODES = {
    0: "EQUIVALENT",
    1: "NOT-EQUIVALENT",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "the tool could not run",
}


def read_report(path):
    try:
        with open(path) as report:
            return json.load(report), None
    except (OSError, ValueError) as error:
        return None, f"no readable report {path} ({error})"


def plain(name):
    # Registers keep synthesis's type suffix in the netlist ($_DFFE_PP_)
    return re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("/", "."))


# FAULT
# The planted fault passes only as NOT-EQUIVALENT from a refuting trace,
# with every differing point that the report names in the fault's fan-out
# and named in the log as well
def fault(args):
    def failed(message):
        print(f"ECO PROOF FAULT FAIL: {message}")
        return 1

    if args.status != 1:
        return failed(f"the proof ended with exit code {args.status} ({EXIT_CODES.get(args.status, 'unknown')}), not 1")
    report, error = read_report(args.report)
    if report is None:
        return failed(error)
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        return failed(f"the report's verdict is {report.get('verdict')} (exit code {report.get('exit_code')})")
    comparison = report.get("comparison") or {}
    if comparison.get("difference_kind") != "refuted":
        return failed(f"the difference is {comparison.get('difference_kind')!r}, not a refuting trace")
    names = [difference.get("candidate") for difference in comparison.get("differences") or []]
    if not names or not all(names):
        return failed("the report names no differing point")
    try:
        with open(args.points) as listing:
            points = {plain(line.strip()) for line in listing if line.strip()}
    except OSError as error:
        return failed(f"no fan-out list ({error})")
    if not points:
        return failed(f"the fan-out list {args.points} is empty")
    try:
        log = open(args.log).read()
    except OSError as error:
        return failed(f"no log ({error})")
    for name in names:
        if plain(name) not in points:
            return failed(f"the differing point {name} is outside the planted fault's fan-out ({len(points)} points)")
        if f"Found difference for PO: {name} " not in log:
            return failed(f"the log does not name the differing point {name}")
    print(f"ECO PROOF FAULT PASS: NOT-EQUIVALENT (exit 1) at {', '.join(names)}, in the fan-out of the planted fault")
    return 0


# RECORD
# The verdict and its reason are written down whatever they are
def record(args):
    report, error = read_report(args.report)
    if report is None:
        lines = [f"verdict: {EXIT_CODES.get(args.status, 'unknown')} (exit code {args.status})", f"reason: {error}"]
    else:
        reasons = [reason.get("detail", "") for reason in report.get("reasons") or []]
        lines = [
            f"verdict: {report.get('verdict')} (exit code {args.status})",
            f"reason: {report.get('why') or '; '.join(reasons) or 'none given'}",
        ]
        lines += [f"detail: {reason}" for reason in reasons if reason]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge or record an eqcheck run from its exit code and JSON report.")
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("fault")
    judge.add_argument("--status", type=int, required=True)
    judge.add_argument("--report", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--points", required=True, help="compare points in the planted fault's fan-out")
    keep = commands.add_parser("record")
    keep.add_argument("--status", type=int, required=True)
    keep.add_argument("--report", required=True)
    keep.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.exit(fault(args) if args.command == "fault" else record(args))


if __name__ == "__main__":
    main()
