#!/usr/bin/env python3

import argparse
import json
import sys

# eqcheck's exit codes, as its usage text gives them
EXIT_CODES = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
    124: "stopped by the wall cap",
    137: "killed after the wall cap",
}


def read_report(path):
    try:
        with open(path) as report:
            return json.load(report), None
    except (OSError, ValueError) as error:
        return None, f"no readable report {path} ({error})"


# JUDGE
# Only exit code 0 with a report of EQUIVALENT, or exit code 1 with a
# refuting trace at a named point, is a verdict. Everything else is none.
def judge(status, report):
    if report is None:
        return "no verdict", []
    verdict = report.get("verdict")
    if status == 0 and verdict == "EQUIVALENT" and report.get("exit_code") == 0:
        return "EQUIVALENT", [f"claim: {report.get('claim') or 'none given'}"]
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    if (status == 1 and verdict == "NOT-EQUIVALENT" and report.get("exit_code") == 1
            and comparison.get("difference_kind") == "refuted" and differences):
        first = differences[0]
        point = first.get("golden") or first.get("candidate")
        frames = first.get("frames")
        if point and isinstance(frames, int):
            lines = [f"point: {point}", f"frames: {frames}"]
            lines += [f"also: {other.get('golden')} in frame {other.get('frames')}" for other in differences[1:]]
            return "NOT-EQUIVALENT", lines
    return "no verdict", []


def main():
    parser = argparse.ArgumentParser(description="Write the verdict of one mutant proof from eqcheck's exit code and JSON report.")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--wall", type=int, required=True, help="seconds of the proof")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report, error = read_report(args.report)
    verdict, lines = judge(args.status, report)

    out = [f"mutant: {args.mutant}", f"unit: {args.unit}", f"verdict: {verdict}"] + lines
    out.append(f"exit code: {args.status} ({EXIT_CODES.get(args.status, 'unknown')})")
    out.append(f"wall time: {args.wall} s")
    if report is None:
        out.append(f"reason: {error}")
    else:
        reasons = [reason.get("detail", "") for reason in report.get("reasons") or []]
        out.append(f"tool verdict: {report.get('verdict')}")
        out.append(f"reason: {report.get('why') or '; '.join(reasons) or 'none given'}")
        out += [f"assumed: {assumption}" for assumption in report.get("assumes") or []]

    with open(args.out, "w") as verdict_file:
        verdict_file.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit({"EQUIVALENT": 0, "NOT-EQUIVALENT": 1}.get(verdict, 2))


if __name__ == "__main__":
    main()
