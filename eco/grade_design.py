#!/usr/bin/env python3
"""Writes the design file of the 1.0 GHz speed grade: the base with EVT_MASK at a core_clk
period of 1.000 ns, with every bench run at that period."""
import json
import pathlib
import sys

evt_path, period_ns, constraints = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.loads(pathlib.Path(evt_path).read_text())

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"grade_design.py: {evt_path} has {len(clocks)} core_clk entries")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

design["flow"]["sdc"] = [f"{constraints}_func.sdc"]

# The bench's core_clk runs at the grade's period; reg_clk stays at 5 ns.
bench = design["bench"]
if any("+period_ns=" in argument for argument in bench["plusargs"]):
    sys.exit(f"grade_design.py: {evt_path} already sets a bench period")
bench["plusargs"] = [f"{argument} +period_ns={period_ns:g}" for argument in bench["plusargs"]]

print(json.dumps(design, indent=2))
