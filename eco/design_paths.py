#!/usr/bin/env python3
# ============================================================================
# design_paths.py  Design file of the patched source copy
# ============================================================================

import json
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))

# Sources, bench, cases, specification and model move to the copy
def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "tests", "model"):
        return prefix + "/" + path
    return path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
