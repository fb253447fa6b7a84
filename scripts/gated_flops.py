#!/usr/bin/env python3
# Share of flops whose clock comes from a clock gate, through buffers and inverters only
import argparse
import json
import re
import sys
from collections import Counter

from design_files import InputError, connectivity, fail, read_netlist

FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}


def clock_source(net, drivers, instances):
    """What drives a clock pin's net, looking through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            return ("undriven", net)
        name, pin = drivers[net]
        if name == "PORT":
            return ("port", pin)
        master, pins = instances[name]
        if CLOCK_GATE.match(master):
            return ("gate", name)
        if REPEATER.match(master) and "A" in pins:
            net = pins["A"][0]
            continue
        return ("logic", "%s (%s)" % (name, master))
    return ("loop", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist)
    except (InputError, OSError) as error:
        fail(str(error))
    instances = netlist["instances"]
    drivers = connectivity(netlist)[0]

    flops = Counter()
    ungated = []
    macro_pins = []
    for name, (master, pins) in sorted(instances.items()):
        if FLOP.match(master):
            if "CLK" not in pins:
                fail("%s: flop %s has no clock pin" % (args.netlist, name))
            kind, source = clock_source(pins["CLK"][0], drivers, instances)
            flops[kind] += 1
            if kind != "gate":
                ungated.append((name, master, kind, source))
        elif master.startswith(("fakeram_", "fakeregfile_")):
            for pin in sorted(MACRO_CLOCK_PINS & set(pins)):
                kind, source = clock_source(pins[pin][0], drivers, instances)
                macro_pins.append((name, pin, kind, source))
    total = sum(flops.values())
    if total == 0:
        fail("%s has no flops" % args.netlist)
    if not macro_pins:
        fail("%s has no macro clock pins" % args.netlist)

    share = 100.0 * flops["gate"] / total
    macros_gated = sum(1 for pin in macro_pins if pin[2] == "gate")
    verdict = "PASS" if share >= args.limit else "FAIL"
    with open(args.out, "w") as handle:
        json.dump({"netlist": args.netlist, "flops": total, "gated": flops["gate"], "by_source": dict(flops),
                   "gated_pct": round(share, 2), "limit_pct": args.limit, "verdict": verdict,
                   "macro_clock_pins": len(macro_pins), "macro_clock_pins_gated": macros_gated,
                   "ungated_flops": [list(item) for item in ungated],
                   "macro_pins": [list(item) for item in macro_pins]}, handle, indent=1)
    print("gated flops           %5.1f%%  limit >= %g%%  %s  (%d of %d flops; macro clock pins gated: %d of %d)"
          % (share, args.limit, verdict, flops["gate"], total, macros_gated, len(macro_pins)))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
