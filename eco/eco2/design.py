#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of release 1.4's patched copy
# ==============================================================================

# Reads the grade's description and writes the ECO's: the same description
# with the sources moved to the ECO's copy. The sign-off bench takes at most
# 12 runs, which the grade already has, so the ECO's tests ride on existing
# runs: each line of the runs file names a run and the plusargs added to it.

import json
import sys

design_file, grade_source, eco_source, runs_file = sys.argv[1:5]
design = json.load(open(design_file))

def moved(path):
    return path.replace(grade_source + "/", eco_source + "/", 1)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

runs = design["bench"]["plusargs"]
extended = set()
for number, line in enumerate(open(runs_file), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    if " => " not in line:
        sys.exit(f"design.py: {runs_file}:{number}: no ' => ' between a run and its additions")
    host, added = (part.strip() for part in line.split(" => "))
    matches = [index for index, run in enumerate(runs) if run.split(" +period_ns=")[0] == host]
    if len(matches) != 1:
        sys.exit(f"design.py: {runs_file}:{number}: '{host}' matches {len(matches)} bench runs")
    if matches[0] in extended:
        sys.exit(f"design.py: {runs_file}:{number}: '{host}' is extended twice")
    if "+period_ns=" in added or "+test=" in added or not added.startswith("+"):
        sys.exit(f"design.py: {runs_file}:{number}: bad additions '{added}'")
    extended.add(matches[0])
    runs[matches[0]] = f"{runs[matches[0]]} {added}"
if not extended:
    sys.exit(f"design.py: {runs_file} extends no bench run")

json.dump(design, sys.stdout, indent=2)
print()
