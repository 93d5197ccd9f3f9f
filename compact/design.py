#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of the compact derivative
# ==============================================================================

# Reads the description of release 1.4's patched copy, which runs at the
# 1.1 GHz grade's period, and writes the derivative's: the same sources and
# runs moved to the derivative's copy, at the requirements' 1.0 GHz with
# release 1.1's constraints and the bench's own default period.

import json
import sys

design_file, eco_source, own_source, sdc = sys.argv[1:5]
design = json.load(open(design_file))


def moved(path):
    if not path.startswith(eco_source + "/"):
        sys.exit(f"design.py: {path} is not in {eco_source}")
    return own_source + path[len(eco_source):]


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = 1.0
        clock["target_ns"] = 1.0

# Every run of the grade carries the grade's period; the derivative's runs
# carry none, so that the bench runs at its default of 1.0 ns
runs = []
for run in design["bench"]["plusargs"]:
    words = run.split()
    periods = [word for word in words if word.startswith("+period_ns=")]
    if len(periods) != 1:
        sys.exit(f"design.py: '{run}' sets {len(periods)} core periods, not 1")
    runs.append(" ".join(word for word in words if word not in periods))
design["bench"]["plusargs"] = runs
design["flow"]["sdc"] = [sdc]
design["bench"]["timescale"] = "1ns/1ps"

json.dump(design, sys.stdout, indent=2)
print()
