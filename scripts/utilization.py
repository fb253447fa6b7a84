#!/usr/bin/env python3
# Standard-cell utilization of the core less the macro footprints, from a DEF
import argparse
import json
import re
import sys

from design_files import InputError, fail, read_def, read_lef_masters

# Fill and decap cells hold no logic and are not counted.
SKIPPED_PREFIXES = ("FILLER", "DECAP")


def measure(path, synthesized=False):
    design = read_def(path)
    masters = read_lef_masters()
    scale = design["scale"]
    if not design["rows"]:
        raise InputError("%s has no rows" % path)

    # The core is the bounding box of the rows, which stop short of no core edge.
    left = min(row[0] for row in design["rows"]) / scale
    bottom = min(row[1] for row in design["rows"]) / scale
    right = max(row[0] + row[2] * row[4] for row in design["rows"]) / scale
    top = max(row[1] for row in design["rows"]) / scale + 0.27
    core_area = (right - left) * (top - bottom)

    cell_area = tap_area = macro_area = 0.0
    cells = taps = macros = 0
    for name, (master, status) in design["components"].items():
        if master not in masters or masters[master]["size"] is None:
            raise InputError("%s: component %s of unknown master %s" % (path, name, master))
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            macro_area += width * height
            macros += 1
        elif master.startswith("TAPCELL"):
            tap_area += width * height
            taps += 1
        elif not master.startswith(SKIPPED_PREFIXES):
            # Synthesis gave plain flops, which the floorplan swapped for scan flops.
            plain = re.match(r"SDFH(x\d)_ASAP7_75t_(\w+)$", master)
            if synthesized and plain:
                twin = "DFFHQN%s_ASAP7_75t_%s" % plain.groups()
                if twin not in masters:
                    raise InputError("%s: scan flop %s has no plain twin" % (path, master))
                width, height = masters[twin]["size"]
            cell_area += width * height
            cells += 1
    free_area = core_area - macro_area
    if cells == 0 or macros == 0 or free_area <= 0:
        raise InputError("%s: %d cells and %d macros on %.1f um2, nothing to measure" % (path, cells, macros, free_area))
    return {"def": path, "core_um2": round(core_area, 1), "macros": macros, "macro_um2": round(macro_area, 1),
            "free_um2": round(free_area, 1), "cells": cells, "cell_um2": round(cell_area, 1),
            "taps": taps, "tap_um2": round(tap_area, 1),
            "utilization_with_taps_pct": round(100 * (cell_area + tap_area) / free_area, 1),
            "utilization_pct": round(100 * (cell_area + (0 if synthesized else tap_area)) / free_area, 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--synthesized", action="store_true",
                        help="cells as synthesis gave them: plain flops and no taps")
    parser.add_argument("--low", type=float, required=True)
    parser.add_argument("--high", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        figures = measure(args.def_file, args.synthesized)
    except (InputError, OSError, ValueError) as error:
        fail(str(error))
    figures["limits_pct"] = [args.low, args.high]
    verdict = "PASS" if args.low <= figures["utilization_pct"] <= args.high else "FAIL"
    figures["verdict"] = verdict
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)
    counted = "synthesized cells" if args.synthesized else "cells and taps"
    print("utilization %-9s %5.1f%%  limit %g to %g%%  %s  (%s %.1f um2 on %.1f um2 of core less macros)"
          % (args.stage, figures["utilization_pct"], args.low, args.high, verdict, counted,
             figures["cell_um2"] + (0 if args.synthesized else figures["tap_um2"]), figures["free_um2"]))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
