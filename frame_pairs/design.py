#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of the frame-pair derivative
# ==============================================================================

# Reads the description of the compact derivative's copy and writes the
# frame-pair derivative's: the same sources, runs and clocks moved to the
# derivative's copy, and the macro list without the 256 x 128 SRAM, which the
# copy no longer uses. Stops when a file differs other than the pass-frame
# wrapper, or when the wrapper is not among the sources.

import filecmp
import json
import os
import sys

design_file, compact_source, own_source, wrapper = sys.argv[1:5]
design = json.load(open(design_file))


def moved(path):
    if not path.startswith(compact_source + "/"):
        sys.exit(f"design.py: {path} is not in {compact_source}")
    return own_source + path[len(compact_source):]


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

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
if changed != wanted:
    sys.exit(f"design.py: the copy differs from the compact derivative's in {sorted(changed) or 'nothing'}, "
             f"not only in {wanted[0]}")
if not filecmp.cmp(wrapper, wanted[0], shallow=False):
    sys.exit(f"design.py: {wanted[0]} is not {wrapper}")

design["macros"] = [name for name in design["macros"] if name != "fakeram_256x128"]

json.dump(design, sys.stdout, indent=2)
print()
