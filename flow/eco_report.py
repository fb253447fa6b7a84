#!/usr/bin/env python3
"""Report of a late ECO on a routed layout: what the change did to cells, nets, timing and the clock tree.

    eco_report.py STAGE_DIR --before-def DEF --after-def DEF --before-clock JSON --after-clock JSON --out FILE

STAGE_DIR holds the stage's netlists (7_layout.v before, 6_final.v after) and reports. Every input must be
there and parse, or the report is not written and the script fails."""
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(TAPCELL|FILLER)")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    sys.exit(f"eco_report.py: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def netlist(path):
    cells = {}
    for match in CELL.finditer(read(path)):
        master, name, body = match.groups()
        if master not in NOT_CELLS:
            cells[name.strip().lstrip("\\")] = (master, dict(PIN.findall(body)))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def unescape(name):
    return name.replace("\\", "")


def layout(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} has no units, components or nets")
    scale = int(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
    routes = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
        name, body = match.groups()
        wiring = body.find("+ ROUTED")
        routes[unescape(name)] = body[wiring:] if wiring >= 0 else ""
        if "USE CLOCK" in body:
            clock_pins[path][unescape(name)] = body[:wiring] if wiring >= 0 else body
    if not cells or not routes:
        fail(f"no placed cells or nets read from {path}")
    return cells, routes


skews = collections.defaultdict(dict)
clock_pins = collections.defaultdict(dict)


def worst_clock(report_path):
    report = json.loads(read(report_path))
    sessions = report.get("sessions")
    if not sessions:
        fail(f"{report_path} has no sessions")
    worst = {}
    for corner, summary in report.get("corners", {}).items():
        skews[report_path][corner] = summary.get("skew_ps", ["?"])[0]
    for key, session in sessions.items():
        mode, corner = key.split()
        pin = session.get("worst_pin")
        if not pin or "slew_ps" not in pin:
            fail(f"{report_path}: session {key} has no worst pin")
        if corner not in worst or pin["slew_ps"] > worst[corner][0]:
            worst[corner] = (pin["slew_ps"], pin["pin"], mode)
    for corner in ("SS", "TT", "FF"):
        if corner not in worst:
            fail(f"{report_path} has no {corner} session")
    return worst


def worst_paths(path, count):
    text = read(path)
    paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?[\d.]+)\s+slack", text, re.M | re.S)
    if not paths:
        fail(f"no paths in {path}")
    return [f"{float(slack):7.1f} ps  {start} -> {end}" for start, end, slack in paths[:count]]


parser = argparse.ArgumentParser()
parser.add_argument("stage_dir", type=Path)
parser.add_argument("--before-def", required=True)
parser.add_argument("--after-def", required=True)
parser.add_argument("--before-clock", required=True)
parser.add_argument("--after-clock", required=True)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

reports = args.stage_dir / "reports"
before_cells, before_routes = layout(args.before_def)
after_cells, after_routes = layout(args.after_def)
before_netlist = netlist(args.stage_dir / "7_layout.v")
after_netlist = netlist(args.stage_dir / "6_final.v")
change = json.loads(read(reports / "7_eco_netlist.json"))
summary = read(reports / "7_eco_summary.txt").splitlines()

# Cells
logic = lambda cells: {name for name, cell in cells.items() if not FILL.match(cell[0])}
before_logic, after_logic = logic(before_cells), logic(after_cells)
added = sorted(after_logic - before_logic)
removed = sorted(before_logic - after_logic)
kept = before_logic & after_logic
resized = sorted(name for name in kept if before_cells[name][0] != after_cells[name][0])
moves = {}
for name in kept:
    _, x0, y0, _ = before_cells[name]
    _, x1, y1, _ = after_cells[name]
    if (x0, y0) != (x1, y1):
        moves[name] = math.hypot(x1 - x0, y1 - y0)
reconnected = []
for name in kept:
    if name not in before_netlist or name not in after_netlist:
        continue
    old_pins, new_pins = before_netlist[name][1], after_netlist[name][1]
    if old_pins != new_pins:
        reconnected.append(name)
fill_removed = len(set(before_cells) - set(after_cells)) - len(removed)
fill_added = len(set(after_cells) - set(before_cells)) - len(added)


def kinds(names, cells):
    counter = collections.Counter(re.sub(r"x\w+_ASAP7.*", "", cells[name][0]) for name in names)
    return ", ".join(f"{kind} {count}" for kind, count in counter.most_common(8))


# Nets
routed_after = {name for name, route in after_routes.items() if route}
rerouted = sorted(name for name in routed_after if before_routes.get(name) != after_routes[name])
new_nets = sorted(set(after_routes) - set(before_routes))
gone_nets = sorted(set(before_routes) - set(after_routes))

