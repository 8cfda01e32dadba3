#!/usr/bin/env python3
# ===========================================================================
# eco1_design.py : design.json of the patched copy
# ===========================================================================

import json
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/")


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
