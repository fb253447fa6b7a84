#!/usr/bin/env python3
"""Registers that a late change's synthesis gates and its layout's synthesis left ungated, by RTL name."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def gating(path, gate, register_pattern):
    """For each RTL register of a netlist, whether each of its bits sits behind an inferred gate."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("ungated_registers.py: %s" % error)
    gated_nets = set()
    clocks = {}
    for master, name, body in CELL.findall(text):
        pins = dict(PIN.findall(body))
        if master == gate and "GCLK" in pins:
            gated_nets.add(pins["GCLK"])
        elif re.match(register_pattern, master) and "CLK" in pins:
            clocks[name] = pins["CLK"]
    if not clocks:
        sys.exit("ungated_registers.py: no register found in %s" % path)
    bits = collections.defaultdict(list)
    for name, net in clocks.items():
        register = re.sub(r"(\[\d+\])+$", "", name.lstrip("\\").split("$", 1)[0])
        bits[register].append(net in gated_nets)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_netlist", help="the synthesis that the layout was built from")
    parser.add_argument("changed_netlist", help="the changed RTL's synthesis, with every enable free to gate")
    parser.add_argument("--gate", default="ICGx4_ASAP7_75t_R", help="the cell of inferred clock gates")
    parser.add_argument("--register", default=r"^(DFF|SDF|ASYNC_DFF)", help="pattern of register cells")
    args = parser.parse_args()

    layout = gating(args.layout_netlist, args.gate, args.register)
    changed = gating(args.changed_netlist, args.gate, args.register)

    # Synthesis keeps an enable that it judges late on a multiplexer, and the judgement can
    # move between two builds. A register that the layout has ungated keeps so, because the
    # change can add registers to the tree but not gates to it.
    for register in sorted(set(layout) & set(changed)):
        if not any(layout[register]) and any(changed[register]):
            print(register)


if __name__ == "__main__":
    main()
