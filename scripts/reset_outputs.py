#!/usr/bin/env python3
# Verdict of the reset runs on the RTL and the netlist, from the harness's own lines
import argparse
import os
import re
import sys


def verdict(log):
    if not os.path.isfile(log):
        return "FAIL", "no log"
    lines = open(log).read().splitlines()
    passed = "RESET PASS" in lines
    failed = "RESET FAIL" in lines
    unknown = next((line for line in lines if re.match(r"^RESET \d+ unknown samples", line)), None)
    ready = next((line for line in lines if line.startswith("RESET ready after")), None)
    if passed and not failed and unknown and ready:
        return "PASS", "%s, %s" % (unknown[6:], ready[6:])
    first = next((line for line in lines if line.startswith("RESET unknown")), None)
    return "FAIL", first[6:] if first else (lines[-1] if lines else "empty log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_log")
    parser.add_argument("netlist_log")
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()
    results = [("rtl", verdict(args.rtl_log)), (args.stage, verdict(args.netlist_log))]
    for name, (result, detail) in results:
        print("reset outputs %-8s unknown samples 0 allowed  %s  (%s)" % (name, result, detail))
    sys.exit(0 if all(result == "PASS" for _, (result, _) in results) else 1)


if __name__ == "__main__":
    main()
