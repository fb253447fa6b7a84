#!/usr/bin/env python3
# Skew across core_clk sinks, and slew at every clock-tree pin against each mode's clock-path limit
import argparse
import fnmatch
import json
import os
import re
import signal
import subprocess
import sys
import time

from design_files import InputError, fail, read_text

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SKEW_CORNERS = ("SS", "FF")
CLOCKS = ("core_clk", "reg_clk")
NUMBER = re.compile(r"[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?")
SUMMARY_KEYS = ("skew_ps", "worst_slew_ps", "earliest_ps", "latest_ps", "core_clk_flops", "core_clk_macro_pins",
                "core_clk_unclocked_sinks", "macro_arrival_ps", "parasitics", "tree_pins", "tree_nets",
                "unannotated_nets", "unannotated_pins")
LISTED_PINS = 10


# SDC reading

def tcl_commands(text):
    """Top-level commands of a Tcl file, as (line number, command), without comments."""
    commands = []
    index = 0
    line = 1
    while index < len(text):
        while index < len(text) and text[index] in " \t\n;":
            line += text[index] == "\n"
            index += 1
        if index >= len(text):
            break
        start, start_line = index, line
        comment = text[index] == "#"
        braces = brackets = 0
        quoted = False
        while index < len(text):
            char = text[index]
            if char == "\\" and index + 1 < len(text):
                line += text[index + 1] == "\n"
                index += 2
                continue
            if char == "\n":
                if comment or (braces == 0 and brackets == 0 and not quoted):
                    break
                line += 1
            elif comment:
                pass
            elif char == ";" and braces == 0 and brackets == 0 and not quoted:
                break
            elif char in "{}" and not quoted:
                braces += 1 if char == "{" else -1
            elif char in "[]" and braces == 0:
                brackets += 1 if char == "[" else -1
            elif char == '"' and braces == 0 and brackets == 0:
                quoted = not quoted
            index += 1
        if not comment:
            commands.append((start_line, text[start:index].replace("\\\n", " ")))
    return commands


