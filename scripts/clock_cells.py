"""Counts the cells of the clock trees in a flat netlist, with their area."""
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
    for clock in args.clocks:
        if clock not in loads:
            sys.exit("clock cells: no net %s in %s" % (clock, args.netlist))
        nets = [clock]
        while nets:
            net = nets.pop()
            for name, pin in loads[net]:
                master = cells[name]
                if name in seen or not TREE_CELL.match(master) or pin not in ("A", "CLK"):
                    continue
                seen.add(name)
                if master.startswith("ICG"):
                    kind = "root gates" if "u_root_gate" in name else "fine gates"
                else:
                    kind = "buffers and inverters"
                counts[kind] += 1
                area[kind] += areas[master]
                if name in outputs:
                    nets.append(outputs[name])

    for kind in ("root gates", "fine gates", "buffers and inverters"):
        print("%-22s %6d  %8.1f um2" % (kind, counts[kind], area[kind]))
    print("%-22s %6d  %8.1f um2" % ("clock cells", sum(counts.values()), sum(area.values())))


if __name__ == "__main__":
    main()
