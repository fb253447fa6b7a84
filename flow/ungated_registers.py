#!/usr/bin/env python3
"""Registers of a synthesized netlist that no inferred clock gate drives, by RTL name."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="ICGx4_ASAP7_75t_R", help="the cell of inferred clock gates")
    parser.add_argument("--register", default=r"^(DFF|SDF|ASYNC_DFF)", help="pattern of register cells")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit("ungated_registers.py: %s" % error)

    gated_nets = set()
    clocks = {}
    for master, name, body in CELL.findall(text):
        pins = dict(PIN.findall(body))
        if master == args.gate and "GCLK" in pins:
            gated_nets.add(pins["GCLK"])
        elif re.match(args.register, master) and "CLK" in pins:
            clocks[name] = pins["CLK"]
    if not clocks:
        sys.exit("ungated_registers.py: no register found in %s" % args.netlist)

    # A register is listed by its RTL name only when none of its bits sits behind a gate,
    # so that the list never takes a gate away from the layout.
    bits = collections.defaultdict(list)
    for name, net in clocks.items():
        register = re.sub(r"(\[\d+\])+$", "", name.lstrip("\\").split("$", 1)[0])
        bits[register].append(net in gated_nets)
    for register in sorted(bits):
        if not any(bits[register]):
            print(register)


if __name__ == "__main__":
    main()
