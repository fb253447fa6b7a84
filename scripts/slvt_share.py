#!/usr/bin/env python3
# Share of SLVT cells among the standard cells of a netlist or DEF
import argparse
import json
import sys

from design_files import InputError, fail, read_def, read_netlist

MACROS = ("fakeram_", "fakeregfile_")
# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of(path):
    if path.endswith(".def"):
        return [master for master, status in read_def(path)["components"].values()]
    if path.endswith(".v"):
        return [master for master, pins in read_netlist(path)["instances"].values()]
    raise InputError("%s is neither a netlist (.v) nor a DEF" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        masters = masters_of(args.design)
        counts = {"R": 0, "L": 0, "SL": 0}
        for master in masters:
            if master.startswith(MACROS + PHYSICAL):
                continue
            suffix = master.rsplit("_", 1)[-1]
            if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                raise InputError("%s: cell %s has no threshold suffix" % (args.design, master))
            counts[suffix] += 1
    except (InputError, OSError, ValueError) as error:
        fail(str(error))
    cells = sum(counts.values())
    if cells == 0:
        fail("%s has no standard cells" % args.design)
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    with open(args.out, "w") as handle:
        json.dump({"design": args.design, "cells": cells, "by_threshold": counts,
                   "slvt_pct": round(share, 2), "limit_pct": args.limit, "verdict": verdict}, handle, indent=1)
    print("slvt share            %5.1f%%  limit %g%%  %s  (%d SLVT, %d LVT, %d RVT of %d cells in %s)"
          % (share, args.limit, verdict, counts["SL"], counts["L"], counts["R"], cells, args.design))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
