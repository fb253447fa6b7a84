#!/usr/bin/env python3
"""Holds a placed DEF of prq and the flow's settings to the floorplan and scan plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

LEF_FILES = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
]

def macro_counts(banks):
    return {"fakeram_256x128": 8, "fakeregfile_128x64": 2 + banks, "fakeregfile_64x64": 4}

EDGE_OF_PREFIX = [("pr_", "west"), ("rp_", "west"), ("fw_", "east"), ("cq_", "east")]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            # A setting that the environment can override, with its default last
            override = re.match(r"\[expr \{\[info exists ::env\((\w+)\)\].*:\s*([0-9.]+)\}\]$", value)
            if override:
                value = os.environ.get(override.group(1)) or override.group(2)
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(platform_dir):
    sizes = {}
    for name in LEF_FILES:
        master = None
        for line in open(os.path.join(platform_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                sizes[master] = sizes[master] + ("block",)
    return sizes


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = [item.split() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["units"] = units
    design["die"] = [v / units for v in die]
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, (y + 270) / units))
    parts = sections(text)
    for words in parts.get("COMPONENTS", []):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        location, orientation, status = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "location": location, "orientation": orientation, "status": status}
    for words in parts.get("PINS", []):
        if words[0] != "-":
            continue
        pin = {"name": unescape(words[1]), "layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][pin["name"]] = pin
    for words in parts.get("NETS", []):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        terminals = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terminals.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = terminals
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size and len(size) == 3 and component["location"]:
            x, y = component["location"]
            boxes[name] = (x, y, x + size[0], y + size[1])
    return boxes


def check_outline(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    report.check(abs(width - float(settings["core_width"])) < 1e-3 and abs(height - float(settings["core_height"])) < 1e-3,
                 f"outline {width:.3f} x {height:.3f} um as the settings give")
    report.check(abs(width / height - 1.25) < 0.01, f"aspect ratio {width / height:.3f} (1.25 wide)")


def check_utilization(design, sizes, boxes, synthesis_area, limits, placed_limit, report):
    x1, y1, x2, y2 = design["die"]
    free = (x2 - x1) * (y2 - y1) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    utilization = synthesis_area / free
    report.check(limits[0] <= utilization <= limits[1],
                 f"synthesized cells ({synthesis_area:.0f} um2) fill {100 * utilization:.1f}% of the core less macros "
                 f"({free:.0f} um2), within {100 * limits[0]:.0f} to {100 * limits[1]:.0f}%")
    cells = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
        elif len(sizes[master]) == 2 and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += sizes[master][0] * sizes[master][1]
    report.check(not unknown, "every cell has a LEF size" + ("" if not unknown else ": missing " + ", ".join(sorted(unknown))))
    report.check(cells / free <= placed_limit,
                 f"placed cells with scan and buffers ({cells:.0f} um2) fill {100 * cells / free:.1f}% of it, "
                 f"at most {100 * placed_limit:.0f}%")


def check_macros(design, sizes, boxes, settings, banks, report):
    x1, y1, x2, y2 = design["die"]
    counts = defaultdict(int)
    for name in boxes:
        counts[design["components"][name]["master"]] += 1
    expected = macro_counts(banks)
    report.check(dict(counts) == expected,
                 f"{len(boxes)} macros placed: " + ", ".join(f"{counts[m]} x {m}" for m in sorted(expected))
                 + f", {sum(expected.values())} expected")
    illegal = []
    for name, box in sorted(boxes.items()):
        component = design["components"][name]
        inside = box[0] >= x1 and box[1] >= y1 and box[2] <= x2 + 1e-6 and box[3] <= y2 + 1e-6
        on_grid = all(abs(v * 1000 - round(v * 1000)) < 1e-6 for v in component["location"])
        if not (inside and on_grid and component["status"] in ("FIXED", "FIRM")):
            illegal.append(name)
    report.check(not illegal, "macros fixed inside the core on the manufacturing grid"
                 + ("" if not illegal else f": {illegal[0]}"))
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check(not clashes, "macros do not overlap" + ("" if not clashes else f": {clashes[0]}"))

    halo = float(settings["macro_halo"]) - 1e-3
    rows_in_halo = [name for name, box in boxes.items()
                    if any(overlap((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), row) for row in design["rows"])]
    report.check(not rows_in_halo, f"no placement row within {halo + 1e-3:.2f} um of a macro"
                 + ("" if not rows_in_halo else f": {rows_in_halo[0]}"))
    # Pairs: left mirrored (FN), right upright (N), pins facing one channel
    def pairs_of(master, minimum):
        members = sorted((boxes[n][0], n) for n in boxes if design["components"][n]["master"] == master)
        rows = defaultdict(list)
        for x, name in members:
            rows[round(boxes[name][1], 3)].append(name)
        good = True
        for row in rows.values():
            if len(row) % 2:
                good = False
                continue
            for left, right in zip(row[0::2], row[1::2]):
                channel = boxes[right][0] - boxes[left][2]
                if design["components"][left]["orientation"] != "FN" or design["components"][right]["orientation"] != "N":
                    good = False
                if channel < minimum:
                    good = False
        return good, rows

    ok, rows = pairs_of("fakeram_256x128", 10.0)
    report.check(ok and len(rows) == 1 and min(rows) == round(y1, 3),
                 "map macros in mirrored pairs along the south edge, channels of 10 um or more")
    reverse = [n for n in boxes if "u_rmap" in n]
    forward = [n for n in boxes if "u_fmap" in n]
    middle = (x1 + x2) / 2
    report.check(len(reverse) == 4 and all(boxes[n][2] <= middle for n in reverse),
                 "reverse map macros in the west half")
    report.check(len(forward) == 4 and all(boxes[n][0] >= middle for n in forward),
                 "forward map macros in the east half")
    ok, rows = pairs_of("fakeregfile_128x64", 10.0)
    tracker = [n for n in boxes if n.startswith("u_tracker.")]
    rings = [n for n in boxes if n.startswith("u_ring.")]
    report.check(ok and len(rows) in (1, 2) and all(len(row) % 2 == 0 for row in rows.values()),
                 f"tracker and ring macros in {len(rows)} rows of mirrored pairs")
    field_top = max((boxes[n][3] for n in reverse + forward), default=y2)
    report.check(tracker and all(boxes[n][1] > field_top for n in tracker)
                 and min(boxes[n][0] for n in tracker) < middle < max(boxes[n][2] for n in tracker),
                 "tracker banks above the map field, across its middle")
    lowest = min((boxes[n][1] for n in tracker), default=0)
    report.check(len(rings) == 2 and all(boxes[r][0] >= max(boxes[t][2] for t in tracker) - 1e-3
                                         and abs(boxes[r][1] - lowest) < 1e-3 for r in rings),
                 "ring macros east of the tracker banks, in the lowest row")
    ok, rows = pairs_of("fakeregfile_64x64", 10.0)
    staging = [n for n in boxes if design["components"][n]["master"] == "fakeregfile_64x64"]
    report.check(ok and sum(1 for n in staging if abs(boxes[n][2] - x2) < 1e-3) == len(staging) // 2,
                 "staging macros in mirrored pairs against the east edge")


def check_taps(design, report):
    taps = defaultdict(list)
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL") and component["location"]:
            taps[round(component["location"][1], 3)].append(component["location"][0])
    bare = [row for row in design["rows"]
            if not any(row[0] - 1e-3 <= x < row[2] for x in taps.get(round(row[1], 3), []))]
    report.check(design["rows"] and not bare, f"a tap in each of {len(design['rows'])} rows"
                 + ("" if not bare else f": {len(bare)} without, such as the row at ({bare[0][0]:.3f}, {bare[0][1]:.3f})"))


def check_pins(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    layers = {"west": settings["west_east_layers"].split(), "east": settings["west_east_layers"].split(),
              "north": settings["north_layers"].split()}
    misplaced = []
    order = defaultdict(list)
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        edge = ("west" if abs(x - x1) < 0.5 else "east" if abs(x - x2) < 0.5
                else "south" if abs(y - y1) < 0.5 else "north" if abs(y - y2) < 0.5 else "inside")
        expected = next((side for prefix, side in EDGE_OF_PREFIX if name.startswith(prefix)), "north")
        if edge != expected or pin["layer"] not in layers.get(edge, []):
            misplaced.append(f"{name} on the {edge} edge on {pin['layer']}")
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            order[(match.group(1), edge)].append((int(match.group(2)), y if edge in ("west", "east") else x))
    report.check(count > 0 and not misplaced, f"{count} signal pins, each bus on its edge and layers, none on the south edge"
                 + ("" if not misplaced else f": {len(misplaced)} misplaced, such as {misplaced[0]}"))
    unordered = [bus for (bus, edge), bits in order.items()
                 if [along for _, along in sorted(bits)] != sorted(along for _, along in bits)]
    report.check(not unordered, "bus bits in order along their edge" + ("" if not unordered else f": {unordered[0]}"))


def check_pin_edges(design, expected, report):
    """Pins of each edge against the floorplan's table: count, layers and the closest pins on one layer"""
    x1, y1, x2, y2 = design["die"]
    along = defaultdict(lambda: defaultdict(list))
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        edge = ("west" if abs(x - x1) < 0.5 else "east" if abs(x - x2) < 0.5
                else "south" if abs(y - y1) < 0.5 else "north" if abs(y - y2) < 0.5 else "inside")
        along[edge][pin["layer"]].append(y if edge in ("west", "east") else x)
    for item in expected:
        edge, count, pitch, layers = item.split(":")
        found = along.pop(edge, {})
        closest = min((b - a for places in found.values() for a, b in zip(sorted(places), sorted(places)[1:])),
                      default=float("inf"))
        total = sum(len(places) for places in found.values())
        report.check(total == int(count) and sorted(found) == sorted(layers.split(",")) and closest >= float(pitch) - 1e-6,
                     f"{edge} edge: {total} pins on {', '.join(sorted(found)) or 'no layer'}, {closest:.3f} um apart "
                     f"on one layer at the closest; {count} pins on {layers.replace(',', ', ')}, "
                     f"{float(pitch):.3f} um or more expected")
    report.check(not along, "no pins on other edges" + ("" if not along else ": " + ", ".join(sorted(along))))


