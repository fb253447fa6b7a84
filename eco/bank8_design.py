#!/usr/bin/env python3
"""Writes the design file of a derivative at another tracker bank count: copies of the sources of a
revision (its design file and folder) with the default of the top's TRACK_BANKS set to the count, and
the bench reading the cases that the case generator wrote for that count.

    bank8_design.py SOURCE_DESIGN SOURCE_DIR OUT_DIR BANKS CASES

The RTL and bench files of SOURCE_DESIGN that lie under SOURCE_DIR are copied to OUT_DIR; the top's
parameter line must be found exactly once. The gates bench, when the source has one, gets the root gate
count of the bank count (one root gate a tracker bank, Jablonec-PRQ specification, Clock gating)."""
import json
import pathlib
import re
import shutil
import sys

source_design, source_dir, out_dir, banks, cases = sys.argv[1:6]
source_dir, out_dir, banks = pathlib.Path(source_dir), pathlib.Path(out_dir), int(banks)
design = json.loads(pathlib.Path(source_design).read_text())

# The bank is the slot's low bits, so the count is a power of two within the accepted 4 to 16.
if banks not in (4, 8, 16):
    sys.exit(f"bank8_design.py: {banks} tracker banks is not a count the reference model and cases take (4, 8 or 16)")

# Copies
for folder in ("rtl", "tb"):
    shutil.rmtree(out_dir / folder, ignore_errors=True)
    shutil.copytree(source_dir / folder, out_dir / folder)


def moved(path):
    if not path.startswith(str(source_dir) + "/"):
        sys.exit(f"bank8_design.py: {path} does not lie under {source_dir}")
    return str(out_dir / pathlib.Path(path).relative_to(source_dir))


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]

# The bank count
top = out_dir / "rtl" / "prq.sv"
text, found = re.subn(r"(parameter int TRACK_BANKS = )16\b", rf"\g<1>{banks}", top.read_text())
if found != 1:
    sys.exit(f"bank8_design.py: {found} TRACK_BANKS parameter lines of 16 in {top}, 1 expected")
top.write_text(text)

# Root clock gates: one a unit and one a tracker bank, so eight fewer at eight banks than at sixteen
gates = out_dir / "tb" / "prq_gates_tb.sv"
text, found = re.subn(r"(localparam int ROOT_GATES = )(\d+);", lambda m: f"{m[1]}{int(m[2]) - 16 + banks};",
                      gates.read_text())
if found != 1:
    sys.exit(f"bank8_design.py: {found} ROOT_GATES lines in {gates}, 1 expected")
gates.write_text(text)

# Bench
folder = pathlib.Path(cases)
if not list(folder.glob("*_ctl.hex")):
    sys.exit(f"bank8_design.py: no cases in {folder}")
bench["data"] = [str(folder)]
plusargs = []
for argument in bench["plusargs"]:
    name = argument.split()[0][len("+test="):]
    if not (folder / f"{name}_ctl.hex").exists():
        sys.exit(f"bank8_design.py: run {name} has no case in {folder}")
    argument = re.sub(r" \+cases=\S+", "", argument)
    plusargs.append(f"{argument} +cases={folder}/")
bench["plusargs"] = plusargs

print(json.dumps(design, indent=2))
