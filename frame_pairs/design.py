#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of the frame-pair derivative
# ==============================================================================

# Reads the description of release 1.5's copy (the compact derivative) and
# writes the frame-pair derivative's: the same sources, runs and clocks moved
# to the derivative's copy, the sources that the patches add, the runs file's
# additions, and the macro list without the 256 x 128 SRAM, which the copy no
# longer uses. Stops when a file differs that neither the wrapper nor a patch
# accounts for, or when the wrapper is not among the sources.

import filecmp
import json
import os
import sys

design_file, compact_source, own_source, wrapper, runs_file = sys.argv[1:6]
patches = sys.argv[6:]
design = json.load(open(design_file))


def moved(path):
    if not path.startswith(compact_source + "/"):
        sys.exit(f"design.py: {path} is not in {compact_source}")
    return own_source + path[len(compact_source):]


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Files that the patches touch, as paths in the copy
patched = set()
for patch in patches:
    for line in open(patch):
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if not name.startswith("b/"):
                sys.exit(f"design.py: {patch}: '{name}' is not a b/ path")
            patched.add(os.path.join(own_source, name[2:]))

wrapper_name = os.path.basename(wrapper)
changed = []
for folder, _, names in os.walk(compact_source):
    for name in names:
        theirs = os.path.join(folder, name)
        ours = moved(theirs)
        if name == "design.json":
            continue
        if not os.path.exists(ours):
            sys.exit(f"design.py: {ours} is missing from the copy")
        if not filecmp.cmp(theirs, ours, shallow=False):
            changed.append(ours)
wanted = [path for path in design["files"] if os.path.basename(path) == wrapper_name]
if len(wanted) != 1:
    sys.exit(f"design.py: {len(wanted)} sources named {wrapper_name}, not 1")
unexplained = sorted(set(changed) - patched - set(wanted))
if wanted[0] not in changed or unexplained:
    sys.exit(f"design.py: the copy differs from release 1.5's in {sorted(changed) or 'nothing'}, "
             f"not only in {wanted[0]} and the patched files")
if not filecmp.cmp(wrapper, wanted[0], shallow=False):
    sys.exit(f"design.py: {wanted[0]} is not {wrapper}")

# Sources that a patch adds
for path in sorted(patched):
    theirs = compact_source + path[len(own_source):]
    if not os.path.exists(path):
        sys.exit(f"design.py: {path} is named by a patch but missing from the copy")
    if os.path.exists(theirs):
        if path not in changed:
            sys.exit(f"design.py: {path} is named by a patch but equals release 1.5's")
    elif path.startswith(own_source + "/rtl/") and path.endswith(".sv"):
        design["files"].append(path)

# Runs that carry the derivative's own tests: each line names a run and the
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

design["macros"] = [name for name in design["macros"] if name != "fakeram_256x128"]

json.dump(design, sys.stdout, indent=2)
print()
