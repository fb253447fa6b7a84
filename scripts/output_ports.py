#!/usr/bin/env python3
# Output ports whose net reaches anything besides the port and its one driver
import argparse
import json
import os
import re
import sys

from design_files import CELL_LEFS, MACRO_LEFS, PLATFORM_DIR, InputError, fail, read_text, unescape


# LEF pins

def read_lef_pins(paths=None):
    """Direction of every signal pin, by master: {master: {pin: 'INPUT' | 'OUTPUT' | 'INOUT'}}."""
    pins = {}
    for name in paths or CELL_LEFS + MACRO_LEFS:
        master = pin = None
        direction = use = None
        for line in read_text(os.path.join(PLATFORM_DIR, name)).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "PIN" and len(words) >= 2:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                direction = words[1]
            elif pin and words[0] == "USE" and len(words) >= 2:
                use = words[1].rstrip(";")
            elif pin and words[:2] == ["END", pin]:
                if direction is None:
                    raise InputError("%s: pin %s of %s has no direction" % (name, pin, master))
                if use not in ("POWER", "GROUND"):
                    pins[master][pin] = direction
                pin = None
            elif master and words[:2] == ["END", master]:
                master = None
    if not pins:
        raise InputError("no LEF pins read")
    return pins


# DEF sections

def def_section(text, name, path):
    """Items of a DEF section, split at their closing semicolons."""
    section = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not section:
        raise InputError("%s has no %s section" % (path, name))
    items = [item.split() for item in section.group(2).split(";")]
    items = [words for words in items if words]
    for words in items:
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: unparsed %s item '%s'" % (path, name, " ".join(words)[:80]))
    if len(items) != int(section.group(1)):
        raise InputError("%s: %d %s read, %s declared" % (path, len(items), name, section.group(1)))
    return items


def read_def_components(text, path):
    """Master, status and origin (DEF units) with orientation of every component."""
    components = {}
    for words in def_section(text, "COMPONENTS", path):
        if len(words) < 3 or words[2] in ("+", "("):
            raise InputError("%s: unparsed component '%s'" % (path, " ".join(words)[:80]))
        status = origin = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                place = words[index + 1:index + 6]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise InputError("%s: unparsed location of %s" % (path, words[1]))
                try:
                    origin = (int(place[1]), int(place[2]))
                except ValueError:
                    raise InputError("%s: unparsed location of %s" % (path, words[1]))
                orient = place[4]
                break
            if word == "UNPLACED":
                status = word
                break
        components[unescape(words[1])] = {"master": words[2], "status": status, "origin": origin, "orient": orient}
    return components


def read_def_pins(text, path):
    """Net and direction of every port."""
    ports = {}
    for words in def_section(text, "PINS", path):
        fields = {}
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] in ("NET", "DIRECTION") and index + 2 < len(words):
                fields[words[index + 1]] = words[index + 2]
        if "NET" not in fields:
            raise InputError("%s: port %s has no net" % (path, words[1]))
        ports[unescape(words[1])] = (unescape(fields["NET"]), fields.get("DIRECTION", "INPUT"))
    return ports


def read_def_nets(text, path):
    """Connections of every net, as (instance, pin) with ('PIN', port) for a port."""
    nets = {}
    for words in def_section(text, "NETS", path):
        head = words[2:words.index("+")] if "+" in words else words[2:]
        if len(head) % 4 or any(head[index] != "(" or head[index + 3] != ")" for index in range(0, len(head), 4)):
            raise InputError("%s: unparsed connections of net %s" % (path, words[1]))
        nets[unescape(words[1])] = [(unescape(head[index + 1]), unescape(head[index + 2]))
                                    for index in range(0, len(head), 4)]
    return nets


def pin_direction(components, lef_pins, instance, pin, path):
    if instance == "PIN":
        return "PORT"
    if instance not in components:
        raise InputError("%s: net connects %s, which is no component" % (path, instance))
    master = components[instance]["master"]
    if master not in lef_pins or pin not in lef_pins[master]:
        raise InputError("%s: %s has no pin %s in the LEFs" % (path, master, pin))
    return lef_pins[master][pin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = read_text(args.def_file)
        components = read_def_components(text, args.def_file)
        ports = read_def_pins(text, args.def_file)
        nets = read_def_nets(text, args.def_file)
        lef_pins = read_lef_pins()

        outputs = sorted(port for port, (net, direction) in ports.items() if direction == "OUTPUT")
        if not outputs:
            raise InputError("%s has no output ports" % args.def_file)
        broken = []
        for port in outputs:
            net = ports[port][0]
            drivers, loads = [], []
            for instance, pin in nets.get(net, []):
                if (instance, pin) == ("PIN", port):
                    continue
                direction = pin_direction(components, lef_pins, instance, pin, args.def_file)
                name = "%s %s" % (instance, pin)
                (drivers if direction == "OUTPUT" else loads).append(name)
            if len(drivers) != 1 or loads:
                broken.append({"port": port, "net": net, "drivers": drivers, "loads": loads})
    except (InputError, OSError, ValueError) as error:
        fail(str(error))

    verdict = "FAIL" if broken else "PASS"
    with open(args.out, "w") as handle:
        json.dump({"def": args.def_file, "outputs": len(outputs), "broken": broken, "verdict": verdict}, handle, indent=1)
    for row in broken:
        print("  %-16s driven by %s; also loads %s" % (row["port"], ", ".join(row["drivers"]) or "nothing",
                                                      ", ".join(row["loads"]) or "nothing"))
    print("output ports          %d of %d with other loads  %s  (%s)"
          % (len(broken), len(outputs), verdict,
             ", ".join(row["port"] for row in broken) if broken else "each port is its net's only load"))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
