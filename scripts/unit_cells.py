#!/usr/bin/env python3
"""Standard cells and their area by unit (the first level of the instance name) in one or more netlists,
side by side, with the cell areas taken from the kit's LEF."""
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


def cell_areas():
    areas = {}
    for name in LEFS:
        path = LEF_DIR / name
        if not path.is_file():
            sys.exit(f"unit_cells.py: no LEF {path}")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(netlist):
    """Each cell instance as (master, name, output nets, input nets)."""
    text = Path(netlist).read_text()
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        outputs, inputs = [], []
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            (outputs if pin in OUTPUT_PINS else inputs).append(net)
        found.append((master, name.lstrip("\\"), outputs, inputs))
    return found


def unit_of(name):
    unit = name.split(".")[0]
    return unit if unit.startswith("u_") else None


def units(netlist, areas):
    """Cells and area by unit. Synthesis keeps the hierarchy only in register, root gate and macro names, so
    an unnamed cell, an inferred clock gate among them, goes to the unit of the nearest named cells that it
    drives, and a cell that drives only ports to the output logic."""
    cells_found = instances(netlist)
    loads = {}
    for index, (_, _, _, inputs) in enumerate(cells_found):
        for net in inputs:
            loads.setdefault(net, []).append(index)
    owner = [unit_of(name) for _, name, _, _ in cells_found]
    for index, (_, name, outputs, _) in enumerate(cells_found):
        if owner[index]:
            continue
        frontier, seen, reached = list(outputs), set(outputs), Counter()
        while frontier and not reached:
            following = []
            for net in frontier:
                for load in loads.get(net, []):
                    if owner[load] and unit_of(cells_found[load][1]):
                        reached[owner[load]] += 1
                    else:
                        for out in cells_found[load][2]:
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
            frontier = following
        owner[index] = reached.most_common(1)[0][0] if reached else "output logic"
    cells, area = Counter(), Counter()
    for index, (master, _, _, _) in enumerate(cells_found):
        if "_ASAP7_75t_" not in master:
            continue
        if master not in areas:
            sys.exit(f"unit_cells.py: {master} has no size in the LEF")
        cells[owner[index]] += 1
        area[owner[index]] += areas[master]
    if not cells:
        sys.exit(f"unit_cells.py: no cells in {netlist}")
    return cells, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST")
    options = parser.parse_args()
    areas = cell_areas()
    columns = []
    for argument in options.netlists:
        label, _, path = argument.partition("=")
        columns.append((label, *units(path, areas)))
    names = sorted(set().union(*(cells for _, cells, _ in columns)), key=lambda unit: -columns[0][2][unit])
    print(f"{'unit':24}" + "".join(f"{label + ' cells':>16}{label + ' um2':>14}" for label, _, _ in columns))
    for unit in names + ["total"]:
        row = f"{unit:24}"
        for _, cells, area in columns:
            count = sum(cells.values()) if unit == "total" else cells[unit]
            size = sum(area.values()) if unit == "total" else area[unit]
            row += f"{count:16,}{size:14,.1f}"
        print(row)


if __name__ == "__main__":
    main()
