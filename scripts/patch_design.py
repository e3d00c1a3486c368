#!/usr/bin/env python3
"""Writes the design description of a patched copy: the files of design.json under the copy's
folder, and the bench runs of the copy added to the released ones."""
import json
import sys

design_file, source_dir, runs_file = sys.argv[1:4]
design = json.load(open(design_file))

def moved(path):
    if path is None or not path.startswith(("rtl/", "tb/")):
        return path
    return f"{source_dir}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

added = [line.strip() for line in open(runs_file) if line.strip() and not line.startswith("#")]
for run in added:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"bench run listed twice: {run}")
design["bench"]["plusargs"] += added
json.dump(design, sys.stdout, indent=2)
print()
