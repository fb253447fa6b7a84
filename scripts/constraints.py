#!/usr/bin/env python3
"""Writes the constraints of every speed grade from one source.

constraints/func.sdc.in and constraints/shift.sdc.in hold the constraints of both modes; the
table below gives each grade its clock period, its clock-path slew limit with the reason for
it, and the shift mode's bound on crossings and resets. Every other figure (port budgets in
absolute time, uncertainties, derates, drivers and loads) is the same in every grade.

    python3 scripts/constraints.py            writes constraints/NAME_func.sdc and NAME_shift.sdc
    python3 scripts/constraints.py --check    fails if a committed file differs from what it writes
"""
import argparse
import pathlib
import sys

FOLDER = pathlib.Path("constraints")

BASE_SLEW_REASON = """\
# Clock edges are held to the slew that the specification derives (Clock slew), at every corner."""

GRADE_SLEW_REASON = """\
# Clock edges are held to 60 ps at every corner, derived again for 1.000 ns (Jablonec-PRQ
# specification, Speed grade). A slow edge costs absolute time, about 5 ps of a register-to-
# register path at SS for every 40 ps of clock slew and a skew term near 6 ps that differs
# between corners. Neither grows as the period shrinks, and hold keeps its 8 ps, so the limit
# that holds that term at 1.111 ns holds it at 1.000 ns. The tree is built to an aim below the
# limit (Jablonec-PRQ floorplan, Clock tree aim)."""

GRADES = {
    "prq": {
        "header": "# Jablonec-PRQ {mode} (ps, fF)",
        "core_period": 1111,
        "clock_slew": 60,
        "slew_reason": BASE_SLEW_REASON,
    },
    "prq_1ghz": {
        "header": "# Jablonec-PRQ 1.0 GHz speed grade, {mode} (ps, fF)",
        "core_period": 1000,
        "clock_slew": 60,
        "slew_reason": GRADE_SLEW_REASON,
    },
}

MODES = {"func": "functional mode", "shift": "scan shift mode"}
NOTE = "# Written by scripts/constraints.py from constraints/{mode}.sdc.in; edit those, not this file."


def render(name, mode):
    grade = GRADES[name]
    text = (FOLDER / f"{mode}.sdc.in").read_text()
    header = grade["header"].format(mode=MODES[mode]) + "\n" + NOTE.format(mode=mode)
    fields = {
        "@HEADER@": header,
        "@CORE_PERIOD@": str(grade["core_period"]),
        "@CLOCK_SLEW@": str(grade["clock_slew"]),
        "@SLEW_REASON@": grade["slew_reason"],
        # In shift, crossings and resets keep the functional bound of one core_clk period.
        "@CROSSING_BOUND@": str(grade["core_period"]),
    }
    for key, value in fields.items():
        text = text.replace(key, value)
    left = [word for word in text.split() if word.startswith("@") and word.endswith("@")]
    if left:
        sys.exit(f"constraints.py: {name}_{mode}: placeholders left: {' '.join(sorted(set(left)))}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    args = parser.parse_args()
    stale = []
    for name in GRADES:
        for mode in MODES:
            path = FOLDER / f"{name}_{mode}.sdc"
            text = render(name, mode)
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                path.write_text(text)
    if stale:
        print("constraints.py: differs from its source: " + ", ".join(stale))
        return 1
    print("constraints.py: " + ("every grade's constraints match their source" if args.check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
