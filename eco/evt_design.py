#!/usr/bin/env python3
"""Writes the design file of the base with EVT_MASK: the base one with the patched copies of rtl/ and tb/."""
import json
import pathlib
import sys

base_path, evt_dir = sys.argv[1], pathlib.Path(sys.argv[2])
design = json.loads(pathlib.Path(base_path).read_text())


def moved(path):
    return str(evt_dir / path) if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]

# Runs
# The base's runs stay as they are, and every case that none of them reads gets a run of its own. A merged
# case chains the cases listed with it in the case generator, and its run takes the place of theirs, so that
# the bench keeps to sign-off's twelve runs.
MERGED = {"model": ["model_tracker", "model_window"]}

folder = pathlib.Path(bench["data"][0])
cases = {path.name[: -len("_ctl.hex")] for path in folder.glob("*_ctl.hex")}
missing = sorted(set(MERGED) - cases)
if missing:
    sys.exit(f"evt_design.py: merged cases missing in {folder}: {', '.join(missing)}")
merged_into = {part: name for name, parts in MERGED.items() for part in parts}

plusargs = []
for argument in bench["plusargs"]:
    name = argument.split()[0][len("+test="):]
    if name in merged_into:
        if name != MERGED[merged_into[name]][0]:
            continue
        argument = argument.replace(f"+test={name}", f"+test={merged_into[name]}", 1)
    plusargs.append(argument)

run = {argument.split()[0][len("+test="):] for argument in plusargs}
added = sorted(cases - run - set(merged_into))
if not added:
    sys.exit(f"evt_design.py: no new cases in {folder}")
bench["plusargs"] = plusargs + [f"+test={name}" for name in added]

print(json.dumps(design, indent=2))
