#!/usr/bin/env python3
# Spare cells (components named spare_*) by master: count, free and used, area, and reach from the logic
import argparse
import json
import math
import sys

import numpy

from design_files import InputError, fail, read_lef_masters, read_text
from output_ports import read_def_components, read_def_nets, read_def_pins, read_lef_pins

SPARE_PREFIX = "spare_"
# Taps, fill and decap hold no logic and need no spare nearby.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ROTATED = ("E", "W", "FE", "FW")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")


def centre(component, size, scale):
    width, height = size
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["origin"]
    return x / scale + width / 2, y / scale + height / 2


def farthest(cells, sites):
    """Largest Manhattan distance from a cell to its nearest site, and that cell's index.

    Sites are binned on a square grid of about one site per bin. The cells of a bin are
    measured against the sites in a window of bins around it. A distance no larger than
    the window's reach beyond the bin is exact, and the rest try again with a wider window.
    """
    if len(sites) == 0:
        return math.inf, 0
    low = numpy.minimum(cells.min(axis=0), sites.min(axis=0))
    high = numpy.maximum(cells.max(axis=0), sites.max(axis=0))
    span = numpy.maximum(high - low, 1.0)
    pitch = max(math.sqrt(span[0] * span[1] / len(sites)), 1.0)
    columns, rows = (int(value) for value in span // pitch + 1)

    def bins(points):
        index = ((points - low) // pitch).astype(numpy.int64)
        return index[:, 0], index[:, 1]

    site_column, site_row = bins(sites)
    site_key = site_row * columns + site_column
    order = numpy.argsort(site_key, kind="stable")
    sites, site_key = sites[order], site_key[order]
    starts = numpy.searchsorted(site_key, numpy.arange(rows * columns + 1))

    cell_column, cell_row = bins(cells)
    cell_key = cell_row * columns + cell_column
    worst, worst_index = -1.0, 0
    for key in numpy.unique(cell_key):
        members = numpy.nonzero(cell_key == key)[0]
        row, column = divmod(int(key), columns)
        reach = 1
        while len(members):
            first, last = max(column - reach, 0), min(column + reach, columns - 1)
            chosen = [numpy.arange(starts[line * columns + first], starts[line * columns + last + 1])
                      for line in range(max(row - reach, 0), min(row + reach, rows - 1) + 1)]
            chosen = numpy.concatenate(chosen)
            whole = first == 0 and last == columns - 1 and row - reach <= 0 and row + reach >= rows - 1
            if len(chosen) == 0:
                reach *= 2
                continue
            distance = numpy.abs(cells[members, None, :] - sites[None, chosen, :]).sum(axis=2).min(axis=1)
            settled = numpy.ones(len(members), bool) if whole else distance <= reach * pitch
            if settled.any():
                best = int(numpy.argmax(numpy.where(settled, distance, -1.0)))
                if distance[best] > worst:
                    worst, worst_index = float(distance[best]), int(members[best])
            members = members[~settled]
            reach *= 2
    return worst, worst_index


def wiring(master, connections, lef_pins, drivers, loads, tie_nets):
    """Inputs left off the tie nets, inputs on driven logic nets, and loads on the outputs."""
    untied, logic, driving = [], [], []
    for pin, direction in sorted(lef_pins[master].items()):
        net = connections.get(pin)
        if direction == "INPUT":
            if net is None:
                untied.append("%s unconnected" % pin)
            elif net not in tie_nets:
                untied.append("%s on %s" % (pin, net))
                if drivers.get(net):
                    logic.append(pin)
        elif net is not None and loads.get(net, 0) > 0:
            driving.append("%s drives %d loads on %s" % (pin, loads[net], net))
    return untied, logic, driving


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", required=True, choices=("placed", "final"))
    parser.add_argument("--area-low", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--area-high", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--max-distance", type=float, help="um, Manhattan; left out, the reach is measured only")
    parser.add_argument("--kinds", default="", help="masters that must have spares, comma-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = read_text(args.def_file)
        units = [line.split() for line in text[:20000].splitlines() if line.startswith("UNITS DISTANCE MICRONS")]
        if not units or len(units[0]) < 4:
            raise InputError("%s has no UNITS" % args.def_file)
        scale = float(units[0][3])
        components = read_def_components(text, args.def_file)
        nets = read_def_nets(text, args.def_file)
        ports = read_def_pins(text, args.def_file)
        del text
        masters = read_lef_masters()
        lef_pins = read_lef_pins()
        for name, component in components.items():
            master = component["master"]
            if master not in masters or masters[master]["size"] is None or master not in lef_pins:
                raise InputError("%s: component %s of unknown master %s" % (args.def_file, name, master))

        # Drivers and load counts of every net
        drivers, loads, connections = {}, {}, {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise InputError("%s: net %s connects %s, which is no component" % (args.def_file, net, instance))
                direction = lef_pins[components[instance]["master"]].get(pin)
                if direction is None:
                    raise InputError("%s: net %s connects %s, no signal pin of %s"
                                     % (args.def_file, net, pin, components[instance]["master"]))
                if direction == "OUTPUT":
                    drivers.setdefault(net, []).append(instance)
                else:
                    loads[net] = loads.get(net, 0) + 1
                if instance.startswith(SPARE_PREFIX):
                    connections.setdefault(instance, {})[pin] = net
        for port, (net, direction) in ports.items():
            if direction == "INPUT":
                drivers.setdefault(net, []).append("PIN " + port)
            else:
                loads[net] = loads.get(net, 0) + 1
        tie_nets = {net for net, names in drivers.items()
                    if any(name in components and masters[components[name]["master"]]["class"] in TIE_CLASSES
                           for name in names)}

        # Cells, spares and the area of each
        kinds = {}
        faults = []
        cell_area = 0.0
        cell_names, cell_points = [], []
        unplaced = 0
        for name, component in sorted(components.items()):
            master = component["master"]
            size = masters[master]["size"]
            if masters[master]["class"].startswith("BLOCK") or master.startswith(("TAPCELL", "FILLER")):
                continue
            if not name.startswith(SPARE_PREFIX):
                cell_area += size[0] * size[1]
                if master.startswith(PHYSICAL):
                    continue
                if component["origin"] is None:
                    unplaced += 1
                    continue
                cell_names.append(name)
                cell_points.append(centre(component, size, scale))
                continue

            kind = kinds.setdefault(master, {"count": 0, "free": 0, "used": 0, "area_um2": 0.0, "points": []})
            kind["count"] += 1
            kind["area_um2"] += size[0] * size[1]
            if component["status"] != "FIXED":
                faults.append("%s is %s, not FIXED" % (name, (component["status"] or "without a status").lower()))
            tie = masters[master]["class"] in TIE_CLASSES
            untied, logic, driving = wiring(master, connections.get(name, {}), lef_pins, drivers, loads, tie_nets)
            # A spare is used once the metal-only change has put an input on a logic net or given its
            # output a load. Nothing is rewired before routing, so at placement every spare counts as free
            # and any such wire is a fault. A tie cell can go on serving its cluster, so it stays free.
            used = not tie and args.stage == "final" and bool(logic or driving)
            if used:
                kind["used"] += 1
                continue
            kind["free"] += 1
            if not tie:
                faults.extend("free spare %s has input %s" % (name, pin) for pin in untied)
                faults.extend("free spare %s output %s" % (name, pin) for pin in driving)
            if component["origin"] is None:
                continue
            kind["points"].append(centre(component, size, scale))
        if not cell_points:
            raise InputError("%s has no placed standard cells" % args.def_file)
    except (InputError, OSError, ValueError) as error:
        fail(str(error))

    # Distance from every cell to the nearest free spare of each kind
    cells = numpy.array(cell_points)
    largest = {}
    for master, kind in sorted(kinds.items()):
        distance, index = farthest(cells, numpy.array(kind.pop("points")).reshape(-1, 2))
        kind["area_um2"] = round(kind["area_um2"], 2)
        kind["max_distance_um"] = round(distance, 2) if math.isfinite(distance) else None
        kind["farthest_cell"] = cell_names[index] if math.isfinite(distance) else None
        kind["farthest_at_um"] = [round(value, 3) for value in cells[index]] if math.isfinite(distance) else None
        largest[master] = distance
    for master in [word.strip() for word in args.kinds.split(",") if word.strip()]:
        if master not in kinds:
            faults.append("no spare of kind %s" % master)
    for master, distance in sorted(largest.items()):
        if args.max_distance is not None and distance > args.max_distance:
            faults.append("%s: %s from %s" % (master, "no free spare left" if math.isinf(distance)
                                               else "%.1f um to the nearest free spare" % distance,
                                               kinds[master]["farthest_cell"]))

    spare_area = sum(kind["area_um2"] for kind in kinds.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not kinds:
        faults.append("no spare cells in the layout")
    if not args.area_low <= share <= args.area_high:
        faults.append("spare area %.2f%% outside %g to %g%%" % (share, args.area_low, args.area_high))
    worst = max(largest.values()) if largest else math.inf
    verdict = "FAIL" if faults else "PASS"

    with open(args.out, "w") as handle:
        json.dump({"def": args.def_file, "stage": args.stage, "kinds": kinds, "spares": sum(kind["count"] for kind in kinds.values()),
                   "spare_um2": round(spare_area, 2), "cell_um2": round(cell_area, 1), "share_pct": round(share, 3),
                   "area_limits_pct": [args.area_low, args.area_high], "max_distance_um": args.max_distance,
                   "required_kinds": args.kinds, "measured_cells": len(cell_points), "unplaced_cells": unplaced,
                   "faults": faults, "verdict": verdict}, handle, indent=1)
    for master, kind in sorted(kinds.items()):
        print("  %-24s %5d spares  %5d free  %4d used  %7.2f um2  farthest cell %s  (%s)"
              % (master, kind["count"], kind["free"], kind["used"], kind["area_um2"],
                 "%5.1f um" % largest[master] if math.isfinite(largest[master]) else "   none free",
                 kind["farthest_cell"] or "-"))
    reasons = "; ".join(faults[:4]) + ("; and %d more, listed in %s" % (len(faults) - 4, args.out) if len(faults) > 4 else "")
    print("spares %-9s %6.2f%%  limit %g to %g%%, %s  %s  %s  (%s)"
          % (args.stage, share, args.area_low, args.area_high,
             "farthest %.1f um" % worst if math.isfinite(worst) else "no free spare",
             "not judged" if args.max_distance is None else "limit %g um" % args.max_distance, verdict,
             reasons or "%d spares of %d kinds, %.1f um2 of %.1f um2 of standard cells"
             % (sum(kind["count"] for kind in kinds.values()), len(kinds), spare_area, cell_area)))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
