#!/usr/bin/env python3
# Each macro's clock arrival against its aim at the clock tree stage and once routed
import argparse
import re
import sys

from design_files import InputError, fail, read_text

SUMMARY_LINE = re.compile(r"^macro (\S+)\s+arrival\s+(-?[0-9.]+) ps, aim\s+(-?[0-9.]+) ps$")


def read_summary(path):
    macros = {}
    for line in read_text(path).splitlines():
        if not line.startswith("macro "):
            continue
        match = SUMMARY_LINE.match(line.strip())
        if not match:
            raise InputError("%s: macro line not understood: %s" % (path, line.strip()))
        name, arrival, aim = match.groups()
        macros[name.replace("\\", "")] = (float(arrival), float(aim))
    if not macros:
        raise InputError("%s has no macro lines" % path)
    return macros


def read_arrivals(path):
    macros = {}
    registers = []
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != ["pin", "kind", "arrival_ps"]:
        raise InputError("%s: unexpected header %s" % (path, lines[0]))
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 3:
            raise InputError("%s: line not understood: %s" % (path, line))
        pin, kind, arrival = words
        if arrival == "none":
            continue
        if kind == "macro":
            macros.setdefault(pin.replace("\\", "").rsplit("/", 1)[0], []).append(float(arrival))
        elif kind == "flop":
            registers.append(float(arrival))
        else:
            raise InputError("%s: unknown kind %s" % (path, kind))
    if not macros or not registers:
        raise InputError("%s has no macro or no register arrivals" % path)
    return macros, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="clock tree stage summary with the macros' arrival and aim")
    parser.add_argument("--routed", nargs=2, metavar=("SS", "FF"), required=True,
                        help="arrival files of the clock check on the routed layout")
    args = parser.parse_args()
    try:
        tree = read_summary(args.summary)
        routed = [read_arrivals(path) for path in args.routed]
    except (InputError, OSError) as error:
        fail(str(error))

    for corner, (macros, registers) in zip(("SS", "FF"), routed):
        missing = sorted(set(tree) - set(macros))
        if missing:
            fail("no routed %s arrival for %s" % (corner, ", ".join(missing)))
        print("Registers once routed at %s: %.1f to %.1f ps" % (corner, min(registers), max(registers)))
    print()
    print("%-44s %8s %8s %7s %8s %8s" % ("Macro", "Aim", "Tree", "Error", "SS", "FF"))
    outside = 0
    for name in sorted(tree):
        arrival, aim = tree[name]
        columns = []
        for corner, (macros, registers) in zip(("SS", "FF"), routed):
            low, high = min(macros[name]), max(macros[name])
            if low < min(registers) or high > max(registers):
                outside += 1
            columns.append("%.1f" % low if high - low < 0.05 else "%.1f-%.1f" % (low, high))
        print("%-44s %8.1f %8.1f %+7.1f %8s %8s" % (name, aim, arrival, arrival - aim, *columns))
    errors = [arrival - aim for arrival, aim in tree.values()]
    print()
    print("Error at the clock tree stage: %+.1f to %+.1f ps; macros outside the routed registers' spread: %d"
          % (min(errors), max(errors), outside))


if __name__ == "__main__":
    main()
