#!/usr/bin/env python3
# Simulation models of the kit cells that netlists use, written from their Liberty functions
import argparse
import re

from design_files import InputError, fail, liberty_files, read_netlist, read_text

# Cells with models of our own in models/, and cells with no logic
OWN_MODELS = {"ICGx1_ASAP7_75t_R", "ICGx4_ASAP7_75t_R", "ICGx5_ASAP7_75t_R"}
SKIPPED = ("fakeram_", "fakeregfile_", "TAPCELL", "FILLER", "DECAP")


# Liberty

def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise InputError("unbalanced braces in Liberty")


def top_level(body):
    """Attributes and subgroups of a group body, without descending into the subgroups."""
    attributes = {}
    groups = []
    position = 0
    pattern = re.compile(r'\s*([A-Za-z_]\w*)\s*(?:\(\s*([^)]*)\)\s*\{|:\s*("(?:[^"\\]|\\.)*"|[^;\n]*);?)', re.S)
    while position < len(body):
        match = pattern.match(body, position)
        if not match:
            skip = re.match(r'\s*(?:[A-Za-z_]\w*\s*\([^)]*\)\s*;|\\\n|;)', body[position:])
            if skip and skip.end() > 0:
                position += skip.end()
                continue
            if body[position:].strip() == "":
                break
            raise InputError("Liberty text not understood near '%s'" % body[position:position + 60].strip())
        if match.group(3) is not None:
            attributes[match.group(1)] = match.group(3).strip().strip('"')
            position = match.end()
        else:
            brace = match.end() - 1
            inner = group_body(body, brace)
            groups.append((match.group(1), match.group(2).strip().strip('"'), inner))
            position = brace + len(inner) + 2
    return attributes, groups


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            attributes, groups = top_level(group_body(text, match.end() - 1))
            cell = {"pins": [], "ff": None, "latch": None, "gate": attributes.get("clock_gating_integrated_cell")}
            for kind, label, inner in groups:
                if kind == "pin":
                    pin_attributes, _ = top_level(inner)
                    cell["pins"].append((label, pin_attributes.get("direction"), pin_attributes.get("function")))
                elif kind in ("ff", "latch"):
                    state_attributes, _ = top_level(inner)
                    cell[kind] = ([part.strip() for part in label.split(",")], state_attributes)
            cells[name] = cell
    return cells


# Boolean functions

def tokens_of(function):
    found = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+", function)
    if "".join(found) != function:
        raise InputError("function '%s' not understood" % function)
    return [token for token in found if not token.isspace()]


def to_verilog(function):
    tokens = tokens_of(function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "~" + unary()
        term = primary()
        while peek() == "'":
            take()
            term = "~" + term
        return term

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise InputError("unbalanced function '%s'" % function)
            return "(" + inner + ")"
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise InputError("function '%s' not understood" % function)
        return token

    result = disjunction()
    if peek() is not None:
        raise InputError("function '%s' not understood" % function)
    return result


# Models

def model_of(name, cell):
    if cell["gate"]:
        raise InputError("clock gate %s has no model of ours" % name)
    inputs = [pin for pin, direction, function in cell["pins"] if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in cell["pins"] if direction == "output"]
    if not outputs or any(function is None for pin, function in outputs):
        raise InputError("%s has an output without a function" % name)
    lines = ["module %s (%s);" % (name, ", ".join([pin for pin, _ in outputs] + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin, _ in outputs]

    if cell["ff"]:
        (state, state_inverted), attributes = cell["ff"][0][:2], cell["ff"][1]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (state_inverted, state))
        lines.append("  wire clock_edge = %s;" % to_verilog(attributes["clocked_on"]))
        events = ["posedge clock_edge"]
        if clear:
            lines.append("  wire clear_level = %s;" % to_verilog(clear))
            events.append("posedge clear_level")
        if preset:
            lines.append("  wire preset_level = %s;" % to_verilog(preset))
            events.append("posedge preset_level")
        lines.append("  always @(%s)" % " or ".join(events))
        branches = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
            if both is None:
                raise InputError("%s: clear and preset together are not modelled" % name)
            branches.append(("clear_level & preset_level", both))
        if clear:
            branches.append(("clear_level", "1'b0"))
        if preset:
            branches.append(("preset_level", "1'b1"))
        for index, (condition, value) in enumerate(branches):
            lines.append("    %sif (%s) %s <= %s;" % ("else " if index else "", condition, state, value))
        lines.append("    %s%s <= %s;" % ("else " if branches else "", state, to_verilog(attributes["next_state"])))
    elif cell["latch"]:
        (state, state_inverted), attributes = cell["latch"][0][:2], cell["latch"][1]
        if "clear" in attributes or "preset" in attributes:
            raise InputError("%s: latch with clear or preset is not modelled" % name)
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (state_inverted, state))
        lines.append("  always @*")
        lines.append("    if (%s) %s = %s;" % (to_verilog(attributes["enable"]), state, to_verilog(attributes["data_in"])))

    for pin, function in outputs:
        lines.append("  assign %s = %s;" % (pin, to_verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        wanted = set()
        for path in args.netlists:
            wanted |= {master for master, pins in read_netlist(path)["instances"].values()}
        wanted = {master for master in wanted if master not in OWN_MODELS and not master.startswith(SKIPPED)}
        cells = read_cells(liberty_files("SS"), wanted)
        missing = wanted - set(cells)
        if missing:
            raise InputError("no Liberty cell for %s" % ", ".join(sorted(missing)))
        models = [model_of(name, cells[name]) for name in sorted(cells)]
    except (InputError, OSError, KeyError) as error:
        fail("cell models: %s" % error)
    with open(args.out, "w") as handle:
        handle.write("// Cell models from Liberty functions\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(models))
    print("cell models: %d cells written to %s" % (len(models), args.out))


if __name__ == "__main__":
    main()
