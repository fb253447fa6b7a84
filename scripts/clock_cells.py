"""Counts the cells of the clock trees in a flat netlist, with their area, and the spread of
core_clk arrivals by branch where the clock tree check's arrivals are given."""
import argparse
import collections
import glob
import os
import re
import sys

TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG)")


def lef_areas(platform):
    areas = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
    return areas


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net:
                continue
            if pin in ("Y", "GCLK"):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk"])
    parser.add_argument("--arrivals", help="arrival file of the clock tree check (pin, kind, arrival_ps)")
    args = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    areas = lef_areas(platform)
    if not areas:
        sys.exit("clock cells: no LEF sizes found under %s" % platform)
    cells, loads, outputs = read_netlist(args.netlist)
    if not cells:
        sys.exit("clock cells: %s holds no cells" % args.netlist)

    counts = collections.Counter()
    area = collections.Counter()
    seen = set()
    # Sinks by the last gate above them
    branch = {}
    for clock in args.clocks:
        if clock not in loads:
            sys.exit("clock cells: no net %s in %s" % (clock, args.netlist))
        nets = [(clock, "no gate")]
        while nets:
            net, above = nets.pop()
            for name, pin in loads[net]:
                master = cells[name]
                if not TREE_CELL.match(master):
                    if clock == "core_clk":
                        branch["%s/%s" % (name.lstrip("\\").strip(), pin)] = "macros" if master.startswith("fake") else above
                    continue
                if name in seen or pin not in ("A", "CLK"):
                    continue
                seen.add(name)
                if master.startswith("ICG"):
                    kind = "root gates" if "u_root_gate" in name else "fine gates"
                else:
                    kind = "buffers and inverters"
                counts[kind] += 1
                area[kind] += areas[master]
                if name in outputs:
                    nets.append((outputs[name], kind if master.startswith("ICG") else above))

    for kind in ("root gates", "fine gates", "buffers and inverters"):
        print("%-22s %6d  %8.1f um2" % (kind, counts[kind], area[kind]))
    print("%-22s %6d  %8.1f um2" % ("clock cells", sum(counts.values()), sum(area.values())))

    if args.arrivals:
        times = collections.defaultdict(list)
        for line in open(args.arrivals).readlines()[1:]:
            pin, kind, arrival = line.rstrip("\n").split("\t")
            name = pin.replace("\\", "")
            if name not in branch:
                sys.exit("clock cells: %s is no core_clk sink of the netlist" % pin)
            times[branch[name]].append(float(arrival))
        if not times:
            sys.exit("clock cells: %s holds no arrivals" % args.arrivals)
        every = [time for values in times.values() for time in values]
        print()
        for kind in ("no gate", "root gates", "fine gates", "macros"):
            values = times.get(kind)
            if values:
                print("%-22s %6d sinks  %6.1f to %6.1f ps, spread %5.1f ps" % (
                    "behind " + kind if kind.endswith("gates") else kind, len(values), min(values), max(values),
                    max(values) - min(values)))
        print("%-22s %6d sinks  %6.1f to %6.1f ps, spread %5.1f ps" % (
            "core_clk", len(every), min(every), max(every), max(every) - min(every)))


if __name__ == "__main__":
    main()
