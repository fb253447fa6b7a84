#!/usr/bin/env python3
"""Lists flops whose load depends on another domain's asynchronously asserted reset copy."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^\$(a?l?dff|adffe|sdff|sdffe|sdffce|dffe|dffsr|dffsre|aldffe|dlatch|adlatch|sr)$")
SYNC_RESET = ("SRST",)
LOADS = ("D", "EN", "AD", "CLR", "SET")
CLOCKS = ("CLK", "C")


def fail(message):
    print("FAIL: %s" % message)
    sys.exit(1)


def elaborate(design_path, models, out_json):
    try:
        design = json.load(open(design_path))
    except (OSError, ValueError) as error:
        fail("no design file %s (%s)" % (design_path, error))
    files = design.get("files") or []
    missing = [path for path in files + models if not os.path.isfile(path)]
    if not files or missing:
        fail("%s: source files missing: %s" % (design_path, ", ".join(missing) or "none listed"))

    # Macros and cells stay black boxes, and memories become flops, so that every
    # storage bit is a flop with its own load inputs.
    script = "\n".join([
        "read_verilog -lib %s" % " ".join(models),
        "read_slang --top %s %s" % (design["top"], " ".join(files)),
        "hierarchy -top %s" % design["top"],
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "write_json %s" % out_json,
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out_json):
        fail("elaboration failed: %s" % (result.stdout + result.stderr).strip()[-2000:])
    return design["top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--domain", action="append", required=True,
                        help="RESET_PORT=CLOCK_PORT, the clock whose domain a raw reset belongs to")
    parser.add_argument("--constant", action="append", default=[],
                        help="PORT=0|1, an input held in functional mode (test_mode=0)")
    parser.add_argument("--name", default="")
    parser.add_argument("--keep", help="folder for the elaborated netlist")
    parser.add_argument("--reuse", action="store_true", help="read the netlist kept by an earlier run")
    args = parser.parse_args()

    domains = {}
    for pair in args.domain:
        reset, _, clock = pair.partition("=")
        if not reset or not clock:
            fail("--domain %s is not RESET_PORT=CLOCK_PORT" % pair)
        domains[reset] = clock

    constants = {}
    for pair in args.constant:
        port, _, level = pair.partition("=")
        if level not in ("0", "1"):
            fail("--constant %s is not PORT=0 or PORT=1" % pair)
        constants[port] = int(level)

    with tempfile.TemporaryDirectory() as folder:
        if args.keep:
            os.makedirs(args.keep, exist_ok=True)
            folder = args.keep
        if args.reuse and args.keep and os.path.isfile(os.path.join(folder, "netlist.json")):
            top = json.load(open(args.design))["top"]
        else:
            top = elaborate(args.design, args.models, os.path.join(folder, "netlist.json"))
        netlist = json.load(open(os.path.join(folder, "netlist.json")))
    module = netlist["modules"].get(top)
    if module is None:
        fail("top %s missing from the elaborated netlist" % top)

    # Bit names and drivers
    # A flop keeps the names of every level that its output passes, so the deepest
    # one is shown and any one can place it in its synchronizer.
    aliases = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append(name)
    names = {bit: max(found, key=lambda name: (name.count("."), name)) for bit, found in aliases.items()}
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    drivers = {}
    flops = []
    sinks = []
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        sequential = bool(SEQUENTIAL.match(cell["type"]))
        if sequential:
            flops.append((cell_name, cell))
        elif not cell["type"].startswith("$"):
            sinks.append((cell_name, cell))
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, cell, sequential or not cell["type"].startswith("$"))

    cone_cache = {}

    def cone(bit):
        """Flop outputs, black-box outputs and input ports behind a bit, through logic."""
        if bit in cone_cache:
            return cone_cache[bit]
        sources = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in ports:
                sources.add(("port", ports[current]))
                continue
            driver = drivers.get(current)
            if driver is None:
                continue
            cell_name, cell, stops = driver
            if stops:
                sources.add(("bit", current))
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    stack.extend(bits)
        cone_cache[bit] = sources
        return sources

    def port_of(bits):
        found = set()
        for bit in bits:
            for kind, value in cone(bit):
                if kind == "port":
                    found.add(value)
        return found

    def q_name(cell_name, cell):
        """The flop's register name: registers end in _q, and the deepest name is its own unit's."""
        bits = cell["connections"].get("Q", [])
        if not bits or not isinstance(bits[0], int):
            return "?"
        registers = [alias for alias in aliases.get(bits[0], []) if alias.rsplit(".", 1)[-1].endswith("_q")]
        if registers:
            return max(registers, key=lambda alias: (alias.count("."), alias))
        return names.get(bits[0], "?")

    # Reset copies: flops cleared asynchronously by a raw reset but clocked in another domain
    copies = {}
    for cell_name, cell in flops:
        if "ARST" not in cell["connections"] and "CLR" not in cell["connections"]:
            continue
        reset_bits = cell["connections"].get("ARST") or cell["connections"].get("CLR")
        clock_ports = port_of(cell["connections"].get("CLK", []))
        reset_ports = port_of(reset_bits) & set(domains)
        for reset in reset_ports:
            if domains[reset] not in clock_ports:
                name = q_name(cell_name, cell)
                prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
                asserted = str(cell.get("parameters", {}).get("ARST_VALUE", "0"))[::-1]
                for index, bit in enumerate(cell["connections"]["Q"]):
                    level = int(asserted[index]) if index < len(asserted) and asserted[index] in "01" else 0
                    copies[bit] = (name, prefix, reset, sorted(clock_ports), level)

    if not copies:
        fail("no reset copy found: no flop cleared by %s outside its clock's domain" % ", ".join(sorted(domains)))

    # Three-valued value of a bit with one copy asserted and every other source unknown
    def value(bit, copy_bit, memo):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit == copy_bit:
            return copies[copy_bit][4]
        if bit in ports:
            return constants.get(ports[bit])
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        driver = drivers.get(bit)
        if driver is None or driver[2]:
            return None
        cell_name, cell, _ = driver
        result = evaluate(cell, bit, copy_bit, memo)
        memo[bit] = result
        return result

    def evaluate(cell, bit, copy_bit, memo):
        connections = cell["connections"]
        kind = cell["type"]
        if connections.get("Y", [None])[0] != bit or len(connections.get("Y", [])) != 1:
            return None

        def operand(port):
            return [value(item, copy_bit, memo) for item in connections.get(port, [])]

        def any_one(values):
            return 1 if 1 in values else (None if None in values else 0)

        def all_one(values):
            return 0 if 0 in values else (None if None in values else 1)

        if kind in ("$or", "$logic_or", "$reduce_or", "$reduce_bool"):
            return any_one(operand("A") + operand("B"))
        if kind in ("$and", "$logic_and"):
            return all_one([any_one(operand("A")), any_one(operand("B"))])
        if kind == "$reduce_and":
            return all_one(operand("A"))
        if kind in ("$not", "$logic_not"):
            inner = any_one(operand("A"))
            return None if inner is None else 1 - inner
        if kind == "$mux":
            select = operand("S")[0]
            if select is None:
                a, b = operand("A")[0], operand("B")[0]
                return a if a == b else None
            return operand("B" if select else "A")[0]
        return None

    def reset_by(cell, copy_bit):
        """The flop is cleared or set whenever the copy is asserted, whatever else holds."""
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        srst = connections.get("SRST")
        if not srst:
            return False
        polarity = int(str(parameters.get("SRST_POLARITY", "1")), 2) if parameters.get("SRST_POLARITY") else 1
        if value(srst[0], copy_bit, {}) != polarity:
            return False
        if cell["type"] == "$sdffce":
            enable_polarity = int(str(parameters.get("EN_POLARITY", "1")), 2) if parameters.get("EN_POLARITY") else 1
            return value(connections["EN"][0], copy_bit, {}) == enable_polarity
        return True

    # Loads of every bit, to follow each copy forward through logic
    loads = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((cell_name, port, index))
    cells = module["cells"]

    # Flops that a copy reaches, beside the register of its own synchronizer
    listed = []
    for copy_bit in sorted(copies):
        copy_name, prefix = copies[copy_bit][:2]
        reached = {}
        frontier = [copy_bit]
        seen = {copy_bit}
        while frontier:
            bit = frontier.pop()
            for cell_name, port, index in loads.get(bit, []):
                cell = cells[cell_name]
                if SEQUENTIAL.match(cell["type"]) or not cell["type"].startswith("$"):
                    reached.setdefault(cell_name, {}).setdefault(port, set()).add(index)
                    continue
                directions = cell.get("port_directions", {})
                for out_port, bits in cell["connections"].items():
                    if directions.get(out_port) == "output":
                        for out_bit in bits:
                            if isinstance(out_bit, int) and out_bit not in seen:
                                seen.add(out_bit)
                                frontier.append(out_bit)
        for cell_name, ports_reached in sorted(reached.items()):
            cell = cells[cell_name]
            if not SEQUENTIAL.match(cell["type"]):
                for port in sorted(ports_reached):
                    if port not in CLOCKS:
                        listed.append(("%s.%s" % (cell_name, port), cell["type"], copy_name, 1))
                continue
            connections = cell["connections"]
            if prefix and any(alias.startswith(prefix) for alias in aliases.get(connections["Q"][0], [])):
                continue
            if not any(port in LOADS + SYNC_RESET for port in ports_reached):
                continue
            if reset_by(cell, copy_bit):
                continue
            # A shared input reaches every bit of the flop, a data input only its own.
            width = len(connections["Q"])
            indices = set()
            for port, reached_indices in ports_reached.items():
                if port in ("D", "AD"):
                    indices |= reached_indices
                elif port in LOADS + SYNC_RESET:
                    indices |= set(range(width))
            listed.append((q_name(cell_name, cell), cell["type"], copy_name, len(indices)))

    # A copy may decide one flop of a unit, which the rest of the unit then follows.
    units = {}
    for name, kind, copy_name, width in set(listed):
        unit = name.rsplit(".", 1)[0] if "." in name else "(top)"
        units.setdefault((unit, copy_name), []).append((name, kind, width))

    label = args.name or args.design
    copy_names = sorted({entry[0] for entry in copies.values()})
    print("%s: %d flops, reset copies of another domain: %s" % (label, len(flops), ", ".join(copy_names)))
    crowded = 0
    for (unit, copy_name), rows in sorted(units.items()):
        count = sum(width for name, kind, width in rows)
        verdict = "one deciding flop" if count == 1 else "%d flops decided apart" % count
        crowded += count > 1
        print("  %s, by %s: %s" % (unit, copy_name, verdict))
        for name, kind, width in sorted(rows):
            print("    %s (%s, %d of its bits) loads by the copy, which does not reset it" % (name, kind, width))
    if crowded:
        print("FAIL: %s: in %d units an asynchronously asserted reset copy decides more than one flop that it does "
              "not reset" % (label, crowded))
        sys.exit(1)
    print("PASS: %s: every reset copy of another domain decides at most one flop of a unit beside the flops it "
          "resets" % label)


if __name__ == "__main__":
    main()
