# ============================================================================
# sim_files.py
# File lists for the own simulations
# ============================================================================

import glob
import json
import os
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

def cell_models(platform):
    # dff.v and empty.v in the same folder redefine some of these cells
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if len(models) < 5:
        fail(f"cell models missing under {platform}/verilog/stdcell")
    return models


def sram_models(root):
    models = sorted(glob.glob(os.path.join(root, "tb", "sram", "*.sv")))
    if not models:
        fail(f"no SRAM models in {root}/tb/sram")
    return models


def rtl_files(root):
    path = os.path.join(root, "design.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        files = json.load(open(path))["files"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no file list ({error})")
    files = [os.path.join(root, name) for name in files]
    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
    return files
