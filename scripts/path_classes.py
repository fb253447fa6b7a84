#!/usr/bin/env python3
"""Tabulates the worst setup path of each path class from flow/path_ends.tcl's lists.

    python3 scripts/path_classes.py LIST [LIST ...] [--rst]

Each LIST holds the worst path to each endpoint of one stage (slack, startpoint, endpoint
instance, endpoint pin, capture clock). A path takes the first class whose rule matches it:

    fw_ready            from the fabric port's ready input
    descriptor          from the ring into the writer, or from the writer to the fabric port's outputs
    port inputs         from any other input port
    port outputs        to an output port
    macro read          from a macro's outputs
    macro write         into a macro's inputs
    tracker bank loop   from a bank's registers to the same bank's, the count loop among them
    ring loop           from the ring's registers to the ring's, the tail loop among them
    crossbar            from the tracker's shared stages or the ingest pipeline into a bank
    other               every other register-to-register path

A list that is missing, empty, or holds a line that does not parse fails the script.
"""
import argparse
import re
import sys

CLASSES = [
    "fw_ready", "descriptor", "port inputs", "port outputs", "macro read", "macro write", "tracker bank loop",
    "ring loop", "crossbar", "other",
]
MACRO = re.compile(r"\.u_macro$")
BANK = re.compile(r"^u_tracker\.g_bank\[(\d+)\]\.")


def is_port(name):
    return "." not in name and "$" not in name and not name.startswith(("clockgate", "_", "hold", "rebuffer"))


def path_class(start, end):
    if start == "fw_ready":
        return "fw_ready"
    if (start.startswith("u_ring.") and end.startswith("u_writer.")) or (
        start.startswith("u_writer.") and end.startswith("fw_")
    ):
        return "descriptor"
    if is_port(start):
        return "port inputs"
    if is_port(end):
        return "port outputs"
    if MACRO.search(start):
        return "macro read"
    if MACRO.search(end):
        return "macro write"
    start_bank, end_bank = BANK.match(start), BANK.match(end)
    if start_bank and end_bank and start_bank.group(1) == end_bank.group(1):
        return "tracker bank loop"
    if start.startswith("u_ring.") and end.startswith("u_ring."):
        return "ring loop"
    if end_bank and not start_bank and start.startswith(("u_tracker.", "u_ingest.")):
        return "crossbar"
    return "other"


def read_list(path):
    stage, period, rows = None, None, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"path_classes.py: {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# stage"):
            match = re.match(r"# stage (\S+), period ([0-9.]+) ps$", line)
            if not match:
                sys.exit(f"path_classes.py: {path}:{number}: unparsed header: {line}")
            stage, period = match.group(1), float(match.group(2))
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"path_classes.py: {path}:{number}: unparsed line: {line}")
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"path_classes.py: {path}:{number}: unparsed slack: {line}")
        rows.append((slack, fields[1], fields[2], fields[3], fields[4]))
    if stage is None or not rows:
        sys.exit(f"path_classes.py: {path}: no header or no paths")
    return stage, period, rows


def summarize(rows):
    table = {name: None for name in CLASSES}
    failing = {name: 0 for name in CLASSES}
    for slack, start, end, pin, clock in rows:
        name = path_class(start, end)
        if slack < 0:
            failing[name] += 1
        if table[name] is None or slack < table[name][0]:
            table[name] = (slack, start, pin)
    return table, failing


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lists", nargs="+")
    parser.add_argument("--rst", action="store_true", help="write a list-table for a run record")
    args = parser.parse_args()
    stages = [read_list(path) for path in args.lists]
    summaries = [summarize(rows) for _, _, rows in stages]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Class")
        for stage, period, _ in stages:
            print(f"     - {stage} (ps)")
        print("     - Worst path at the last stage")
        for name in CLASSES:
            print(f"   * - {name}")
            for table, failing in summaries:
                entry = table[name]
                print(f"     - {entry[0]:+.1f} ({failing[name]} failing)" if entry else "     - none listed")
            last = summaries[-1][0][name]
            print(f"     - ``{last[1]}`` to ``{last[2]}``" if last else "     -")
        return 0
    for (stage, period, rows), (table, failing) in zip(stages, summaries):
        print(f"{stage} at {period:.0f} ps, {len(rows)} endpoints listed")
        for name in CLASSES:
            entry = table[name]
            if entry:
                print(f"  {name:20s} {entry[0]:+8.1f} ps  {failing[name]:5d} failing  {entry[1]} -> {entry[2]}")
            else:
                print(f"  {name:20s} none listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
