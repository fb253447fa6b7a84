#!/usr/bin/env python3
# Area of the buffers that hold repair added, and how many stand before each macro input pin
import argparse
import json
import os
import re
import sys
from collections import Counter

from design_files import InputError, connectivity, fail, read_lef_masters, read_netlist

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
MACROS = ("fakeram_", "fakeregfile_")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--before", help="netlist ahead of hold repair: buffers new since then count")
    parser.add_argument("--prefix", default="hold", help="the router's name for its hold buffers")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist)
        before = set(read_netlist(args.before)["instances"]) if args.before else None
        masters = read_lef_masters()
    except (InputError, OSError) as error:
        fail(str(error))
    instances = netlist["instances"]
    drivers = connectivity(netlist)[0]

    def is_hold(name):
        master = instances[name][0]
        if not REPEATER.match(master):
            return False
        return name not in before if before is not None else name.startswith(args.prefix)

    cell_area = hold_area = 0.0
    holds = Counter()
    for name, (master, pins) in instances.items():
        if master.startswith(MACROS + PHYSICAL):
            continue
        if master not in masters:
            fail("%s: %s of unknown master %s" % (args.netlist, name, master))
        width, height = masters[master]["size"]
        cell_area += width * height
        if is_hold(name):
            hold_area += width * height
            holds[master] += 1
    if cell_area == 0:
        fail("%s has no standard cells" % args.netlist)

    # Buffers in a row before each macro input, walking back through buffers and inverters
    pins = []
    for name, (master, connections) in sorted(instances.items()):
        if not master.startswith(MACROS):
            continue
        for pin, nets in sorted(connections.items()):
            if pin.endswith("_out") or pin in MACRO_CLOCK_PINS:
                continue
            for bit, net in enumerate(nets):
                count = 0
                seen = set()
                while net in drivers and net not in seen:
                    seen.add(net)
                    driver, driver_pin = drivers[net]
                    if driver == "PORT" or not REPEATER.match(instances[driver][0]):
                        break
                    count += is_hold(driver)
                    net = instances[driver][1]["A"][0]
                label = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit)
                pins.append(("%s/%s" % (name, label), count))
    if not pins:
        fail("%s has no macro input pins" % args.netlist)

    share = 100.0 * hold_area / cell_area
    per_pin = [count for _, count in pins]
    histogram = Counter(per_pin)
    verdict = "PASS" if share < args.limit else "FAIL"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hold_buffers_pins.tsv"), "w") as handle:
        handle.write("pin\thold_buffers\n")
        handle.writelines("%s\t%d\n" % item for item in pins)
    with open(os.path.join(args.out, "hold_buffers.json"), "w") as handle:
        json.dump({"netlist": args.netlist, "stage": args.stage,
                   "found_by": "netlist compare with %s" % args.before if args.before else "name prefix %s" % args.prefix,
                   "hold_buffers": sum(holds.values()), "by_master": dict(holds), "hold_um2": round(hold_area, 2),
                   "cell_um2": round(cell_area, 1), "hold_pct": round(share, 2), "limit_pct": args.limit,
                   "macro_input_pins": len(pins), "pins_with_hold_buffers": sum(1 for count in per_pin if count),
                   "buffers_per_pin_histogram": dict(sorted(histogram.items())), "verdict": verdict}, handle, indent=1)
    print("hold buffers %-9s %5.2f%%  limit < %g%%  %s  (%d buffers, %.1f of %.1f um2; on %d macro input pins "
          "%.2f a pin, at most %d)"
          % (args.stage, share, args.limit, verdict, sum(holds.values()), hold_area, cell_area, len(pins),
             sum(per_pin) / len(pins), max(per_pin)))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
