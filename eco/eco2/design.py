#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of release 1.4's patched copy
# ==============================================================================

# Reads the grade's description and writes the ECO's: the same description
# with the sources moved to the ECO's copy, and the ECO's own bench runs added
# at the grade's period.

import json
import sys

design_file, grade_source, eco_source, runs_file = sys.argv[1:5]
design = json.load(open(design_file))

def moved(path):
    return path.replace(grade_source + "/", eco_source + "/", 1)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
runs = [line.split("#")[0].strip() for line in open(runs_file)]
runs = [run for run in runs if run]
if not runs:
    sys.exit(f"design.py: {runs_file} lists no bench run")
for run in runs:
    if "+period_ns=" in run or not run.startswith("+test="):
        sys.exit(f"design.py: bad bench run '{run}'")
design["bench"]["plusargs"] += [f"{run} +period_ns={period:g}" for run in runs]

json.dump(design, sys.stdout, indent=2)
print()