# Clock tree
before_clock_nets, after_clock_nets = clock_pins[args.before_def], clock_pins[args.after_def]
clock_same = [name for name in before_clock_nets if after_clock_nets.get(name) == before_clock_nets[name]]
clock_rerouted = [name for name in clock_same if before_routes[name] != after_routes[name]]
clock_changed = [name for name in before_clock_nets if name in after_clock_nets and name not in clock_same]
clock_gone = [name for name in before_clock_nets if name not in after_clock_nets]
clock_before = worst_clock(args.before_clock)
clock_after = worst_clock(args.after_clock)

lines = [
    f"Late ECO of {args.before_def}",
    "",
    "Netlist change, in the layout's terms",
]
for key, value in change.items():
    if not key.endswith("_list"):
        lines.append(f"  {key.replace('_', ' ')}: {value}")
for gate in change.get("gates_kept_with_their_enable_list", []):
    lines.append(f"  kept with its enable: {gate['gate']} ({gate['registers']} registers, enable {gate['enable']})")
for gate in change.get("gates_held_open_list", []):
    lines.append(f"  held open: {gate['gate']} ({gate['registers']} registers)")
lines += [
    "",
    "Cells (fill and taps apart)",
    f"  before {len(before_logic)}, after {len(after_logic)}",
    f"  added {len(added)}: {kinds(added, after_cells)}",
    f"  removed {len(removed)}: {kinds(removed, before_cells)}",
    f"  resized {len(resized)}",
    f"  reconnected (cells kept with other nets on their pins) {len(reconnected)}",
    f"  moved {len(moves)}" + (f", largest {max(moves.values()):.2f} um ({max(moves, key=moves.get)})" if moves else ""),
    f"  fill cells placed again: {fill_removed} taken out, {fill_added} put in",
    "",
    "Nets",
    f"  rerouted {len(rerouted)} of {len(after_routes)} ({100.0 * len(rerouted) / len(after_routes):.2f}%),"
    f" new {len(new_nets)}, removed {len(gone_nets)}",
    "",
    f"  clock nets: {len(before_clock_nets)} before, {len(clock_gone)} removed, {len(clock_changed)} with other pins,"
    f" {len(clock_rerouted)} of the {len(clock_same)} with the same pins rerouted in part or whole",
    "",
    "Timing on the stage's extraction",
]
lines += [f"  {line}" for line in summary]
lines += ["", "Worst clock pin slew (all modes)"]
for corner in ("SS", "TT", "FF"):
    old, new = clock_before[corner], clock_after[corner]
    lines.append(f"  {corner}: before {old[0]:.1f} ps ({old[1]}, {old[2]}), after {new[0]:.1f} ps ({new[1]}, {new[2]})")
for label, path in (("before", args.before_clock), ("after", args.after_clock)):
    report = json.loads(read(path))
    unclocked = {corner: summary.get("core_clk_unclocked_sinks", ["?"])[0]
                 for corner, summary in report.get("corners", {}).items()}
    lines.append(f"  clock tree check {label}: {report.get('verdict', 'no verdict')}, core_clk sinks without "
                 f"arrival: {', '.join(f'{count} at {corner}' for corner, count in unclocked.items())}")
lines += ["", "core_clk skew (func)"]
for corner in ("SS", "TT", "FF"):
    if corner in skews[args.before_clock] and corner in skews[args.after_clock]:
        lines.append(f"  {corner}: before {skews[args.before_clock][corner]} ps, after {skews[args.after_clock][corner]} ps")
stages = [("before", "before"), ("changed_local", "local way, after the change"),
          ("repaired_local", "local way, after repair"), ("changed_global", "global way, after the change"),
          ("repaired_global", "global way, after repair")]
for name, label in stages:
    setup = reports / f"7_eco_setup_{name}.txt"
    hold = reports / f"7_eco_hold_{name}.txt"
    if name != "changed_local" and not setup.is_file() and not hold.is_file():
        continue
    lines += ["", f"Worst setup paths at SS, {label}"] + [f"  {line}" for line in worst_paths(setup, 5)]
    lines += [f"Worst hold paths at FF, {label}"] + [f"  {line}" for line in worst_paths(hold, 3)]

args.out.write_text("\n".join(lines) + "\n")
(reports / "7_eco_added.txt").write_text("".join(name + "\n" for name in added))
json.dump({"added": len(added), "removed": len(removed), "resized": len(resized), "reconnected": len(reconnected),
           "moved": len(moves), "largest_move_um": round(max(moves.values()), 3) if moves else 0.0,
           "nets_rerouted": len(rerouted), "nets": len(after_routes),
           "clock_slew_before": {corner: value[0] for corner, value in clock_before.items()},
           "clock_slew_after": {corner: value[0] for corner, value in clock_after.items()}},
          open(args.out.with_suffix(".json"), "w"), indent=2)
print("\n".join(lines))
