#!/usr/bin/env python3
# Scan shift through every chain of a netlist, traced from the netlist and checked in simulation
import argparse
import json
import os
import random
import re
import sys

from design_files import InputError, connectivity, fail, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
SPARE = re.compile(r"^spare_\d+_")
TIE_NET = re.compile(r"^spare_\d+_tie\d+_net$")
CHAINS = 32
EXTRA_CYCLES = 100
PERIOD_NS = 10


def next_stage(net, loads, instances, where):
    """The one SI pin or scan_out port that a scan net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                frontier.append((pins["Y"][0], inversions))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((pins["Y"][0], inversions + 1))
    if len(found) != 1:
        raise InputError("%s reaches %d scan inputs or outputs: %s" % (where, len(found), found[:4]))
    return found[0]


def trace(netlist):
    instances = netlist["instances"]
    loads = connectivity(netlist)[1]
    chains = []
    used = set()
    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        if port not in netlist["ports"]:
            raise InputError("no port %s" % port)
        net, where = port, port
        flops, inversions = [], 0
        while True:
            kind, name, inverted = next_stage(net, loads, instances, where)
            inversions += inverted
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    raise InputError("chain %d ends on %s" % (chain, name))
                break
            if name in used:
                raise InputError("flop %s stands in two chains" % name)
            used.add(name)
            flops.append(name)
            # A scan flop stores the inverse of SI, since SDFH has QN only.
            inversions += 1
            net, where = instances[name][1]["QN"][0], "%s/QN" % name
        if not flops:
            raise InputError("chain %d holds no flop" % chain)
        chains.append({"chain": chain, "length": len(flops), "inversions": inversions, "first": flops[0],
                       "last": flops[-1]})
    unchained = [name for name, (master, pins) in instances.items()
                 if SCAN_FLOP.match(master) and name not in used and not free_spare(name, pins)]
    return chains, unchained


def free_spare(name, pins):
    """A spare scan flop stays out of the chains while every input sits on its cluster's tie net."""
    if not SPARE.match(name):
        return False
    return all(TIE_NET.match(pins.get(pin, [""])[0]) for pin in ("CLK", "D", "SE", "SI"))


def prepare(args):
    try:
        chains, unchained = trace(read_netlist(args.netlist))
    except (InputError, OSError, KeyError) as error:
        fail("scan chains: %s" % error)
    if unchained:
        fail("scan chains: %d scan flops in no chain, %s first" % (len(unchained), unchained[0]))
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for cycle in range(cycles)] for chain in range(CHAINS)]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_in.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": args.netlist, "cycles": cycles, "chains": chains, "pattern": pattern}, handle)
    with open(os.path.join(args.out, "prq_scan_tb.sv"), "w") as handle:
        handle.write(BENCH % {"cycles": cycles, "memory": os.path.abspath(os.path.join(args.out, "scan_in.mem")),
                              "half": PERIOD_NS / 2})
    print("scan chains: %d chains of %d to %d flops traced in %s, %d shift cycles"
          % (len(chains), min(chain["length"] for chain in chains), max(chain["length"] for chain in chains),
             args.netlist, cycles))


BENCH = """// Scan shift of every chain at once
`timescale 1ns/1ps
module prq_scan_tb;
  logic core_clk = 0, reg_clk = 0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  logic [31:0] pattern [0:%(cycles)d-1];

  prq dut (
    .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(1'b1), .reg_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pr_valid(1'b0), .pr_data('0), .rp_ready(1'b0), .cq_valid(1'b0), .cq_data('0),
    .fw_ready(1'b0), .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .evt_ready(1'b0),
    .pr_ready(), .rp_valid(), .rp_data(), .cq_ready(), .fw_valid(), .fw_addr(), .fw_data(),
    .reg_ack(), .reg_rdata(), .evt_valid(), .evt_data()
  );

  // Both clocks shift at 100 MHz in phase, inputs change on the falling edge.
  always #%(half)g core_clk = ~core_clk;
  always #%(half)g reg_clk = ~reg_clk;

  initial begin
    $readmemb("%(memory)s", pattern);
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge core_clk);
      @(negedge core_clk);
      $display("SCAN %%0d %%b", cycle, scan_out);
    end
    $display("SCAN END");
    $finish;
  end
endmodule
"""


def check(args):
    try:
        design = json.load(open(os.path.join(args.out, "chains.json")))
    except (OSError, ValueError) as error:
        fail("scan chains: no traced chains (%s)" % error)
    samples = {}
    ended = False
    if not os.path.isfile(args.log):
        fail("scan chains: no simulation log %s" % args.log)
    for line in open(args.log):
        match = re.match(r"^SCAN (\d+) ([01xXzZ]{32})\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.strip() == "SCAN END":
            ended = True
        elif line.startswith("SCAN"):
            fail("scan chains: unparsed line in %s: %s" % (args.log, line.strip()))
    cycles = design["cycles"]
    if not ended or sorted(samples) != list(range(cycles)):
        fail("scan chains: the simulation printed %d of %d cycles%s" % (len(samples), cycles,
                                                                          "" if ended else " and did not end"))
    report = []
    broken = 0
    for chain in design["chains"]:
        index, length, parity = chain["chain"], chain["length"], chain["inversions"] % 2
        pattern = design["pattern"][index]
        compared = mismatches = unknown = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = str(pattern[cycle - length + 1] ^ parity)
            seen = samples[cycle][index]
            compared += 1
            if seen != expected:
                mismatches += 1
                unknown += seen not in "01"
                first = cycle if first is None else first
        broken += mismatches > 0
        report.append(dict(chain, compared=compared, mismatches=mismatches, unknown=unknown, first_mismatch=first))
    with open(os.path.join(args.out, "scan_check.json"), "w") as handle:
        json.dump({"netlist": design["netlist"], "chains": report}, handle, indent=1)
    for item in report:
        if item["mismatches"]:
            print("  chain %2d: %d flops, %d inversions, %d of %d bits wrong (%d unknown), first in cycle %d"
                  % (item["chain"], item["length"], item["inversions"], item["mismatches"], item["compared"],
                     item["unknown"], item["first_mismatch"]))
    verdict = "PASS" if broken == 0 else "FAIL"
    print("scan shift %-10s %2d of %d chains broken  limit 0  %s  (%d flops, %d bits compared, %s)"
          % (args.stage, broken, len(report), verdict, sum(item["length"] for item in report),
             sum(item["compared"] for item in report), design["netlist"]))
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("netlist")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("log")
    second.add_argument("--stage", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    main()
