#!/usr/bin/env python3
# ============================================================================
# design_paths.py
# Point a copied design description at its copied sources
# ============================================================================

import json
import sys

description = sys.argv[1]
prefix = sys.argv[2].rstrip("/")
copied = ("rtl/", "tb/")

with open(description) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}" if path.startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

with open(description, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
