# ============================================================================
# sim_files.py
# File lists for the own simulations
# ============================================================================

import glob
import json
import os
import shutil
import subprocess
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


# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

def patched_copy(root, patch, work):
    if not shutil.which("patch"):
        fail("the patch tool is not installed")
    copy = os.path.join(work, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    shutil.copy(os.path.join(root, "design.json"), copy)
    for name in json.load(open(os.path.join(root, "design.json")))["files"]:
        target = os.path.join(copy, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(os.path.join(root, name), target)

    # No fuzz, so that a patch left behind by the RTL fails here instead of
    # landing on nearby lines
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0",
                             "-i", os.path.abspath(patch)],
                            cwd=copy, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"{patch} does not apply to the RTL")
    return copy
