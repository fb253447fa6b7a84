#!/usr/bin/env python3
"""Where the cells of named groups stand in a placed DEF: count, centre and the box of the middle 80% in x
and y, with the macros' boxes for reference.

    unit_places.py DEF LABEL=PREFIX [LABEL=PREFIX ...]
"""
import os
import re
import sys
from pathlib import Path
from statistics import median

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")


def fail(message):
    sys.exit(f"unit_places.py: {message}")


def macro_sizes():
    sizes = {}
    for name in MACROS:
        path = LEF_DIR / f"{name}.lef"
        if not path.is_file():
            fail(f"no LEF {path}")
        found = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", path.read_text(), re.M)
        if not found:
            fail(f"no SIZE in {path}")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) < 3:
        fail("usage: unit_places.py DEF LABEL=PREFIX [LABEL=PREFIX ...]")
    groups = []
    for argument in sys.argv[2:]:
        if "=" not in argument:
            fail(f"{argument} is not LABEL=PREFIX")
        label, prefix = argument.split("=", 1)
        groups.append((label, prefix, []))

    sizes = macro_sizes()
    units = None
    macros = []
    for line in open(sys.argv[1]):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = COMPONENT.match(line)
        if not match:
            continue
        if units is None:
            fail("no UNITS line ahead of the components")
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master in sizes:
            macros.append((name, x, y, *sizes[master]))
        for label, prefix, cells in groups:
            if name.startswith(prefix):
                cells.append((x, y))

    for label, prefix, cells in groups:
        if not cells:
            fail(f"{label}: no placed cell starts with {prefix}")
        xs, ys = sorted(x for x, _ in cells), sorted(y for _, y in cells)
        low, high = len(cells) // 10, len(cells) - 1 - len(cells) // 10
        print(f"{label}: {len(cells)} cells, median ({median(xs):.1f}, {median(ys):.1f}) um, "
              f"middle 80% x {xs[low]:.1f} to {xs[high]:.1f}, y {ys[low]:.1f} to {ys[high]:.1f} um")
    for name, x, y, width, height in sorted(macros, key=lambda item: (item[2], item[1])):
        print(f"macro {name}: x {x:.1f} to {x + width:.1f}, y {y:.1f} to {y + height:.1f} um")


if __name__ == "__main__":
    main()
