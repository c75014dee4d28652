#!/usr/bin/env python3
"""design.json of the patched copy, with its paths taken from the project's root."""

import json
import os
import sys

source, output = sys.argv[1], sys.argv[2]
folder = os.path.dirname(source)
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    copied = os.path.join(folder, path)
    return copied if os.path.exists(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