def check_chains(design, settings, report):
    domain_of_chain = {int(chain): domain for domain, group in re.findall(r"(\w+)\s+\{([^}]*)\}", settings["scan_chains"])
                       for chain in group.split()}
    expected = sorted(domain_of_chain)
    limit = int(settings["scan_chain_limit"])
    pins_of = defaultdict(dict)
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            pins_of[component][pin] = net
    net_of_port = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                net_of_port[pin] = net
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    seen = set()
    lengths = {}
    broken = []
    buffers = {n for n, c in design["components"].items() if re.match(r"(BUF|INV|HB)", c["master"])}

    def reached(net):
        """Scan inputs and ports on a net, also behind buffers and inverters"""
        found, ports = [], []
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                ports.append(pin)
            elif pin == "SI":
                found.append(component)
            elif component in buffers and pin == "A":
                more, more_ports = reached(pins_of[component].get("Y"))
                found += more
                ports += more_ports
        return found, ports

    def clock_root(net):
        """Clock port behind clock gates, buffers and inverters"""
        for _ in range(64):
            terminals = design["nets"].get(net, [])
            ports = [pin for component, pin in terminals if component == "PIN"]
            if ports:
                return ports[0]
            drivers = [(component, pin) for component, pin in terminals if pin in ("GCLK", "Y")]
            if len(drivers) != 1:
                return None
            component, pin = drivers[0]
            net = pins_of[component].get("CLK" if pin == "GCLK" else "A")
        return None

    scan_ports = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", name) for name in design["pins"]) if m)
    report.check(scan_ports == expected, f"{len(expected)} chains in the settings for {len(scan_ports)} scan_in ports")
    mixed = []
    for chain in expected:
        net = net_of_port.get(f"scan_in[{chain}]")
        length = 0
        while True:
            loads, ports = reached(net) if net else ([], [])
            if f"scan_out[{chain}]" in ports and not loads:
                break
            if len(loads) != 1 or loads[0] in seen or loads[0] not in scan_flops:
                broken.append(f"chain {chain} is open, forks or loops after {length} flops")
                break
            seen.add(loads[0])
            if clock_root(pins_of[loads[0]].get("CLK")) != domain_of_chain[chain]:
                mixed.append(f"{loads[0]} on chain {chain}")
            length += 1
            net = pins_of[loads[0]].get("QN")
        lengths[chain] = length
    report.check(not broken, f"{len(expected)} chains run from scan_in to scan_out" + ("" if not broken else f": {broken[0]}"))
    report.check(all(0 < n <= limit for n in lengths.values()),
                 f"chain lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops, at most {limit}")
    groups = defaultdict(list)
    for chain, domain in sorted(domain_of_chain.items()):
        groups[domain].append(chain)
    plan = ", ".join(f"{min(c)} to {max(c)} on {d}" if len(c) > 1 else f"{c[0]} on {d}" for d, c in groups.items())
    report.check(not mixed, f"chains {plan}, each with the flops of its clock"
                 + ("" if not mixed else f": {len(mixed)} flops elsewhere, such as {mixed[0]}"))
    # Spare scan flops stay out of the chains while SI is tied, until a metal change joins one.
    ties = {n for n, c in design["components"].items() if c["master"].startswith("TIE")}
    spares = {n for n in scan_flops - seen if n.startswith("spare_")
              and any(component in ties for component, _ in design["nets"].get(pins_of[n].get("SI"), []))}
    left_out = scan_flops - seen - spares
    report.check(not left_out, f"every one of {len(scan_flops) - len(spares)} scan flops on a chain, "
                 f"{len(spares)} spares with SI tied aside"
                 + ("" if not left_out else f": {len(left_out)} left out, such as {sorted(left_out)[0]}"))
    synchronizers = [n for n in seen if "u_sync" in n or "sync_stage" in n]
    report.check(not synchronizers, "no synchronizer stage on a chain")


