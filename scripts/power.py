#!/usr/bin/env python3
# Idle standard-cell power against the workload's, from two activity windows of the workload run
import argparse
import json
import os
import re
import subprocess
import sys

from design_files import InputError, fail, read_text

WINDOWS = {"traffic": ("traffic_start_ns", "traffic_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def figures_of(log):
    if not os.path.isfile(log):
        fail("power: no workload log %s" % log)
    figures = {}
    for line in open(log):
        match = re.match(r"^FIGURE (\w+) (\S+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def window(args):
    figures = figures_of(args.log)
    start, end = WINDOWS[args.name]
    if start not in figures or end not in figures or figures[end] <= figures[start]:
        fail("power: %s has no %s window (%s, %s)" % (args.log, args.name, start, end))
    print("+from_ns=%g +to_ns=%g" % (figures[start], figures[end]))


def measure_window(args, name):
    vcd = os.path.join(args.out, "%s.vcd" % name)
    log = os.path.join(args.out, "%s.log" % name)
    read_text(log)
    if not any(line.startswith("POWER dumped") for line in open(log)):
        fail("power: the %s run did not reach the end of its window (%s)" % (name, log))
    summary_path = os.path.join(args.out, "power_%s_summary.txt" % name)
    if os.path.exists(summary_path):
        os.remove(summary_path)
    environment = dict(os.environ, OWN_DEF=args.layout, OWN_VCD=vcd, OWN_SCOPE=args.scope, OWN_SDC=args.sdc,
                       OWN_WINDOW=name, OWN_OUT=args.out, OWN_SPEF=args.spef.replace("{corner}", "TT"))
    report_log = os.path.join(args.out, "power_%s.log" % name)
    with open(report_log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(os.path.dirname(__file__), "power.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail("power %s: timed out after %d s" % (name, args.timeout))
    if status != 0 or not os.path.exists(summary_path):
        failure = [line for line in open(report_log) if line.startswith("FAIL") or "ERROR" in line]
        fail("power %s: %s (see %s)" % (name, (failure or ["no summary written"])[-1].strip(), report_log))
    summary = dict(line.split(None, 1) for line in open(summary_path) if line.strip())
    annotation = open(os.path.join(args.out, "power_%s_annotation.txt" % name)).read()
    unannotated = re.search(r"unannotated\s+(\d+)", annotation)
    annotated = re.search(r"vcd\s+(\d+)", annotation)
    if not unannotated or not annotated or int(annotated.group(1)) == 0:
        fail("power %s: no activity annotation read from %s" % (name, vcd))
    summary["annotated"] = int(annotated.group(1))
    summary["unannotated"] = int(unannotated.group(1))
    return summary


def measure(args):
    results = {name: measure_window(args, name) for name in ("traffic", "idle")}
    traffic = float(results["traffic"]["cells_w"])
    idle = float(results["idle"]["cells_w"])
    if traffic <= 0:
        fail("power: no standard-cell power in the traffic window")
    share = 100.0 * idle / traffic
    verdict = "PASS" if share <= args.limit else "FAIL"
    with open(os.path.join(args.out, "power.json"), "w") as handle:
        json.dump({"layout": args.layout, "stage": args.stage, "windows": results, "idle_pct": round(share, 2),
                   "limit_pct": args.limit, "verdict": verdict}, handle, indent=1)
    estimate = "" if args.spef else ", parasitics estimated from placement"
    if args.stage == "placed":
        estimate += ", an estimate: the placed netlist has no clock tree"
    print("idle power %-10s %5.1f%%  limit %g%%  %s  (cells %.3f mW idle, %.3f mW traffic; macros %.3f and %.3f mW apart%s)"
          % (args.stage, share, args.limit, verdict, idle * 1e3, traffic * 1e3,
             float(results["idle"]["macro_w"]) * 1e3, float(results["traffic"]["macro_w"]) * 1e3, estimate))
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("window")
    first.add_argument("name", choices=sorted(WINDOWS))
    first.add_argument("log")
    second = commands.add_parser("measure")
    second.add_argument("layout")
    second.add_argument("--spef", default="")
    second.add_argument("--sdc", required=True)
    second.add_argument("--scope", default="prq_power_tb/tb/dut")
    second.add_argument("--limit", type=float, required=True)
    second.add_argument("--stage", required=True)
    second.add_argument("--timeout", type=int, default=1200)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        window(args) if args.command == "window" else measure(args)
    except (InputError, OSError) as error:
        fail("power: %s" % error)


if __name__ == "__main__":
    main()
