#!/usr/bin/env python3
# Points the design.json of the ECO's patched copy at the copy's files.
import json
import os
import sys

copy, prefix = sys.argv[1], sys.argv[2]
path = os.path.join(copy, "design.json")
with open(path) as file:
    design = json.load(file)


def moved(name):
    if not os.path.exists(os.path.join(copy, name)):
        sys.exit(f"sources: {name} is not in the copy")
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