def check_layers(design, settings, report):
    low, high = settings["signal_layers"].split("-")
    report.check((low, high) == ("M2", "M7"), f"signal routing on {low} to {high}")
    allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    outside = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["layer"] not in allowed]
    report.check(not outside, "signal pins within the routing layers" + ("" if not outside else f": {outside[0]}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--synthesis", default="build/synth/summary.txt")
    parser.add_argument("--utilization", nargs=2, type=float, default=[0.47, 0.53], metavar=("LOW", "HIGH"))
    parser.add_argument("--placed-limit", type=float, default=0.70)
    parser.add_argument("--banks", type=int, default=16, help="tracker banks")
    parser.add_argument("--pins", nargs="*", default=[], metavar="EDGE:COUNT:PITCH:LAYERS",
                        help="pins of each edge as the floorplan gives them")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file)
    boxes = macro_boxes(design, sizes)
    report = Report()
    check_outline(design, settings, report)
    synthesis_area = float(re.search(r"cell area \(um2\)\s+([0-9.]+)", open(args.synthesis).read()).group(1))
    check_utilization(design, sizes, boxes, synthesis_area, args.utilization, args.placed_limit, report)
    check_macros(design, sizes, boxes, settings, args.banks, report)
    check_taps(design, report)
    check_pins(design, settings, report)
    if args.pins:
        check_pin_edges(design, args.pins, report)
    check_chains(design, settings, report)
    check_layers(design, settings, report)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
