#!/usr/bin/env python3
"""Writes the final drop's design file: the base one with the patched copies of rtl/ and tb/."""
import json
import pathlib
import sys

base_path, final_dir = sys.argv[1], pathlib.Path(sys.argv[2])
design = json.loads(pathlib.Path(base_path).read_text())


def moved(path):
    return str(final_dir / path) if path.startswith(("rtl/", "tb/")) else path


# Sources
# Files that the patches add stand ahead of the top, in name order.
files = [moved(path) for path in design["files"]]
known = set(design["files"])
added = sorted(str(path) for path in (final_dir / "rtl").glob("*.sv") if f"rtl/{path.name}" not in known)
top = files.pop()
design["files"] = files + added + [top]

# Bench
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = ["tests/cases_final"]
runs = {argument.split()[0][len("+test="):]: argument for argument in bench["plusargs"]}
cases = sorted(path.name[: -len("_ctl.hex")] for path in pathlib.Path("tests/cases_final").glob("*_ctl.hex"))
if not cases:
    sys.exit("final_design.py: no cases in tests/cases_final")

# A merged case chains the cases listed with it in the case generator, and its run takes the place of theirs, so
# that the bench keeps to sign-off's twelve runs.
MERGED = {"model_evt_mask": ["model", "evt_mask"]}
missing = sorted(set(MERGED) - set(cases))
if missing:
    sys.exit(f"final_design.py: merged cases missing in tests/cases_final: {', '.join(missing)}")
chained = {part for parts in MERGED.values() for part in parts}
cases = [case for case in cases if case not in chained]

plusargs = [argument for name, argument in runs.items() if name in cases]
plusargs += [f"+test={case}" for case in cases if case not in runs]
bench["plusargs"] = [f"{argument} +cases=tests/cases_final/" for argument in plusargs]

print(json.dumps(design, indent=2))
