#!/usr/bin/env python3
"""Writes the changed RTL's netlist in the layout's terms, for the netlist ECO on a routed layout.

    eco_netlist.py LAYOUT.v SYNTH.v OUT.v --report REPORT.json

LAYOUT.v is the routed layout's netlist and SYNTH.v the synthesis of the changed RTL. Registers keep
the layout's cells, scan pins and chain order, with the flops that the change removes taken out of
their chains. Clock gates take the layout's names by the registers that they drive, so that the
tree stays. A gate that synthesis left out stays in the layout, with its own enable where that can be
named in the changed netlist and held open otherwise."""
import argparse
import collections
import json
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    sys.exit(f"eco_netlist.py: {message}")


def cells_of(text):
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if master in NOT_CELLS:
            continue
        cells[name.strip()] = {"master": master, "pins": dict(PIN.findall(body)), "span": match.span()}
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("synth")
parser.add_argument("out")
parser.add_argument("--report", required=True)
args = parser.parse_args()

layout_text = open(args.layout).read()
synth_text = open(args.synth).read()
layout = cells_of(layout_text)
synth = cells_of(synth_text)
if not layout or not synth:
    fail("no cells read")
assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", layout_text))

# Drivers and loads of the layout
drivers = {}
loads = collections.defaultdict(list)
for name, cell in layout.items():
    for pin, net in cell["pins"].items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))


# Source of a scan input, through buffers, delay cells and inverter pairs
def source(net):
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        master = layout[name]["master"]
        if re.match(r"^(BUF|HB)", master):
            net = layout[name]["pins"]["A"]
        elif master.startswith("INV"):
            net = layout[name]["pins"]["A"]
            inverted = not inverted
        else:
            break
    else:
        name, pin = None, net
    if inverted:
        fail(f"scan path into {net} is inverted")
    return name, pin


def kept_source(net):
    name, pin = source(net)
    while name is not None and name not in synth:
        if "SI" not in layout[name]["pins"]:
            fail(f"scan path runs through {name}, which the change removes and which is no scan flop")
        name, pin = source(layout[name]["pins"]["SI"])
    return name, pin


synth_outputs = {name: {pin: net for pin, net in cell["pins"].items() if pin in OUTPUTS} for name, cell in synth.items()}


def synth_net(name, pin):
    if name is None:
        return pin
    if pin not in synth_outputs[name]:
        fail(f"{name} has no output {pin} in the changed netlist")
    return synth_outputs[name][pin]


edits = {}
report = collections.Counter()

# Registers
for name, cell in synth.items():
    if not is_register(cell["master"]):
        continue
    if name not in layout:
        report["registers_new"] += 1
        continue
    placed = layout[name]
    pins = dict(cell["pins"])
    if placed["master"].startswith("SDF"):
        pins["SE"] = "scan_en"
        pins["SI"] = synth_net(*kept_source(placed["pins"]["SI"]))
        if kept_source(placed["pins"]["SI"]) != source(placed["pins"]["SI"]):
            report["scan_inputs_moved"] += 1
    edits[name] = (placed["master"], name, pins)
removed = sorted(name for name, cell in layout.items()
                 if is_register(cell["master"]) and name not in synth and not name.startswith("spare_"))
report["registers_removed"] = len(removed)

# Scan outputs
scan_outs = {}
for port, net in assigns.items():
    if port.startswith("scan_out"):
        scan_outs[port] = kept_source(net)
for name, cell in synth.items():
    port = cell["pins"].get("Y", "")
    if port.startswith("scan_out"):
        # A chain whose end got a hold buffer drives the port from that buffer, not by an assign.
        if port not in scan_outs and port in drivers:
            scan_outs[port] = kept_source(port)
        if port not in scan_outs:
            fail(f"{port} is not driven in the layout")
        edits[name] = (cell["master"], name, {"Y": port, "A": synth_net(*scan_outs[port])})


# Clock gates, paired by the registers behind them
def gated_registers(net):
    found = set()
    queue = [net]
    while queue:
        for name, pin in loads.get(queue.pop(), []):
            master = layout[name]["master"]
            if re.match(r"^(BUF|HB|INV)", master):
                queue.append(layout[name]["pins"]["Y"])
            elif pin == "CLK" and is_register(master):
                found.add(name)
    return found


layout_gates = {name: gated_registers(cell["pins"]["GCLK"]) for name, cell in layout.items()
                if cell["master"].startswith("ICG")}
