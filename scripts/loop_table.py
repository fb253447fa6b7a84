#!/usr/bin/env python3
"""Table of the one-cycle loops' worst setup paths from flow/loop_paths.tcl's lists.

    python3 scripts/loop_table.py LIST [LIST ...] [--rst] [--out FILE]
"""
import argparse
import re
import sys

HEADER = re.compile(r"# configuration (\S+), design (\S+), period ([0-9.]+) ps$")
FIELDS = ["loop", "slack", "arrival", "delay", "registers", "endpoints", "start", "end", "entry_slack", "entry_start"]


def fail(message):
    sys.exit(f"loop_table.py: {message}")


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    config, period, declared, rows = None, None, None, {}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("FAIL"):
            fail(f"{where}: {line}")
        if line.startswith("# configuration"):
            match = HEADER.match(line)
            if not match:
                fail(f"{where}: unparsed header: {line}")
            config, period = match.group(1), float(match.group(3))
            continue
        if line.startswith("# loops"):
            declared = line.split()[2:]
            continue
        if line.startswith("#"):
            continue
        values = line.split("\t")
        if len(values) != len(FIELDS):
            fail(f"{where}: unparsed line: {line}")
        row = dict(zip(FIELDS, values))
        try:
            for key in ("slack", "arrival", "delay", "entry_slack"):
                row[key] = float(row[key])
            for key in ("registers", "endpoints"):
                row[key] = int(row[key])
        except ValueError:
            fail(f"{where}: unparsed line: {line}")
        if row["registers"] < 1 or row["endpoints"] < 1:
            fail(f"{where}: {row['loop']} has no registers or no path")
        if row["loop"] in rows:
            fail(f"{where}: {row['loop']} appears twice")
        rows[row["loop"]] = row
    if config is None or declared is None:
        fail(f"{path}: no configuration or loops header")
    if not declared:
        fail(f"{path}: names no loop")
    missing = [loop for loop in declared if loop not in rows]
    extra = [loop for loop in rows if loop not in declared]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    if extra:
        fail(f"{path}: {', '.join(extra)} not in its loops header")
    return {"config": config, "period": period, "loops": declared, "rows": rows, "path": path}


def title(loop):
    return loop.replace("_", " ").capitalize()


def rst_table(lists):
    loops = []
    for item in lists:
        loops += [loop for loop in item["loops"] if loop not in loops]
    rows = [["Loop"] + [f"{item['config']} ({item['period']:.0f} ps)" for item in lists]]
    for loop in loops:
        slacks = [f"{item['rows'][loop]['slack']:.0f}" if loop in item["rows"] else "none" for item in lists]
        rows.append([title(loop)] + slacks)
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(out) + "\n"


def text_table(lists):
    out = [f"{'configuration':<14}{'loop':<14}{'slack':>8}{'arrival':>9}{'clk to D':>10}{'regs':>6}{'ends':>6}"
           f"{'any':>8}  worst loop path; worst path from anywhere into the loop's registers (ps)"]
    for item in lists:
        for loop in item["loops"]:
            row = item["rows"][loop]
            out.append(f"{item['config']:<14}{loop:<14}{row['slack']:>8.1f}{row['arrival']:>9.1f}{row['delay']:>10.1f}"
                       f"{row['registers']:>6}{row['endpoints']:>6}{row['entry_slack']:>8.1f}  "
                       f"{row['start']} -> {row['end']}; from {row['entry_start']}")
    out.append("")
    out += [f"{item['config']}: {item['path']}" for item in lists]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+")
    parser.add_argument("--rst", action="store_true", help="an rst list-table of the slack of each loop")
    parser.add_argument("--out", help="write here instead of to the screen")
    args = parser.parse_args()

    lists = [read_list(path) for path in args.lists]
    configs = [item["config"] for item in lists]
    if len(set(configs)) != len(configs):
        fail(f"a configuration is given twice: {' '.join(configs)}")
    table = rst_table(lists) if args.rst else text_table(lists)
    if args.out:
        with open(args.out, "w") as file:
            file.write(table)
    else:
        sys.stdout.write(table)


if __name__ == "__main__":
    main()
