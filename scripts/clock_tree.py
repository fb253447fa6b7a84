#!/usr/bin/env python3
# Skew across core_clk sinks at both corners, and clock-pin slew where the SDC limits it
import argparse
import json
import os
import re
import subprocess
import sys

from design_files import InputError, fail, read_text

CORNERS = ("SS", "FF")


def clock_slew_limits(sdc_files):
    """Limits that the SDCs set on clock paths, in ps: (file, value) for each."""
    limits = []
    for path in sdc_files:
        for line in read_text(path).splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)
            if not value:
                raise InputError("%s: clock-path slew limit not understood: %s" % (path, line.strip()))
            limits.append((path, float(value.group(1))))
    return limits


def run_corner(args, mode, sdc, corner):
    environment = dict(os.environ, OWN_DEF=args.layout, OWN_CORNER=corner, OWN_MODE=mode, OWN_SDC=sdc,
                       OWN_OUT=args.out, OWN_SPEF=args.spef.replace("{corner}", corner))
    log = os.path.join(args.out, "clock_tree_%s_%s.log" % (mode, corner))
    summary_path = os.path.join(args.out, "clock_tree_%s_%s.txt" % (mode, corner))
    if os.path.exists(summary_path):
        os.remove(summary_path)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(os.path.dirname(__file__), "clock_tree.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail("clock tree %s %s: timed out after %d s, see %s" % (mode, corner, args.timeout, log))
    if status != 0 or not os.path.exists(summary_path):
        failure = [line for line in open(log) if line.startswith("FAIL") or "ERROR" in line]
        fail("clock tree %s %s: %s (see %s)" % (mode, corner, (failure or ["no summary written"])[-1].strip(), log))
    summary = {}
    for line in open(summary_path):
        words = line.split()
        summary[words[0]] = words[1:]
    for key in ("skew_ps", "worst_slew_ps", "earliest_ps", "latest_ps", "core_clk_macro_pins"):
        if key not in summary:
            fail("clock tree %s %s: %s has no %s" % (mode, corner, summary_path, key))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    # A {corner} in the name stands for SS or FF, for parasitics extracted at each corner.
    parser.add_argument("--spef", default="")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        read_text(args.layout)
        for corner in ("SS", "FF"):
            if args.spef:
                read_text(args.spef.replace("{corner}", corner))
        limits = clock_slew_limits([args.func_sdc, args.shift_sdc])
    except (InputError, OSError) as error:
        fail(str(error))

    # Slew limits bind in every mode, so shift is read too when the SDCs set one.
    modes = [("func", args.func_sdc)] + ([("shift", args.shift_sdc)] if limits else [])
    results = {}
    for mode, sdc in modes:
        for corner in CORNERS:
            results[(mode, corner)] = run_corner(args, mode, sdc, corner)

    verdicts = []
    report = {"layout": args.layout, "stage": args.stage, "skew_limit_ps": args.skew_limit, "corners": {}}
    for corner in CORNERS:
        summary = results[("func", corner)]
        skew = float(summary["skew_ps"][0])
        verdict = "PASS" if skew <= args.skew_limit else "FAIL"
        verdicts.append(verdict)
        report["corners"][corner] = summary
        print("core_clk skew %s %s %7.1f ps  limit %g ps  %s  (%s sinks, macros %s to %s ps, %s)"
              % (corner, args.stage, skew, args.skew_limit, verdict, summary["core_clk_flops"][0],
                 *summary["macro_arrival_ps"], " ".join(summary["parasitics"])))

    worst = max(((float(result["worst_slew_ps"][0]), result["worst_slew_ps"][1], mode, corner)
                 for (mode, corner), result in results.items()), key=lambda item: item[0])
    if limits:
        limit = min(value for path, value in limits)
        verdict = "PASS" if worst[0] <= limit else "FAIL"
        verdicts.append(verdict)
        print("clock pin slew %s %7.1f ps  limit %g ps  %s  (worst at %s, %s %s)"
              % (args.stage, worst[0], limit, verdict, worst[1], worst[2], worst[3]))
    else:
        print("clock pin slew %s %7.1f ps  no limit  N/A  (no set_max_transition -clock_path in %s or %s; worst at %s, %s)"
              % (args.stage, worst[0], args.func_sdc, args.shift_sdc, worst[1], worst[3]))
    report["clock_slew_limits"] = limits
    report["worst_clock_slew"] = list(worst)
    with open(os.path.join(args.out, "clock_tree.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    sys.exit(0 if all(verdict == "PASS" for verdict in verdicts) else 1)


if __name__ == "__main__":
    main()
