#!/usr/bin/env python3
# Worst port slack by group, read back from the timing models at a top level and from the flat block
import argparse
import math
import sys

from design_files import InputError, fail, read_text

# Table interpolation at the top's slews and load, and the model's rounding to 0.01 ps
INTERPOLATION_PS = 2.0
# The model may be more pessimistic than the block by this share of the group's clock period.
PESSIMISM_SHARE = 0.01

GROUPS = ("west", "fabric", "queue", "core_scan", "register", "reg_scan", "reset")
CHECKS = (("setup", 0), ("hold", 1))

# Comparisons by corner
# Neither check is at its worst at TT, so a top may take the TT model for either, and both are
# compared there. SS is compared for setup and FF for hold.
COMPARED = (("SS", "setup"), ("TT", "setup"), ("TT", "hold"), ("FF", "hold"))


def expected_rows(check):
    # The resets have a setup bound only and no outputs.
    for group in GROUPS:
        if group == "reset":
            if check == "setup":
                yield group, "in"
        else:
            yield group, "in"
            yield group, "out"


def number(text):
    return float(text.replace("INF", "inf"))


def read_side(path, corner):
    clocks = {}
    ports = {}
    corners = []
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner" and len(words) == 2:
                corners.append(words[1])
            elif words[0] == "clock" and len(words) == 7:
                period, early, late, first, last = map(number, words[2:])
                clocks[words[1]] = {"period": period, "early": early, "late": late, "first": first, "last": last}
            elif words[0] == "port" and len(words) == 11:
                values = [number(word) for word in words[5:]]
                ports[words[1]] = {"direction": words[2], "group": words[3], "clock": words[4],
                                   "credited": values[0:2], "plain": values[2:4], "drive": values[4:6]}
            else:
                raise ValueError
        except ValueError:
            raise InputError("%s: cannot read '%s'" % (path, line))
    if corners != [corner]:
        raise InputError("%s is of corner %s, not %s" % (path, " ".join(corners) or "none", corner))
    if not ports:
        raise InputError("%s lists no port" % path)
    return clocks, ports


def compare_arcs(corner, block, model, problems):
    if set(block) != set(model):
        problems.append("%s: the top has other ports than the block: %s"
                        % (corner, " ".join(sorted(set(block) ^ set(model)))))
    for name in sorted(set(block) & set(model)):
        for check, index in CHECKS:
            timed = math.isfinite(block[name]["plain"][index])
            if timed and not math.isfinite(model[name]["plain"][index]):
                problems.append("%s %s: %s is timed in the block but has no arc in the model" % (corner, check, name))
            if not timed and math.isfinite(model[name]["plain"][index]):
                problems.append("%s %s: %s has an arc in the model but no path in the block" % (corner, check, name))
            if timed and block[name]["group"] == "none":
                problems.append("%s %s: %s is timed but belongs to no port group" % (corner, check, name))


def reference_gap(clocks):
    # The model folds the synchronizer's clock arrival into the reset arcs, and the top can only
    # take off the reference register's, so the two can differ by the spread of the registers.
    return max(max(clock["early"] - clock["first"], clock["last"] - clock["early"]) for clock in clocks.values())


def rows(corner, check, index, block_clocks, block, model):
    found = []
    for group in GROUPS:
        for direction in ("input", "output"):
            names = [name for name, port in block.items() if port["group"] == group
                     and port["direction"] == direction and math.isfinite(port["plain"][index])
                     and name in model]
            if not names:
                continue
            period = block_clocks[block[names[0]]["clock"]]["period"]
            drive = max(model[name]["drive"][index] for name in names)
            low = INTERPOLATION_PS + PESSIMISM_SHARE * period
            high = INTERPOLATION_PS
            # The top's driver sees the pin's whole capacitance, so its inputs arrive later than in
            # the block, by at most that driver's delay: setup reads lower and hold higher.
            if check == "setup":
                low += drive
            else:
                high += drive
            if group == "reset":
                low += reference_gap(block_clocks)
                high += reference_gap(block_clocks)
            model_slack = min(model[name]["plain"][index] for name in names)
            flat = min(block[name]["credited"][index] for name in names)
            plain = min(block[name]["plain"][index] for name in names)
            found.append({"corner": corner, "group": group, "direction": {"input": "in", "output": "out"}[direction],
                          "check": check, "ports": len(names), "model": model_slack, "flat": flat,
                          "plain": plain, "difference": model_slack - plain, "low": -low, "high": high})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", nargs=2, required=True, metavar=("BLOCK", "MODEL"),
                        help="port slack of the SS corner")
    parser.add_argument("--typical", nargs=2, required=True, metavar=("BLOCK", "MODEL"),
                        help="port slack of the TT corner")
    parser.add_argument("--fast", nargs=2, required=True, metavar=("BLOCK", "MODEL"),
                        help="port slack of the FF corner")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    table = []
    references = []
    try:
        for corner, (block_path, model_path) in (("SS", args.slow), ("TT", args.typical), ("FF", args.fast)):
            block_clocks, block = read_side(block_path, corner)
            model = read_side(model_path, corner)[1]
            if not block_clocks:
                raise InputError("%s gives no reference clock" % block_path)
            compare_arcs(corner, block, model, problems)
            for check, index in CHECKS:
                if (corner, check) in COMPARED:
                    table += rows(corner, check, index, block_clocks, block, model)
            references += [(corner, name, clock) for name, clock in sorted(block_clocks.items())]
    except (InputError, OSError, ValueError) as error:
        fail(str(error))

    # Missing groups
    for corner, check in COMPARED:
        found = {(row["group"], row["direction"]) for row in table if (row["corner"], row["check"]) == (corner, check)}
        for group, direction in expected_rows(check):
            if (group, direction) not in found:
                problems.append("%s %s %s %s: no port of the group is timed in the block and found in the model"
                                % (corner, check, group, direction))

    for row in table:
        if not row["low"] <= row["difference"] <= row["high"]:
            problems.append("%s %s %s %s: the model reads %+.1f ps from the flat block, outside %+.1f to %+.1f ps"
                            % (row["corner"], row["check"], row["group"], row["direction"], row["difference"],
                               row["low"], row["high"]))

    lines = [args.title, "",
             "Reference registers (ps)",
             "%-6s %-9s %8s %8s %8s" % ("Corner", "Clock", "Early", "Late", "Mean")]
    for corner, name, clock in references:
        lines.append("%-6s %-9s %8.1f %8.1f %8.1f" % (corner, name, clock["early"], clock["late"],
                                                        (clock["early"] + clock["late"]) / 2))
    lines += ["",
              "Worst slack by port group, setup at SS, setup and hold at TT, hold at FF (ps). Flat is the",
              "block as signed off, plain the block without the credit for the trunk that its outputs share",
              "with the reference register. Difference is model less plain.",
              "%-6s %-6s %-10s %-4s %5s %9s %9s %9s %10s %15s" % ("Corner", "Check", "Group", "Dir", "Ports", "Model",
                                                                   "Flat", "Plain", "Difference", "Tolerance")]
    for row in table:
        lines.append("%-6s %-6s %-10s %-4s %5d %9.1f %9.1f %9.1f %+10.1f %+7.1f %+7.1f"
                     % (row["corner"], row["check"], row["group"], row["direction"], row["ports"], row["model"],
                        row["flat"], row["plain"], row["difference"], row["low"], row["high"]))
    lines.append("")
    lines += ["FAIL: %s" % problem for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    lines.append("READBACK %s: %d group rows, %d %s" % (verdict, len(table), len(problems),
                                                        "problem" if len(problems) == 1 else "problems"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
