#!/usr/bin/env python3
# Sources of a close pool run on a drop's copy, and the verdict of its log
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

DEPTH_LINE = re.compile(r"^(\s*localparam int CLOSE_DEPTH = )(\d+);", re.M)
RESULT = re.compile(r"^CLOSE POOL (PASS|FAIL): (\d+) entries, peak (\d+) closes, entries (\S+) used, "
                    r"(\d+) pushes, run (\S+)(?: \((.*)\))?$")
OVERFLOW = "close pushed into a full pool"


def fail(message):
    print("FAIL: %s" % message)
    sys.exit(1)


def sources(args):
    name = os.path.basename(os.path.normpath(args.out))
    source_design = os.path.join(args.source, "design.json")
    try:
        design = json.load(open(source_design))
    except (OSError, ValueError) as error:
        fail("%s: no design file %s (%s)" % (name, source_design, error))

    # Copies
    os.makedirs(args.out, exist_ok=True)
    for folder in ("rtl", "tb"):
        if not os.path.isdir(os.path.join(args.source, folder)):
            fail("%s: no folder %s/%s" % (name, args.source, folder))
        shutil.rmtree(os.path.join(args.out, folder), ignore_errors=True)
        shutil.copytree(os.path.join(args.source, folder), os.path.join(args.out, folder))

    def moved(path):
        prefix = os.path.normpath(args.source) + "/"
        if not os.path.normpath(path).startswith(prefix):
            fail("%s: %s of %s does not lie under %s" % (name, path, source_design, args.source))
        copy = os.path.join(args.out, os.path.relpath(path, args.source))
        if not os.path.isfile(copy):
            fail("%s: %s of %s is missing" % (name, path, source_design))
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # Late change
    if args.change:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-s", "-d", args.out, "-i",
                                 os.path.abspath(args.change)], capture_output=True, text=True)
        if result.returncode != 0:
            fail("%s: %s does not apply: %s" % (name, args.change, (result.stdout + result.stderr).strip()))

    # Pool depth
    resp = os.path.join(args.out, "rtl", "prq_resp.sv")
    text = open(resp).read()
    found = DEPTH_LINE.findall(text)
    if len(found) != 1:
        fail("%s: %d CLOSE_DEPTH lines in %s, 1 expected" % (name, len(found), resp))
    depth = int(found[0][1])
    if args.depth is not None and args.depth != depth:
        text = DEPTH_LINE.sub(r"\g<1>%d;" % args.depth, text)
        open(resp, "w").write(text)
        depth = args.depth

    # Quota run on the drop's own cases
    quota = [line for line in bench["plusargs"] if line.split()[0] == "+test=quota"]
    if len(quota) != 1:
        fail("%s: %d quota runs in %s, 1 expected" % (name, len(quota), source_design))
    cases = re.search(r"\+cases=(\S+)", quota[0])
    if not cases or not os.path.isfile(os.path.join(cases.group(1), "quota_ctl.hex")):
        fail("%s: the quota run of %s has no case files" % (name, source_design))
    period = next((clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"), None)
    if period is None:
        fail("%s: no core_clk period in %s" % (name, source_design))

    with open(os.path.join(args.out, "design.json"), "w") as copy:
        json.dump(design, copy, indent=2)
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(args.models + design["files"] + bench["files"] + [args.bench]) + "\n")
    with open(os.path.join(args.out, "plusargs.txt"), "w") as plusargs:
        plusargs.write("%s +period_ns=%s\n" % (quota[0], period))
    print("%s: %s with %s, %d entries, %s" % (name, args.source, args.change or "no change", depth, quota[0]))


def check(args):
    name = args.name
    if not os.path.isfile(args.log):
        fail("%s: no simulation log %s" % (name, args.log))
    lines = open(args.log, errors="replace").read().splitlines()
    results = [line for line in lines if line.startswith("CLOSE POOL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if args.status == 124:
        fail("%s: the run did not finish in its time limit" % name)
    if len(results) != 1:
        fail("%s: %d close pool result lines, 1 expected (exit %d%s)"
             % (name, len(results), args.status, "; " + errors[0] if errors else ""))
    result = RESULT.match(results[0])
    if not result:
        fail("%s: %s" % (name, results[0]))
    verdict, depth, peak, used, pushes, run, why = result.groups()
    depth, peak = int(depth), int(peak)
    figures = "%d entries, peak %d closes, entries %s used, %s pushes, run %s" % (depth, peak, used, pushes, run)
    if depth != args.depth:
        fail("%s: the pool has %d entries, %d expected" % (name, depth, args.depth))

    if args.expect == "pass":
        if verdict != "PASS" or args.status != 0 or "BENCH PASS" not in lines:
            fail("%s: %s, exit %d (%s)" % (name, figures, args.status, why or (errors[0] if errors else "no bench verdict")))
        if peak < args.peak:
            fail("%s: %s, below %d" % (name, figures, args.peak))
        print("PASS: %s: %s" % (name, figures))
    else:
        # Only the check's own failure counts, so it must be the run's first error.
        if verdict != "FAIL" or why != "pushed into a full pool" or args.status == 0:
            fail("%s: the check did not fail as required: %s, exit %d" % (name, figures, args.status))
        if not errors or OVERFLOW not in errors[0]:
            fail("%s: the run failed on something else first: %s" % (name, errors[0] if errors else "no error line"))
        print("PASS: %s: failed as required, %s: %s" % (name, figures, errors[0]))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("sources", help="copy a drop, apply the change and list the files")
command.add_argument("source", help="folder of a drop with design.json, rtl/ and tb/")
command.add_argument("out")
command.add_argument("--change", help="diff applied with patch -p1")
command.add_argument("--depth", type=int, help="CLOSE_DEPTH set in the copy after the change")
command.add_argument("--bench", required=True)
command.add_argument("--models", nargs="+", default=[])
command.set_defaults(run=sources)

command = commands.add_parser("check", help="verdict of a run's log")
command.add_argument("log")
command.add_argument("--name", required=True)
command.add_argument("--status", type=int, required=True, help="exit status of the run")
command.add_argument("--depth", type=int, required=True, help="CLOSE_DEPTH the run must report")
command.add_argument("--expect", choices=("pass", "overflow"), required=True)
command.add_argument("--peak", type=int, default=15, help="least peak of a passing run")
command.set_defaults(run=check)

args = parser.parse_args()
args.run(args)