def tcl_words(command):
    """Words of one Tcl command: braces are stripped, brackets and quotes kept whole."""
    words = []
    index = 0
    while index < len(command):
        if command[index] in " \t\n":
            index += 1
            continue
        end = index
        if command[index] == "{":
            depth = 0
            while end < len(command):
                if command[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(command[end], 0)
                end += 1
                if depth == 0:
                    break
            if depth:
                raise InputError("unbalanced braces in: %s" % command.strip())
            words.append(command[index + 1:end - 1])
        else:
            quoted = command[index] == '"'
            end += quoted
            brackets = 0
            while end < len(command):
                char = command[end]
                if char == "\\":
                    end += 2
                    continue
                if char == "[":
                    brackets += 1
                elif char == "]":
                    brackets -= 1
                elif brackets == 0 and quoted and char == '"':
                    end += 1
                    break
                elif brackets == 0 and not quoted and char in " \t\n":
                    break
                end += 1
            words.append(command[index + quoted:end - quoted])
        index = end
    return words


def limited_clocks(objects, where):
    """Tree clocks that a set_max_transition object list names."""
    query = re.fullmatch(r"\[\s*(get_clocks|all_clocks)\b(.*)\]", objects.strip(), re.S)
    if not query:
        return set(CLOCKS), False
    if query.group(1) == "all_clocks":
        return set(CLOCKS), True
    words = tcl_words(query.group(2))
    if any(re.search(r"[$\[]", word) or (word.startswith("-") and word != "-quiet") for word in words):
        return set(CLOCKS), False
    clocks = set()
    for pattern in " ".join(word for word in words if word != "-quiet").split():
        matched = [clock for clock in CLOCKS if fnmatch.fnmatchcase(clock, pattern)]
        if not matched:
            raise InputError("%s: %s names no clock of the trees (%s)" % (where, pattern, " ".join(CLOCKS)))
        clocks.update(matched)
    if not clocks:
        raise InputError("%s: get_clocks names no clock" % where)
    return clocks, True


def clock_path_limits(path):
    """Each tree clock's clock-path slew limit in one SDC, with the line that sets it."""
    found = []
    for line, command in tcl_commands(read_text(path)):
        if "set_max_transition" not in command:
            continue
        where = "%s line %d" % (path, line)
        words = tcl_words(command)
        if words[0] != "set_max_transition":
            raise InputError("%s: set_max_transition inside %s is not read" % (where, words[0]))
        flags = [word for word in words[1:] if word.startswith("-")]
        operands = [word for word in words[1:] if not word.startswith("-")]
        unknown = [flag for flag in flags if flag not in ("-clock_path", "-data_path", "-rise", "-fall")]
        if unknown:
            raise InputError("%s: set_max_transition option %s not understood" % (where, unknown[0]))
        if "-clock_path" not in flags:
            continue
        if len(operands) != 2 or not NUMBER.fullmatch(operands[0]):
            raise InputError("%s: clock-path slew limit not understood: %s" % (where, " ".join(command.split())))
        clocks, resolved = limited_clocks(operands[1], where)
        # A -rise or -fall limit is held against both edges, because each pin is read at its slower edge.
        found.append({"limit_ps": float(operands[0]), "line": line, "clocks": sorted(clocks), "resolved": resolved})
    if not found:
        raise InputError("%s sets no set_max_transition -clock_path" % path)

    # A clock that no line names takes the tightest limit of the mode.
    tightest = min(found, key=lambda entry: entry["limit_ps"])
    limits = {}
    for clock in CLOCKS:
        own = [entry for entry in found if clock in entry["clocks"]]
        entry = min(own, key=lambda item: item["limit_ps"]) if own else tightest
        limits[clock] = {"limit_ps": entry["limit_ps"], "line": "%s line %d" % (path, entry["line"]),
                         "own": bool(own), "resolved": entry["resolved"]}
    return limits


# Sessions

def session_files(args, mode, corner):
    return {"log": os.path.join(args.out, "clock_tree_%s_%s.log" % (mode, corner)),
            "summary": os.path.join(args.out, "clock_tree_%s_%s.txt" % (mode, corner)),
            "slew": os.path.join(args.out, "slew_%s_%s.tsv" % (mode, corner)),
            "arrival": os.path.join(args.out, "arrival_%s_%s.tsv" % (mode, corner)),
            "unannotated": os.path.join(args.out, "unannotated_%s_%s.txt" % (mode, corner))}


def start_session(args, mode, corner, sdc):
    files = session_files(args, mode, corner)
    for name in ("summary", "slew", "arrival", "unannotated"):
        for path in (files[name], files[name] + ".part"):
            if os.path.exists(path):
                os.remove(path)
    environment = dict(os.environ, OWN_DEF=args.layout, OWN_CORNER=corner, OWN_MODE=mode, OWN_SDC=sdc,
                       OWN_OUT=args.out, OWN_SPEF=args.spef.replace("{corner}", corner))
    log = open(files["log"], "w")
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")],
                               env=environment, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    return {"process": process, "log": log, "started": time.monotonic()}


def stop_session(session):
    # Each session leads its own process group, so whatever openroad started goes with it.
    process = session["process"]
    if process.poll() is None:
        try:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait(timeout=10)
        except ProcessLookupError:
            pass
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    session["log"].close()


def read_session(args, mode, corner, status):
    files = session_files(args, mode, corner)
    if status != 0 or not os.path.exists(files["summary"]):
        with open(files["log"], errors="replace") as handle:
            failure = [line.strip() for line in handle if line.startswith("FAIL") or "ERROR" in line]
        if failure:
            reason = failure[-1]
        elif status < 0:
            reason = "openroad ended on signal %d" % -status
        elif status != 0:
            reason = "openroad exited with %d" % status
        else:
            reason = "no summary written"
        raise InputError("%s (see %s)" % (reason, files["log"]))

    # read_spef warns of every instance, net or pin that it cannot find, which means the SPEF
    # was extracted from another layout. Nothing measured on it is trusted then.
    if args.spef:
        spef = args.spef.replace("{corner}", corner)
        with open(files["log"], errors="replace") as handle:
            warnings = [line.strip() for line in handle
                        if line.startswith("[WARNING STA-") and "] %s line " % spef in line]
        if warnings:
            raise InputError("%s does not match %s: read_spef gave %d warnings (the first: %s), see %s"
                             % (spef, args.layout, len(warnings), warnings[0], files["log"]))

    summary = {}
    with open(files["summary"]) as handle:
        for line in handle:
            words = line.split()
            if words:
                summary[words[0]] = words[1:]
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise InputError("%s has no %s" % (files["summary"], missing[0]))

    pins = []
    with open(files["slew"]) as handle:
        header = handle.readline().split()
        if header != ["clock", "pin", "slew_ps", "parasitics"]:
            raise InputError("%s does not start with its header" % files["slew"])
        for line in handle:
            clock, pin, slew, parasitics = line.rstrip("\n").split("\t")
            pins.append({"clock": clock, "pin": pin, "slew_ps": float(slew), "parasitics": parasitics})
    if len(pins) != int(summary["tree_pins"][0]):
        raise InputError("%s holds %d pins, and the session counted %s" % (files["slew"], len(pins),
                                                                          summary["tree_pins"][0]))
    return summary, pins


def run_sessions(args, sdcs):
    waiting = [(mode, corner) for mode in MODES for corner in CORNERS]
    running = {}
    results = {}
    failures = {}
    try:
        while running or (waiting and not failures):
            while waiting and not failures and len(running) < args.jobs:
                mode, corner = waiting.pop(0)
                running[(mode, corner)] = start_session(args, mode, corner, sdcs[mode])
            time.sleep(0.5)
            for key, session in list(running.items()):
                status = session["process"].poll()
                elapsed = time.monotonic() - session["started"]
                if status is None and elapsed > args.timeout:
                    stop_session(session)
                    del running[key]
                    failures[key] = "timed out after %d s (see %s)" % (args.timeout, session_files(args, *key)["log"])
                    continue
                if status is None:
                    continue
                session["log"].close()
                del running[key]
                try:
                    summary, pins = read_session(args, key[0], key[1], status)
                    results[key] = {"summary": summary, "pins": pins, "seconds": round(elapsed, 1)}
                except (InputError, OSError, ValueError) as error:
                    failures[key] = str(error)

            # After one failure the other sessions are stopped and the rest are not started.
            if failures and running:
                for key, session in running.items():
                    stop_session(session)
                    failures[key] = "stopped after another session failed"
                running = {}
        for key in waiting:
            failures[key] = "not started after another session failed"
    finally:
        for session in running.values():
            stop_session(session)
    return results, failures


# Verdicts

def judge_session(pins, limits):
    over = []
    worst = None
    for pin in pins:
        limit = limits[pin["clock"]]["limit_ps"]
        margin = pin["slew_ps"] - limit
        if margin > 0:
            over.append(pin)
        if worst is None or margin > worst[0]:
            worst = (margin, pin, limit)
    return worst, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    # A {corner} in the name stands for SS, TT or FF, for parasitics extracted at each corner.
    parser.add_argument("--spef", default="")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be 1 or more")
    os.makedirs(args.out, exist_ok=True)

    sdcs = {"func": args.func_sdc, "shift": args.shift_sdc}
    try:
        spefs = [args.spef.replace("{corner}", corner) for corner in CORNERS] if args.spef else []
        for path in [args.layout] + spefs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise InputError("%s is missing or empty" % path)
        for path in sdcs.values():
            read_text(path)
    except (InputError, OSError) as error:
        fail(str(error))

    # A mode whose limit cannot be read is still measured, and its slew fails.
    limits = {}
    limit_errors = {}
    for mode, path in sdcs.items():
        try:
            limits[mode] = clock_path_limits(path)
        except (InputError, OSError) as error:
            limit_errors[mode] = str(error)

    results, failures = run_sessions(args, sdcs)
    report = {"layout": args.layout, "stage": args.stage, "spef": args.spef or None, "skew_limit_ps": args.skew_limit,
              "sdc": sdcs, "clock_slew_limits": limits, "clock_slew_limit_errors": limit_errors,
              "sessions": {}, "failures": {"%s %s" % key: reason for key, reason in failures.items()}}
    report_path = os.path.join(args.out, "clock_tree.json")
    if failures:
        for (mode, corner), reason in sorted(failures.items()):
            print("FAIL: clock tree %s %s: %s" % (mode, corner, reason))
        print("clock pin slew %s  FAIL  (%d of %d sessions did not finish)"
              % (args.stage, len(failures), len(MODES) * len(CORNERS)))
        report["verdict"] = "FAIL"
        with open(report_path, "w") as handle:
            json.dump(report, handle, indent=1)
        sys.exit(1)

    # Skew, judged at SS and FF in functional mode
    skew_verdicts = []
    report["corners"] = {}
    for corner in SKEW_CORNERS:
        summary = results[("func", corner)]["summary"]
        unclocked = int(summary["core_clk_unclocked_sinks"][0])
        report["corners"][corner] = summary
        if unclocked or summary["skew_ps"][0] == "none":
            skew_verdicts.append("FAIL")
            print("core_clk skew %s %s  FAIL  (no core_clk arrival at %d of %d sinks, %s)"
                  % (corner, args.stage, unclocked, int(summary["core_clk_flops"][0]) +
                     int(summary["core_clk_macro_pins"][0]), " ".join(summary["parasitics"])))
            continue
        skew = float(summary["skew_ps"][0])
        verdict = "PASS" if skew <= args.skew_limit else "FAIL"
        skew_verdicts.append(verdict)
        print("core_clk skew %s %s %7.1f ps  limit %g ps  %s  (%s sinks, macros %s to %s ps, %s)"
              % (corner, args.stage, skew, args.skew_limit, verdict, summary["core_clk_flops"][0],
                 *summary["macro_arrival_ps"], " ".join(summary["parasitics"])))

    # Skew at TT and in shift is kept for reference only, and no limit applies there.
    report["skew_ps"] = {}
    for (mode, corner), result in sorted(results.items()):
        summary = result["summary"]
        report["skew_ps"]["%s %s" % (mode, corner)] = {
            "skew_ps": None if summary["skew_ps"][0] == "none" else float(summary["skew_ps"][0]),
            "unclocked_sinks": int(summary["core_clk_unclocked_sinks"][0]),
            "sinks": int(summary["core_clk_flops"][0]) + int(summary["core_clk_macro_pins"][0])}

    # Slew at every tree pin, one line a mode and corner
    verdicts = []
    over_rows = []
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            result = results[(mode, corner)]
            pins = result["pins"]
            unannotated = int(result["summary"]["unannotated_pins"][0])
            entry = {"summary": result["summary"], "seconds": result["seconds"], "tree_pins": len(pins),
                     "unannotated_pins": unannotated}
            report["sessions"]["%s %s" % (mode, corner)] = entry
            notes = []
            if unannotated:
                summary = result["summary"]
                notes.append("%d pins on %s of %s tree nets without parasitics"
                             % (unannotated, summary["unannotated_nets"][0], summary["tree_nets"][0]))
            if mode not in limits:
                highest = max(pins, key=lambda pin: pin["slew_ps"])
                verdicts.append("FAIL")
                entry.update(verdict="FAIL", worst_pin=highest)
                print("clock pin slew %s %s %s %7.1f ps  no limit  FAIL  (worst at %s, %s; %s)"
                      % (mode, corner, args.stage, highest["slew_ps"], highest["pin"], highest["clock"],
                         "; ".join([limit_errors[mode]] + notes)))
                continue
            session_worst, over = judge_session(pins, limits[mode])
            verdict = "PASS" if not over and not unannotated else "FAIL"
            verdicts.append(verdict)
            margin, pin, limit = session_worst
            entry.update(verdict=verdict, worst_pin=pin, limit_ps=limit, pins_over=len(over))
            print("clock pin slew %s %s %s %7.1f ps  limit %g ps  %s  (worst at %s, %s; %d of %d pins over%s)"
                  % (mode, corner, args.stage, pin["slew_ps"], limit, verdict, pin["pin"], pin["clock"],
                     len(over), len(pins), "".join("; " + note for note in notes)))
            over_rows += [(mode, corner, item["clock"], item["pin"], item["slew_ps"],
                           item["slew_ps"] - limits[mode][item["clock"]]["limit_ps"]) for item in over]
            if worst is None or margin > worst[0]:
                worst = (margin, pin, limit, mode, corner)

    over_rows.sort(key=lambda row: (-row[5], row[0], CORNERS.index(row[1]), row[3]))
    with open(os.path.join(args.out, "clock_slew_over.tsv"), "w") as handle:
        handle.write("mode\tcorner\tclock\tpin\tslew_ps\n")
        for row in over_rows:
            handle.write("%s\t%s\t%s\t%s\t%.1f\n" % row[:5])

    # Distinct pins over the limit in any mode or corner, each at its worst
    over_pins = {}
    for row in over_rows:
        over_pins.setdefault(row[3], row)
    if over_pins:
        print("  %d pins over the limit, the first %d by excess (all in %s):"
              % (len(over_pins), min(LISTED_PINS, len(over_pins)), os.path.join(args.out, "clock_slew_over.tsv")))
        for row in list(over_pins.values())[:LISTED_PINS]:
            sessions = sum(1 for other in over_rows if other[3] == row[3])
            print("    %-60s %-8s %6.1f ps  %s %s, over in %d of %d" % (row[3], row[2], row[4], row[0], row[1],
                                                                       sessions, len(MODES) * len(CORNERS)))

    overall = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    if worst is None:
        (mode, corner), highest = max(((key, max(result["pins"], key=lambda pin: pin["slew_ps"]))
                                       for key, result in results.items()), key=lambda item: item[1]["slew_ps"])
        print("clock pin slew %s %7.1f ps  no limit  FAIL  (worst at %s, %s %s; %s)"
              % (args.stage, highest["slew_ps"], highest["pin"], mode, corner, "; ".join(limit_errors.values())))
        report["worst_clock_slew"] = {"slew_ps": highest["slew_ps"], "limit_ps": None, "pin": highest["pin"],
                                      "clock": highest["clock"], "mode": mode, "corner": corner}
    else:
        margin, pin, limit, mode, corner = worst
        notes = ["no limit in %s" % mode for mode in MODES if mode in limit_errors]
        unannotated = [key for key, entry in report["sessions"].items() if entry["unannotated_pins"]]
        if unannotated:
            notes.append("tree nets without parasitics in %d sessions" % len(unannotated))
        print("clock pin slew %s %7.1f ps  limit %g ps  %s  (worst at %s, %s %s; %d pins over%s)"
              % (args.stage, pin["slew_ps"], limit, overall, pin["pin"], mode, corner, len(over_pins),
                 "".join("; " + note for note in notes)))
        report["worst_clock_slew"] = {"slew_ps": pin["slew_ps"], "limit_ps": limit, "pin": pin["pin"],
                                      "clock": pin["clock"], "mode": mode, "corner": corner}
    report["pins_over"] = len(over_pins)
    report["slew_verdict"] = overall
    report["verdict"] = "PASS" if overall == "PASS" and "FAIL" not in skew_verdicts else "FAIL"
    with open(report_path, "w") as handle:
        json.dump(report, handle, indent=1)
    sys.exit(0 if report["verdict"] == "PASS" else 1)


if __name__ == "__main__":
    main()
