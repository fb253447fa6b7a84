#!/usr/bin/env python3
"""Writes the sources of a drop with its late changes: copies of its rtl/ and tb/ with the diffs applied,
and its design file with the paths moved.

    late_design.py SOURCE_DESIGN SOURCE_DIR OUT_DIR DIFF... > OUT_DIR/design.json"""
import json
import pathlib
import shutil
import subprocess
import sys

if len(sys.argv) < 5:
    sys.exit("late_design.py: SOURCE_DESIGN SOURCE_DIR OUT_DIR DIFF...")
source_design, source_dir, out_dir = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
diffs = [pathlib.Path(path) for path in sys.argv[4:]]

for folder in ("rtl", "tb"):
    shutil.rmtree(out_dir / folder, ignore_errors=True)
    if not (source_dir / folder).is_dir():
        sys.exit(f"late_design.py: no {source_dir / folder}")
    shutil.copytree(source_dir / folder, out_dir / folder)

# Each diff must apply exactly, without offsets or fuzz.
for diff in diffs:
    result = subprocess.run(["patch", "-p1", "-F", "0", "-d", str(out_dir)], stdin=diff.open(),
                            capture_output=True, text=True)
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"late_design.py: {diff} does not apply exactly to {source_dir}:\n{result.stdout}{result.stderr}")

prefix = str(source_dir).rstrip("/") + "/"


def moved(path):
    return str(out_dir / path[len(prefix):]) if path.startswith(prefix) else path


design = json.loads(pathlib.Path(source_design).read_text())
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
print(json.dumps(design, indent=2))
