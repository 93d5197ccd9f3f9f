#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of the 1.1 GHz grade
# ==============================================================================

# Reads the patched copy's description and writes the grade's: the same
# sources, the core clock at the grade's period on every bench run, and the
# grade's constraints.

import json
import sys

design_file, period_ns, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(design_file))

for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns

period_arg = f"+period_ns={period_ns:g}"
runs = design["bench"]["plusargs"]
if any("+period_ns=" in run for run in runs):
    sys.exit("design.py: a bench run already sets its period")
design["bench"]["plusargs"] = [f"{run} {period_arg}" for run in runs]
design["flow"]["sdc"] = [sdc]

# At a precision of 1 ps the bench's half period of 0.4545 ns rounds to
# 0.455 ns, so its clk would run at 910 ps. A precision of 100 fs keeps the
# grade's period exact.
design["bench"]["timescale"] = "1ns/100fs"

json.dump(design, sys.stdout, indent=2)
print()