gate_of = {register: gate for gate, registers in layout_gates.items() for register in registers}
synth_loads = collections.defaultdict(list)
for name, cell in synth.items():
    for pin, net in cell["pins"].items():
        if pin not in OUTPUTS:
            synth_loads[net].append((name, pin))

paired = {}
for name, cell in synth.items():
    if not cell["master"].startswith("ICG"):
        continue
    registers = {load for load, pin in synth_loads[cell["pins"]["GCLK"]] if pin == "CLK" and is_register(synth[load]["master"])}
    votes = collections.Counter(gate_of[register] for register in registers if register in gate_of)
    if votes:
        gate, count = votes.most_common(1)[0]
        if count != len(registers) or count != len(layout_gates[gate] & set(synth)):
            report["gates_paired_in_part"] += 1
    elif name in layout_gates:
        gate = name
    else:
        fail(f"clock gate {name} has no twin in the layout")
    if gate in paired.values():
        fail(f"clock gates pair twice with {gate}")
    paired[name] = gate
    pins = dict(cell["pins"])
    pins["SE"] = "scan_en"
    edits[name] = (layout[gate]["master"], gate, pins)
report["gates_renamed"] = sum(1 for name, gate in paired.items() if name != gate)

# Gates that synthesis left out
# Their registers keep the gate's leaf of the tree and the enable that synthesis gave them in their
# data path. The gate keeps its own enable where that comes through buffers from a port or a kept
# register, since the layout's gate and multiplexer were proved together; else it is held open.
kept_open = []
kept_enable = []
extra = []
wires = []
for gate, registers in sorted(layout_gates.items()):
    if gate in paired.values():
        continue
    surviving = sorted(register for register in registers if register in synth)
    if not surviving:
        report["gates_removed"] += 1
        removed.append(gate)
        continue
    clocks = {synth[register]["pins"]["CLK"] for register in surviving}
    if len(clocks) != 1:
        fail(f"the registers of {gate} take {len(clocks)} clocks in the changed netlist")
    gated = f"eco_{gate.lstrip(chr(92)).replace('$', '_')}_gclk"
    for register in surviving:
        master, name, pins = edits[register]
        pins["CLK"] = gated
    enable = "1'b1"
    try:
        name, pin = source(layout[gate]["pins"]["ENA"])
    except SystemExit:
        name, pin = "", ""
    if name is None:
        enable = pin
    elif name in synth and is_register(synth[name]["master"]):
        enable = synth_net(name, pin)
    extra.append(f"  {layout[gate]['master']} {gate} (\n    .CLK({clocks.pop()}),\n    .ENA({enable}),\n"
                 f"    .SE(scan_en),\n    .GCLK({gated})\n  );\n")
    wires.append(f"  wire {gated};\n")
    entry = {"gate": gate.lstrip(chr(92)), "registers": len(surviving), "enable": enable}
    (kept_open if enable == "1'b1" else kept_enable).append(entry)
report["gates_kept_with_their_enable"] = len(kept_enable)
report["gates_held_open"] = len(kept_open)

# Rewrite
pieces = []
position = 0
for name, cell in sorted(synth.items(), key=lambda item: item[1]["span"][0]):
    if name not in edits:
        continue
    master, new_name, pins = edits[name]
    start, end = cell["span"]
    pins_text = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    pieces.append(synth_text[position:start])
    pieces.append(f"  {master} {new_name} (\n{pins_text}\n  );")
    position = end
tail = synth_text[position:]
if "endmodule" not in tail:
    fail("no endmodule after the last cell")
head, _, rest = tail.rpartition("endmodule")
pieces.append(head + "".join(extra) + "endmodule" + rest)
text = "".join(pieces)
first_wire = text.find("\n  wire ")
if first_wire < 0:
    fail("no wire declarations in the changed netlist")
text = text[:first_wire + 1] + "".join(wires) + text[first_wire + 1:]
open(args.out, "w").write(text)

# Cells that the change removes, whose clock nets lose a load
with open(args.out + ".removed", "w") as file:
    file.write("".join(name.lstrip(chr(92)) + "\n" for name in removed))

summary = dict(report)
summary["gates_kept_with_their_enable_list"] = kept_enable
summary["gates_held_open_list"] = kept_open
json.dump(summary, open(args.report, "w"), indent=2)
print(json.dumps(summary))
