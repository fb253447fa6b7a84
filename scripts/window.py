#!/usr/bin/env python3
# File list of a window run, and the verdict of its log
import argparse
import json
import os
import re
import sys

SCENARIOS = ("close", "no-close")
SUMMARY = re.compile(r"^WINDOW (PASS|FAIL): scenario (\S+), (.*)$")


def fail(message):
    print("FAIL: %s" % message)
    sys.exit(1)


def sources(args):
    name = args.name
    if not args.design:
        fail("%s: no sources given%s" % (name, " (make %s)" % args.make if args.make else ""))
    if not os.path.isfile(args.design):
        fail("%s: no design file %s%s" % (name, args.design, " (make %s)" % args.make if args.make else ""))
    try:
        files = json.load(open(args.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail("%s: no file list in %s (%s)" % (name, args.design, error))

    # An RTL folder of its own takes the design file's sources by name.
    if args.rtl:
        if not os.path.isdir(args.rtl):
            fail("%s: no folder %s" % (name, args.rtl))
        files = [os.path.join(args.rtl, os.path.basename(path)) for path in files]
    missing = [path for path in args.models + files + [args.bench] if not os.path.isfile(path)]
    if missing:
        fail("%s: %d sources missing, first %s" % (name, len(missing), missing[0]))

    with open(args.out, "w") as listing:
        listing.write("\n".join(args.models + files + [args.bench]) + "\n")
    print("%s: %d design files from %s%s" % (name, len(files), args.design, ", in %s" % args.rtl if args.rtl else ""))


def check(args):
    name = args.name
    if args.status == 124:
        fail("%s: the run did not finish in its time limit" % name)
    if not os.path.isfile(args.log):
        fail("%s: no simulation log %s" % (name, args.log))
    lines = open(args.log, errors="replace").read().splitlines()
    errors = [line for line in lines if line.startswith(("ERROR", "%Error"))]

    results = {}
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            results.setdefault(match.group(2), []).append(match)
    status = 0
    for scenario in SCENARIOS:
        found = results.get(scenario, [])
        if len(found) != 1:
            print("FAIL: %s: scenario %s, %d summary lines, 1 expected (exit %d%s)"
                  % (name, scenario, len(found), args.status, "; " + errors[0] if errors else ""))
            status = 1
            continue
        verdict, _, figures = found[0].groups()
        print("%s: %s: scenario %s, %s" % (verdict, name, scenario, figures))
        if verdict != "PASS":
            status = 1
    unknown = sorted(set(results) - set(SCENARIOS))
    if unknown:
        print("FAIL: %s: summary lines of unknown scenarios %s" % (name, ", ".join(unknown)))
        status = 1
    if status == 0 and args.status != 0:
        print("FAIL: %s: both scenarios passed, but the run exited %d%s"
              % (name, args.status, " (%s)" % errors[0] if errors else ""))
        status = 1
    sys.exit(status)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("sources", help="file list of a run")
command.add_argument("design", help="design file whose files are built")
command.add_argument("--name", required=True)
command.add_argument("--rtl", help="folder that holds the design files instead, by name")
command.add_argument("--make", help="target that makes the design file, for the message")
command.add_argument("--models", nargs="+", default=[])
command.add_argument("--bench", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=sources)

command = commands.add_parser("check", help="verdict of a run's log")
command.add_argument("log")
command.add_argument("--name", required=True)
command.add_argument("--status", type=int, required=True, help="exit status of the run")
command.set_defaults(run=check)

args = parser.parse_args()
args.run(args)
