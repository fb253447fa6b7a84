# Readers for the netlists, DEFs, LEFs and Liberty files that our own checks measure
import gzip
import os
import re
import sys

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
MACRO_LEFS = ["lef/fakeram_256x128.lef", "lef/fakeregfile_128x64.lef", "lef/fakeregfile_64x64.lef"]
LIBERTY_GROUPS = ["AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz",
                  "OA_%s_%s_nldm_211120.lib.gz", "SEQ_%s_%s_nldm_220123.lib",
                  "SIMPLE_%s_%s_nldm_211120.lib.gz"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class InputError(Exception):
    pass


def fail(message):
    print("FAIL: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if not text.strip():
        raise InputError("%s is empty" % path)
    return text


def liberty_files(corner="SS"):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for pattern in LIBERTY_GROUPS:
            files.append(os.path.join(PLATFORM_DIR, "lib", "NLDM", "asap7sc7p5t_" + pattern % (vt, corner)))
    return files


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Netlist

def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",") if part.strip()]
    return [unescape(text)] if text else []


def read_netlist(path, top="prq"):
    """Instances and ports of a flat structural netlist: one module, named ports only."""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    module = re.search(r"^\s*module\s+%s\s*\((.*?)\);(.*?)^\s*endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        raise InputError("%s has no module %s" % (path, top))
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise InputError("%s: module %s has no ports" % (path, top))

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
    for match in statement.finditer(body):
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
            pins[pin] = split_connection(net)
        if not pins:
            raise InputError("%s: instance %s of %s has no named pins" % (path, name, master))
        instances[name] = (master, pins)
    if not instances:
        raise InputError("%s: module %s has no instances" % (path, top))

    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        assigns.append((unescape(left), unescape(right)))
    return {"ports": ports, "instances": instances, "assigns": assigns}


def connectivity(netlist, output_pins=OUTPUT_PINS):
    """Driver and loads of every net: (instance, pin), with ports as ('PORT', name)."""
    drivers = {}
    loads = {}
    for name, (master, pins) in netlist["instances"].items():
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                if not net:
                    continue
                pin_name = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit)
                if pin in output_pins or pin.endswith("_out"):
                    drivers[net] = (name, pin_name)
                else:
                    loads.setdefault(net, []).append((name, pin_name))
    for port, direction in netlist["ports"].items():
        if direction == "input":
            drivers[port] = ("PORT", port)
        else:
            loads.setdefault(port, []).append(("PORT", port))
    # A port tied or joined by an assign gets the other side's driver.
    for left, right in netlist["assigns"]:
        if right in drivers:
            drivers.setdefault(left, drivers[right])
        loads.setdefault(right, []).extend(loads.get(left, []))
    return drivers, loads


# LEF and DEF

def read_lef_masters(paths=None):
    masters = {}
    for name in paths or CELL_LEFS + MACRO_LEFS:
        master = None
        for line in read_text(os.path.join(PLATFORM_DIR, name)).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "class": None}
            elif master and len(words) >= 4 and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS" and masters[master]["class"] is None:
                masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif master and words[:2] == ["END", master]:
                master = None
    if not masters:
        raise InputError("no LEF macros read")
    return masters


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append([int(v) for v in match.groups()[1:]])
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("%s has no COMPONENTS section" % path)
    components = {}
    for item in section.group(2).split(";"):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError("%s: unparsed component '%s'" % (path, " ".join(words)[:80]))
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        components[unescape(words[1])] = (words[2], status)
    if len(components) != int(section.group(1)):
        raise InputError("%s: %d components read, %s declared" % (path, len(components), section.group(1)))
    return {"scale": scale, "die": [int(v) / scale for v in die.groups()], "rows": rows,
            "components": components}
