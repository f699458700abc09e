#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

HANDOFF = Path("build/handoff")
CORNERS = ["SS", "TT", "FF"]
SOURCES = ["Makefile", "design.json", "designs", "rtl", "constraints", "flow", "scripts", "signoff", "tools", "eco"]


def fail(message):
    print("HANDOFF FAIL: %s" % message)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def configuration(name):
    path = Path("signoff/%s.toml" % name)
    if not path.is_file():
        fail("no sign-off configuration %s" % path)
    config = tomllib.loads(path.read_text())
    level = re.sub(r"_b1?$", "", name)
    return config, level, HANDOFF / name


def existing(path):
    if not Path(path).is_file():
        fail("%s is missing" % path)
    return Path(path)


# SOURCE
# The views are made only from a checkout whose sources equal their commit
def source(args):
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + SOURCES,
                             capture_output=True, text=True, check=True).stdout.strip()
    if changed:
        fail("sources differ from the commit:\n" + changed)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    if HANDOFF.exists():
        shutil.rmtree(HANDOFF)
    (HANDOFF / "work").mkdir(parents=True)
    (HANDOFF / "SOURCE").write_text("commit %s\n" % commit)
    print("sources at commit %s" % commit)


# PARASITICS
# The sign-off command's extraction, taken from the level's sign-off run when
# that run read this DEF, else from a run of that check alone
def parasitics(args):
    config, level, folder = configuration(args.name)
    folder.mkdir(parents=True, exist_ok=True)
    key = config["files"]["def"]
    digest = sha256(existing(key))

    def current(run):
        report = run / "report.json"
        if not report.is_file():
            return False
        inputs = json.loads(report.read_text()).get("inputs", {})
        return inputs.get(key) == digest and all((run / "parasitics" / ("%s.spef" % c)).is_file() for c in CORNERS)

    run = Path("build/signoff") / args.name
    if not current(run):
        run = HANDOFF / "work" / args.name / "parasitics"
        command = ["signoff", "run", "signoff/%s.toml" % args.name, "--only", "parasitics",
                   "-j", str(args.threads), "--out", str(run)]
        print(" ".join(command))
        with open(HANDOFF / "work" / ("%s.parasitics.log" % args.name), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if not current(run):
            fail("no parasitics of %s from the sign-off command" % key)
    for corner in CORNERS:
        shutil.copyfile(run / "parasitics" / ("%s.spef" % corner), folder / ("%s.%s.spef" % (level, corner.lower())))
    print("%s: parasitics of %s from %s" % (args.name, key, run))


# CONSTRAINTS
# Each mode's constraints as the timer resolves them on the routed level, so
# that the port delays name their reference registers and need no helper
def constraints(args):
    config, level, folder = configuration(args.name)
    netlist = existing(Path(config["files"]["def"]).with_name("final.v"))
    work = HANDOFF / "work" / args.name
    work.mkdir(parents=True, exist_ok=True)
    for mode in config.get("mode", []):
        environment = dict(os.environ, LIBERTY=" ".join(args.liberty), NETLIST=str(netlist), LEVEL=level,
                           SPEF=str(existing(folder / ("%s.ss.spef" % level))), SDC=" ".join(mode["sdc"]),
                           OUTPUT=str(folder / ("%s.%s.sdc" % (level, mode["name"]))))
        log = work / ("sdc.%s.log" % mode["name"])
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/handoff_sdc.tcl"],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not Path(environment["OUTPUT"]).is_file():
            fail("constraints of mode %s, see %s" % (mode["name"], log))
    print("%s: constraints of %s" % (args.name, ", ".join(m["name"] for m in config.get("mode", []))))

    # Timing views are written without the input drivers, which the timer
    # would otherwise count into every arc
    for mode in config.get("mode", []):
        if mode["name"] == "func":
            text = "".join(Path(sdc).read_text() for sdc in mode["sdc"])
            kept = [line for line in text.splitlines() if not line.lstrip().startswith("set_driving_cell")]
            (work / "views.sdc").write_text("\n".join(kept) + "\n")


# LAYOUT AND VIEWS
# Stepping B's top keeps stepping A's database, so the database and netlist
# are found beside the DEF that the configuration names
def database(args):
    config, level, folder = configuration(args.name)
    print(existing(Path(config["files"]["def"]).with_suffix(".odb")))


def collect(args):
    config, level, folder = configuration(args.name)
    build = Path(config["files"]["def"]).parent
    shutil.copyfile(existing(config["files"]["gds"]), folder / ("%s.gds" % level))
    shutil.copyfile(existing(build / "final.v"), folder / ("%s.v" % level))
    views = Path(args.views) if args.views else build / "views"
    for view in ["%s.lef" % level] + ["%s.%s.lib" % (level, c.lower()) for c in CORNERS]:
        if not (folder / view).is_file():
            shutil.copyfile(existing(views / view), folder / view)
    wanted = ["%s.gds" % level, "%s.v" % level, "%s.lef" % level]
    wanted += ["%s.%s.%s" % (level, c.lower(), kind) for c in CORNERS for kind in ("lib", "spef")]
    wanted += ["%s.%s.sdc" % (level, m["name"]) for m in config.get("mode", [])]
    missing = [view for view in wanted if not (folder / view).is_file() or (folder / view).stat().st_size == 0]
    if missing:
        fail("%s lacks %s" % (folder, ", ".join(missing)))
    print("%s: %d views in %s" % (args.name, len(wanted), folder))


# CURRENT MAP
# The level's current under each supply pin piece of its abstract, from the
# sign-off command's drop analysis of this DEF, so that the next level's
# analysis can draw the block's current where it flows and not as an equal
# share of every pin shape
def current_map(args):
    config, level, folder = configuration(args.name)
    key = config["files"]["def"]
    digest = sha256(existing(key))

    def current(run):
        report = run / "report.json"
        if not report.is_file():
            return False
        inputs = json.loads(report.read_text()).get("inputs", {})
        return inputs.get(key) == digest and all((run / "ir" / ("%s.%s" % (net, kind))).is_file()
                                                 for net in ("VDD", "VSS") for kind in ("current.csv", "log"))

    run = Path("build/signoff") / args.name
    if not current(run):
        run = HANDOFF / "work" / args.name / "ir"
        command = ["signoff", "run", "signoff/%s.toml" % args.name, "--only", "ir",
                   "-j", str(args.threads), "--out", str(run)]
        print(" ".join(command))
        with open(HANDOFF / "work" / ("%s.ir.log" % args.name), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if not current(run):
            fail("no drop analysis of %s from the sign-off command" % key)
    command = [sys.executable, "scripts/supply_map.py", str(run), str(existing(folder / ("%s.lef" % level))),
               "--output", str(folder / ("%s.current.csv" % level))]
    if args.pitch:
        command += ["--pitch", str(args.pitch)]
    log = HANDOFF / "work" / args.name / "current.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (folder / ("%s.current.csv" % level)).is_file():
        fail("current map of %s, see %s" % (args.name, log))
    print("%s: current map from %s" % (args.name, run))


# MANIFEST
def manifest(args):
    source_file = existing(HANDOFF / "SOURCE")
    files = sorted(p for p in HANDOFF.rglob("*")
                   if p.is_file() and p.parts[2] != "work" and p.name != "MANIFEST.sha256")
    for name in args.names:
        if not (HANDOFF / name).is_dir():
            fail("no views of %s" % name)
    lines = ["%s  %s" % (sha256(p), p.relative_to(HANDOFF)) for p in files]
    (HANDOFF / "MANIFEST.sha256").write_text("\n".join(lines) + "\n")
    print("%d files in %s/MANIFEST.sha256, %s" % (len(lines), HANDOFF, source_file.read_text().strip()))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    steps.add_parser("source")
    step = steps.add_parser("parasitics")
    step.add_argument("name")
    step.add_argument("--threads", type=int, default=4)
    step = steps.add_parser("constraints")
    step.add_argument("name")
    step.add_argument("--liberty", nargs="+", required=True)
    step = steps.add_parser("database")
    step.add_argument("name")
    step = steps.add_parser("collect")
    step.add_argument("name")
    step.add_argument("--views", help="the folder of the level's abstract and timing views")
    step = steps.add_parser("current")
    step.add_argument("name")
    step.add_argument("--pitch", type=float, default=0.0, help="cut the abstract's supply shapes at this pitch in um")
    step.add_argument("--threads", type=int, default=4)
    step = steps.add_parser("manifest")
    step.add_argument("names", nargs="+")
    args = parser.parse_args()
    {"source": source, "parasitics": parasitics, "constraints": constraints,
     "database": database, "collect": collect, "current": current_map, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()
