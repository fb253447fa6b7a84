#!/usr/bin/env python3
# Hold buffers of a layout by stage, path class and the modes and corners that need them
import argparse
import hashlib
import json
import os
import re
import shutil
import statistics
import subprocess
import time
from collections import defaultdict

from design_files import PLATFORM_DIR, InputError, fail, liberty_files, read_lef_masters, unescape

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(REPOSITORY, "scripts", "hold_breakdown.tcl")
STAGES = ("4_cts", "5_1_global_route", "5_route", "5_eco")
FINAL = "6_final"
CORNERS = ("SS", "TT", "FF")
# Functional FF runs first and picks each buffer's endpoint, which the other sessions then time.
SESSIONS = (("func", "FF"), ("func", "TT"), ("func", "SS"), ("shift", "FF"), ("shift", "TT"), ("shift", "SS"))
MACRO_LIBERTY = ["lib/NLDM/%s.lib" % name for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")]
RULES = os.path.join(PLATFORM_DIR, "rcx_patterns.rules")
FLOP = re.compile(r"^(SDF|DFF)")
CLASSES = (("a", "scan shift (into SI)"), ("b", "register to register, one leaf"),
           ("c", "register to register, across leaves"), ("d", "into a macro"), ("e", "from or to a port"),
           ("f", "clock gate enable"), ("g", "other"), ("-", "no hold path"))
NEEDS = (("FF", "needed at FF"), ("SS/TT", "needed at SS or TT only"), ("shift", "needed in shift only"),
         ("0-5", "no need, 0-5 ps left"), ("5-10", "no need, 5-10 ps left"), ("10-15", "no need, 10-15 ps left"),
         ("15+", "no need, over 15 ps left"), ("-", "no hold path"))


def words_of(line, count, source):
    words = line.rstrip("\n").split("\t")
    if len(words) != count:
        fail("%s: cannot parse '%s'" % (source, line.strip()[:120]))
    return words


def number(text, source):
    try:
        return float(text)
    except ValueError:
        fail("%s: '%s' is not a number" % (source, text))


def layout_tool():
    # The tool's command stands in tools/, as the make flow's PNR.
    path = os.path.join(REPOSITORY, "tools", "tools.mk")
    if os.path.isfile(path):
        for line in open(path):
            match = re.match(r"^PNR\s*=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


def digest_of(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def copy_inputs(args, names):
    """Copies the input files into the run folder, so that a flow run meanwhile cannot change them."""
    folder = os.path.join(args.out, "inputs")
    os.makedirs(folder, exist_ok=True)
    copies = {}
    record = {}
    by_digest = {}
    for name, path in names.items():
        before = os.stat(path)
        digest = digest_of(path)
        # Sign-off writes one extraction under each corner's name, which is copied once.
        if digest in by_digest:
            copies[name] = by_digest[digest]
        else:
            copies[name] = by_digest[digest] = os.path.join(folder, name)
            shutil.copy2(path, copies[name])
        after = os.stat(path)
        if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
            fail("%s changed while it was copied" % path)
        record[name] = {"source": path, "bytes": after.st_size, "mtime": time.ctime(after.st_mtime), "md5": digest}
    return copies, record


def run_session(args, label, job, settings):
    log_path = os.path.join(args.out, "logs", label + ".log")
    result_path = os.path.join(args.out, "sessions", label + ".tsv")
    for path in (log_path, result_path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, HOLD_JOB=job, HOLD_OUT=result_path, **settings)
    command = [args.tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", TCL]
    if args.cores:
        command = ["taskset", "-c", args.cores] + command
    start = time.time()
    with open(log_path, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=args.out, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail("%s: session timed out after %d s (%s)" % (label, args.timeout, log_path))
        except OSError as error:
            fail("%s: session did not start: %s" % (label, error))
    elapsed = time.time() - start
    log = open(log_path, errors="replace").read().splitlines()
    problems = [line for line in log if line.startswith("FAIL") or "[ERROR" in line]
    if job == "timing":
        # A constraint that names nothing changes what is timed, so any timer warning stops the run.
        problems += [line for line in log if "[WARNING STA-" in line]
    if status != 0 or problems or not os.path.exists(result_path):
        reason = problems[-1].strip() if problems else "exit %d" % status if status else "no result written"
        if reason.startswith("FAIL: "):
            reason = reason[len("FAIL: "):]
        fail("%s: %s (%s)" % (label, reason, log_path))
    lines = open(result_path).read().splitlines()
    if not lines or not lines[-1].startswith("done\t%s\t" % job):
        fail("%s: %s ends without its last line" % (label, result_path))
    print("session %-14s %6.1f s" % (label, elapsed), flush=True)
    return lines[:-1], elapsed


def read_cells(lines, source):
    cells = {}
    for line in lines:
        if line.startswith("cell\t"):
            _, name, master = words_of(line, 3, source)
            cells[name] = master
    return cells


def read_trace(lines, source):
    starts = {}
    leaves = defaultdict(list)
    nets = {}
    for line in lines:
        kind = line.split("\t", 1)[0]
        if kind == "start":
            _, name, pin, cell, hops = words_of(line, 5, source)
            starts[name] = (unescape(pin), cell, int(hops))
        elif kind == "leaf":
            _, name, pin, cell = words_of(line, 4, source)
            leaves[name].append((unescape(pin), cell))
        elif kind == "net":
            _, name, driven, terms = words_of(line, 4, source)
            nets[unescape(name)] = (driven == "1", frozenset(unescape(term) for term in terms.split()))
        elif kind != "cell":
            fail("%s: cannot parse '%s'" % (source, line[:120]))
    return starts, leaves, nets


def read_spef_nets(path):
    """Pins of every net in a SPEF file, names unescaped."""
    names = {}
    nets = {}
    current = None
    section = None

    def resolve(token):
        return names.get(token, unescape(token))

    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = unescape(value)
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 2:
                    raise InputError("%s: cannot parse '%s'" % (path, line.strip()))
                current = resolve(words[1])
                nets[current] = set()
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*END")):
                section = None
            elif section == "conn" and line.startswith(("*I ", "*P ")):
                token = line.split()[1]
                if line.startswith("*I "):
                    instance, _, pin = token.rpartition(":")
                    if not instance:
                        raise InputError("%s: cannot parse '%s'" % (path, line.strip()))
                    nets[current].add("%s/%s" % (resolve(instance), pin))
                else:
                    nets[current].add(resolve(token))
    if not nets:
        raise InputError("%s holds no nets" % path)
    return nets


def compare_nets(spef_nets, layout_nets):
    extra = [name for name in spef_nets if name not in layout_nets]
    missing = [name for name, (driven, terms) in layout_nets.items() if len(terms) > 1 and name not in spef_nets]
    differ = [name for name in spef_nets if name in layout_nets and frozenset(spef_nets[name]) != layout_nets[name][1]]
    return {"spef_nets": len(spef_nets), "layout_nets": len(layout_nets), "extra": len(extra),
            "missing": len(missing), "differ": len(differ), "examples": (extra + missing + differ)[:5]}


def need_of(rows):
    margins = {session: row["slack"] - row["chain"] for session, row in rows.items() if row}
    if not margins:
        return "-", None
    needed = {session for session, margin in margins.items() if margin < 0}
    if ("func", "FF") in needed:
        return "FF", margins
    if needed & {("func", "SS"), ("func", "TT")}:
        return "SS/TT", margins
    if needed:
        return "shift", margins
    left = min(margins.values())
    for low, high, label in ((0, 5, "0-5"), (5, 10, "5-10"), (10, 15, "10-15")):
        if low <= left < high:
            return label, margins
    return "15+", margins


def class_of(row, masters):
    end_pin = row["endpoint"].rsplit("/", 1)[-1]
    end_cell, start_cell = row["end_cell"], row["start_cell"]
    if FLOP.match(end_cell) and end_pin == "SI":
        return "a"
    if end_cell != "port" and (masters.get(end_cell, {}).get("class") or "").startswith("BLOCK"):
        return "d"
    if end_cell.startswith("ICG"):
        return "f"
    if "port" in (end_cell, start_cell):
        return "e"
    if FLOP.match(end_cell) and FLOP.match(start_cell):
        same = row["launch_net"] == row["capture_net"] and row["launch_net"] != "-"
        return "b" if same else "c"
    return "g"


def table(title, rows, columns, cell):
    lines = [title, "%-34s" % "" + "".join("%14s" % column for column in columns) + "%14s" % "total"]
    for row_key, row_label in rows:
        values = [cell(row_key, column) for column in columns]
        lines.append("%-34s" % row_label[:34] + "".join("%14s" % value for value in values)
                     + "%14s" % cell(row_key, None))
    lines.append("%-34s" % "total" + "".join("%14s" % cell(None, column) for column in columns)
                 + "%14s" % cell(None, None))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="layout folder with 4_cts.odb to 6_final.odb")
    parser.add_argument("--out", required=True)
    # A {corner} in the name stands for SS, TT or FF. The files are checked against the layout.
    parser.add_argument("--spef", default="")
    parser.add_argument("--extract", action="store_true", help="extract the final layout even if --spef matches")
    parser.add_argument("--func-sdc", default=os.path.join(REPOSITORY, "constraints", "prq_func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(REPOSITORY, "constraints", "prq_shift.sdc"))
    parser.add_argument("--tool", default=os.environ.get("PNR_TOOL") or layout_tool())
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cores", default="", help="CPU list for taskset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session may take")
    args = parser.parse_args()
    wall = time.time()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # Inputs
    if not args.tool:
        fail("no layout tool: give --tool")
    layouts = {name + ".odb": os.path.abspath(os.path.join(args.layout, name + ".odb")) for name in STAGES + (FINAL,)}
    constraints = {"func.sdc": os.path.abspath(args.func_sdc), "shift.sdc": os.path.abspath(args.shift_sdc)}
    liberty = {corner: liberty_files(corner) + [os.path.join(PLATFORM_DIR, name) for name in MACRO_LIBERTY]
               for corner in CORNERS}
    given_spef = ({corner: os.path.abspath(args.spef.replace("{corner}", corner)) for corner in CORNERS}
                  if args.spef else {})
    required = list(layouts.values()) + list(constraints.values()) + [RULES] + list(given_spef.values())
    required += [path for paths in liberty.values() for path in paths]
    for path in required:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    try:
        masters = read_lef_masters()
    except (InputError, OSError) as error:
        fail(str(error))
    spef_names = {corner + ".spef": path for corner, path in given_spef.items()}
    copies, copied = copy_inputs(args, dict(layouts, **constraints, **spef_names))
    sessions = {}

    # Hold buffers at each stage
    stage_cells = {}
    for stage in STAGES:
        lines, sessions["cells " + stage] = run_session(args, "cells_" + stage, "cells",
                                                        {"HOLD_LAYOUT": copies[stage + ".odb"]})
        stage_cells[stage] = read_cells(lines, stage)
    lines, sessions["trace"] = run_session(args, "trace", "trace", {"HOLD_LAYOUT": copies[FINAL + ".odb"]})
    buffers = read_cells(lines, FINAL)
    starts, leaves, layout_nets = read_trace(lines, FINAL)
    if not buffers:
        fail("%s has no hold buffers (cells named hold<N>)" % layouts[FINAL + ".odb"])
    for name in buffers:
        if name not in starts:
            fail("trace: %s has no chain start" % name)
        if buffers[name] not in masters:
            fail("%s: %s of unknown master %s" % (FINAL, name, buffers[name]))

    # Parasitics
    # Sign-off's extraction serves if its nets and their pins are the layout's; otherwise the
    # final layout is extracted here.
    parasitics = {"given": args.spef or None, "checks": {}}
    spef = {}
    if given_spef and not args.extract:
        checks = {}
        for corner, path in given_spef.items():
            copy = copies[corner + ".spef"]
            if copy not in checks:
                try:
                    checks[copy] = compare_nets(read_spef_nets(copy), layout_nets)
                except (InputError, OSError) as error:
                    fail(str(error))
            parasitics["checks"][corner] = dict(checks[copy], file=path)
        if all(check["extra"] + check["missing"] + check["differ"] == 0 for check in parasitics["checks"].values()):
            spef = {corner: copies[corner + ".spef"] for corner in CORNERS}
            parasitics["used"] = "given, nets match"
        else:
            parasitics["used"] = "extracted here, since the given files do not match the layout (%s)" % "; ".join(
                "%s %d extra, %d missing and %d other nets" % (corner, check["extra"], check["missing"],
                                                                 check["differ"])
                for corner, check in parasitics["checks"].items())
    if not spef:
        path = os.path.join(args.out, "parasitics", "final.spef")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        _, sessions["extract"] = run_session(args, "extract", "extract",
                                             {"HOLD_LAYOUT": copies[FINAL + ".odb"], "HOLD_RULES": RULES,
                                              "HOLD_SPEF": path})
        try:
            parasitics["checks"]["extracted"] = dict(compare_nets(read_spef_nets(path), layout_nets), file=path)
        except (InputError, OSError) as error:
            fail(str(error))
        check = parasitics["checks"]["extracted"]
        if check["extra"] + check["missing"] + check["differ"]:
            fail("extraction %s does not match the layout's nets: %s" % (path, check))
        spef = {corner: path for corner in CORNERS}
        parasitics.setdefault("used", "extracted here")
    wired_pins = set(term for driven, terms in layout_nets.values() if len(terms) >= 2 for term in terms)

    # Hold paths, one session a mode and corner
    results = {}
    endpoints = {}
    worst = {}
    for mode, corner in SESSIONS:
        label = "%s_%s" % (mode, corner)
        request = os.path.join(args.out, "sessions", label + "_buffers.tsv")
        with open(request, "w") as handle:
            handle.writelines("%s\t%s\n" % (name, endpoints.get(name, "-")) for name in sorted(buffers))
        settings = {"HOLD_LAYOUT": copies[FINAL + ".odb"], "HOLD_MODE": mode, "HOLD_CORNER": corner,
                    "HOLD_SDC": copies[mode + ".sdc"], "HOLD_SPEF": spef[corner], "HOLD_BUFFERS": request,
                    "HOLD_LIBERTY": " ".join(liberty[corner]),
                    "HOLD_COUNT_ENDPOINTS": "1" if (mode, corner) == SESSIONS[0] else "0"}
        lines, sessions[label] = run_session(args, label, "timing", settings)
        rows = {}
        for line in lines:
            kind = line.split("\t", 1)[0]
            if kind == "cell":
                continue
            if kind == "unannotated":
                unannotated = int(words_of(line, 2, label)[1])
            elif kind == "unannotated_pin":
                # Only a driver whose net has no load, or that has no net, may lack parasitics.
                pin = unescape(words_of(line, 2, label)[1])
                if pin in wired_pins:
                    fail("%s: %s drives a net with loads but has no parasitics (%d drivers without)"
                         % (label, pin, unannotated))
            elif kind == "worst":
                worst[label] = number(words_of(line, 2, label)[1], label)
            elif kind == "nopath":
                rows[words_of(line, 2, label)[1]] = None
            elif kind == "path":
                words = words_of(line, 16, label)
                row = {"endpoint": words[2], "end_cell": words[3], "startpoint": words[4], "start_cell": words[5],
                       "slack": number(words[6], label), "endpoint_slack": number(words[7], label),
                       "chain": number(words[8], label), "on_path": int(words[9]),
                       "launch": None if words[10] == "-" else number(words[10], label),
                       "capture": number(words[11], label), "crpr": number(words[12], label),
                       "launch_net": unescape(words[13]), "capture_net": unescape(words[14]),
                       "reached": None if words[15] == "-" else int(words[15])}
                if row["on_path"] < 1:
                    fail("%s: the path through %s has no hold buffer on it" % (label, words[1]))
                rows[words[1]] = row
                endpoints.setdefault(words[1], words[2])
            else:
                fail("%s: cannot parse '%s'" % (label, line[:120]))
        missing = set(buffers) - set(rows)
        if missing:
            fail("%s: no answer for %d buffers, %s among them" % (label, len(missing), sorted(missing)[0]))
        results[(mode, corner)] = rows

    # Each buffer
    records = []
    for name in sorted(buffers, key=lambda item: int(item[4:])):
        master = buffers[name]
        width, height = masters[master]["size"]
        stage = next((stage for stage in STAGES if name in stage_cells[stage]), FINAL)
        rows = {session: results[session][name] for session in SESSIONS}
        need, margins = need_of(rows)
        timed = [session for session in SESSIONS if rows[session]]
        worst_at = min(timed, key=lambda session: rows[session]["slack"]) if timed else None
        row = rows[worst_at] if worst_at else None
        first = rows[timed[0]] if timed else None
        records.append({
            "name": name, "master": master, "first_master": stage_cells[stage].get(name, master) if stage != FINAL
            else master, "area": width * height, "stage": stage,
            "class": class_of(row, masters) if row else "-", "need": need, "rows": rows, "worst_at": worst_at,
            "margins": margins, "leaves": leaves.get(name, []), "start": starts[name],
            "reached": first["reached"] if first else None, "row": row})

    # Tables
    def count_area(selected):
        return "%d %.1f" % (len(selected), sum(record["area"] for record in selected))

    report = []
    total_area = sum(record["area"] for record in records)
    report.append("Hold buffers of %s: %d cells, %.1f um2" % (os.path.abspath(args.layout), len(records), total_area))
    report.append("Parasitics: %s (%s)" % (parasitics["used"], ", ".join(sorted(set(spef.values())))))
    report.append("Worst hold slack, all paths: " + ", ".join("%s %.1f ps" % (label, value)
                                                               for label, value in worst.items()))
    report.append("")
    report.append("%-22s %10s %10s %14s %12s" % ("stage", "in its db", "in final", "um2 in final", "resized"))
    for stage in STAGES + (FINAL,):
        kept = [record for record in records if record["stage"] == stage]
        present = len(stage_cells[stage]) if stage in stage_cells else len(kept)
        resized = sum(1 for record in kept if record["first_master"] != record["master"])
        report.append("%-22s %10d %10d %14.1f %12d" % (stage, present, len(kept),
                                                       sum(record["area"] for record in kept), resized))
    report.append("")

    def by(field, key, selected=None):
        pool = records if selected is None else selected
        return [record for record in pool if key is None or record[field] == key]

    stage_rows = [(stage, stage) for stage in STAGES + (FINAL,) if by("stage", stage)]
    class_keys = [key for key, _ in CLASSES]
    report += table("Buffers and um2 by stage and class", stage_rows, class_keys,
                    lambda stage, key: count_area(by("class", key, by("stage", stage))))
    report.append("")
    need_keys = [key for key, _ in NEEDS]
    class_rows = [(key, "%s %s" % (key, label)) for key, label in CLASSES if by("class", key)]
    report += table("Buffers and um2 by class and need", class_rows, need_keys,
                    lambda key, need: count_area(by("need", need, by("class", key))))
    report.append("")
    report += table("Buffers and um2 by stage and need", stage_rows, need_keys,
                    lambda stage, need: count_area(by("need", need, by("stage", stage))))
    report.append("")
    report.append("Needs: " + "; ".join("%s %s" % item for item in NEEDS))
    report.append("Classes: " + "; ".join("%s %s" % item for item in CLASSES))
    endpoints_by_need = {need: len({record["rows"][SESSIONS[0]]["endpoint"] if record["rows"][SESSIONS[0]] else
                                    record["row"]["endpoint"] for record in by("need", need)})
                         for need in need_keys if need != "-" and by("need", need)}
    report.append("Distinct endpoints by need: " + ", ".join("%s %d" % item for item in endpoints_by_need.items()))
    shared = [record for record in records if (record["reached"] or 0) > 1]
    fanned = [record for record in records if len(record["leaves"]) > 1]
    logic = [record for record in records
             if any(cell != "port" and not FLOP.match(cell) and not cell.startswith("ICG")
                    and not (masters.get(cell, {}).get("class") or "").startswith("BLOCK")
                    for _, cell in record["leaves"])]
    report.append("Shared: %d buffers reach more than one timed endpoint at func FF (counted up to 1000 a path "
                  "group), %d feed more than one pin, %d feed logic ahead of their endpoint"
                  % (len(shared), len(fanned), len(logic)))
    report.append("")

    # Clock arrivals of register paths
    # The early launch and late capture arrivals differ by the derates as well, which the
    # reconvergence credit returns on the common part of the tree.
    for key in ("b", "c"):
        paths = [record["row"] for record in by("class", key)]
        if paths:
            gaps = [row["capture"] - row["launch"] for row in paths]
            credited = [row["capture"] - row["launch"] + row["crpr"] for row in paths]
            report.append("Class %s, capture less launch clock arrival on the worst path: min %.1f, median %.1f, "
                          "max %.1f ps, after the reconvergence credit: min %.1f, median %.1f, max %.1f ps "
                          "(%d buffers)" % (key, min(gaps), statistics.median(gaps), max(gaps), min(credited),
                                            statistics.median(credited), max(credited), len(paths)))
    report.append("")

    # Examples, the three most needed paths of each class
    report.append("Examples at the mode and corner of least slack (ps)")
    for key, label in CLASSES:
        chosen = {}
        for record in sorted((record for record in by("class", key) if record["row"]),
                             key=lambda record: record["margins"][record["worst_at"]]):
            path = (record["row"]["startpoint"], record["row"]["endpoint"])
            chosen.setdefault(path, []).append(record)
            if len(chosen) == 3:
                break
        if not chosen:
            continue
        report.append("%s %s" % (key, label))
        for group in chosen.values():
            row = group[0]["row"]
            launch = "%.1f" % row["launch"] if row["launch"] is not None else "-"
            report.append("  %s -> %s, %s %s: slack %.1f, chain %.1f (%s), launch clock %s, capture clock %.1f, "
                          "credit %.1f, clock nets %s / %s"
                          % (row["startpoint"], row["endpoint"], *group[0]["worst_at"], row["slack"], row["chain"],
                             " ".join(record["name"] for record in group), launch, row["capture"], row["crpr"],
                             row["launch_net"], row["capture_net"]))
    report.append("")
    report.append("Chain delay is the sum, over the hold buffers on the worst hold path, of each buffer's cell delay "
                  "and the wire delay into it. Without the buffers some wire would remain, so slack less chain "
                  "delay understates the slack that the path would keep.")
    unclassified = by("class", "-")
    if unclassified:
        report.append("No constrained hold path through %d buffers in any mode or corner: %s"
                      % (len(unclassified), " ".join(record["name"] for record in unclassified[:10])))
    report.append("Sessions: " + ", ".join("%s %.1f s" % item for item in sessions.items()))
    report.append("Wall time %.1f s" % (time.time() - wall))

    # Files
    columns = ["buffer", "master", "stage", "class", "need", "endpoint", "endpoint_cell", "startpoint", "start_cell",
               "worst_at"]
    for mode, corner in SESSIONS:
        columns += ["slack_%s_%s" % (mode, corner), "endpoint_slack_%s_%s" % (mode, corner),
                    "chain_%s_%s" % (mode, corner)]
    columns += ["launch_ps", "capture_ps", "crpr_ps", "launch_clock_net", "capture_clock_net", "pins_fed",
                "endpoints_reached", "chain_start"]
    with open(os.path.join(args.out, "hold_buffers.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for record in records:
            row = record["row"] or {}
            values = [record["name"], record["master"], record["stage"], record["class"], record["need"],
                      row.get("endpoint", "-"), row.get("end_cell", "-"), row.get("startpoint", "-"),
                      row.get("start_cell", "-"), "%s_%s" % record["worst_at"] if record["worst_at"] else "-"]
            for session in SESSIONS:
                timed = record["rows"][session]
                values += ["%.2f" % timed[field] if timed else "-" for field in ("slack", "endpoint_slack", "chain")]
            values += ["%.1f" % row["launch"] if row.get("launch") is not None else "-",
                       "%.1f" % row["capture"] if row else "-", "%.1f" % row["crpr"] if row else "-",
                       row.get("launch_net", "-"), row.get("capture_net", "-"), str(len(record["leaves"])),
                       str(record["reached"]) if record["reached"] is not None else "-", record["start"][0]]
            handle.write("\t".join(values) + "\n")
    summary = {
        "layout": os.path.abspath(args.layout), "inputs": copied, "buffers": len(records),
        "um2": round(total_area, 2),
        "parasitics": parasitics, "worst_hold_ps": worst, "sessions_s": sessions,
        "by_stage": {stage: [len(by("stage", stage)), round(sum(r["area"] for r in by("stage", stage)), 2)]
                     for stage in STAGES + (FINAL,)},
        "by_stage_class": {stage: {key: len(by("class", key, by("stage", stage))) for key in class_keys}
                           for stage in STAGES + (FINAL,)},
        "by_stage_need": {stage: {need: len(by("need", need, by("stage", stage))) for need in need_keys}
                          for stage in STAGES + (FINAL,)},
        "by_class_need": {key: {need: [len(by("need", need, by("class", key))),
                                       round(sum(r["area"] for r in by("need", need, by("class", key))), 2)]
                                for need in need_keys} for key in class_keys},
        "shared": len(shared), "feeding_several_pins": len(fanned), "feeding_logic": len(logic),
        "wall_s": round(time.time() - wall, 1)}
    with open(os.path.join(args.out, "hold_breakdown.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "hold_breakdown.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("hold breakdown: %d buffers, %.1f um2, written to %s" % (len(records), total_area, args.out))


if __name__ == "__main__":
    main()
