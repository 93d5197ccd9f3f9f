#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of the compact derivative
# ==============================================================================

# Reads the description of release 1.4's patched copy, which runs at the
# 1.1 GHz grade's period, and writes the derivative's: the same sources and
# runs moved to the derivative's copy, at the requirements' 1.0 GHz with
# release 1.1's constraints and the bench's own default period, with the
# sources that the core reset mend's patches add and the runs that carry its
# tests. Stops when a file of the copy differs that no patch accounts for.

import filecmp
import json
import os
import sys

design_file, eco_source, own_source, sdc, runs_file = sys.argv[1:6]
patches = sys.argv[6:]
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

# ------------------------------------------------------------------------------
# The core reset mend's patches
# ------------------------------------------------------------------------------

# Files that the patches touch, as paths in the copy
patched = set()
for patch in patches:
    for line in open(patch):
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if not name.startswith("b/"):
                sys.exit(f"design.py: {patch}: '{name}' is not a b/ path")
            patched.add(os.path.join(own_source, name[2:]))

# The copy's folders, which hold release 1.4's sources, model and bench
changed = []
for folder, _, names in (walked for part in ("rtl", "model", "tb")
                         for walked in os.walk(os.path.join(eco_source, part))):
    for name in names:
        theirs = os.path.join(folder, name)
        ours = moved(theirs)
        if not os.path.exists(ours):
            sys.exit(f"design.py: {ours} is missing from the copy")
        if not filecmp.cmp(theirs, ours, shallow=False):
            changed.append(ours)
unexplained = sorted(set(changed) - patched)
if unexplained:
    sys.exit(f"design.py: the copy differs from release 1.4's in {unexplained}, which no patch names")

# Sources that a patch adds go after release 1.4's
for path in sorted(patched):
    theirs = eco_source + path[len(own_source):]
    if not os.path.exists(path):
        sys.exit(f"design.py: {path} is named by a patch but missing from the copy")
    if os.path.exists(theirs):
        if path not in changed:
            sys.exit(f"design.py: {path} is named by a patch but equals release 1.4's")
    elif path.startswith(own_source + "/rtl/") and path.endswith(".sv"):
        design["files"].append(path)

# Runs that carry the mend's own tests: each line names a run and the
# plusargs added to it
runs = design["bench"]["plusargs"]
extended = set()
for number, line in enumerate(open(runs_file), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    if " => " not in line:
        sys.exit(f"design.py: {runs_file}:{number}: no ' => ' between a run and its additions")
    host, added = (part.strip() for part in line.split(" => "))
    matches = [index for index, run in enumerate(runs) if run == host]
    if len(matches) != 1:
        sys.exit(f"design.py: {runs_file}:{number}: '{host}' matches {len(matches)} bench runs")
    if matches[0] in extended:
        sys.exit(f"design.py: {runs_file}:{number}: '{host}' is extended twice")
    if "+period_ns=" in added or "+test=" in added or not added.startswith("+"):
        sys.exit(f"design.py: {runs_file}:{number}: bad additions '{added}'")
    extended.add(matches[0])
    runs[matches[0]] = f"{host} {added}"

json.dump(design, sys.stdout, indent=2)
print()
