#!/usr/bin/env python3
# ============================================================================
# run_reset4.py
# Four-state reset simulation of uaru_dbf
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from sim_files import cell_models, fail, patched_copy, rtl_files, sram_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "reset4_tb.sv")
SIGNALS = ["beam_valid", "clk_d4_out", "pready", "pslverr", "prdata", "scan_out"]
VALUES = ["release_edge", "first_sample", "valid_edge", "d4_rises", "d4_before", "first_d4",
          "d4_unknown", "d4_early", "first_unknown_d4", "first_early_d4"]




def gate_files(netlist, platform, work):
    # Every kit cell is simulated from the RVT model of the same cell
    text = open(netlist).read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    mapped = os.path.join(work, "netlist.v")
    open(mapped, "w").write(text)

    # Flop and latch outputs get 10 ps, so that a leaf clocked a few buffers
    # later in the zero-delay tree still samples the old value.
    models = []
    for source in cell_models(platform):
        text = open(source).read()
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        target = os.path.join(work, os.path.basename(source))
        open(target, "w").write(text)
        models.append(target)
    models.append(os.path.join(platform, "verilog", "stdcell", "empty.v"))
    return [mapped] + models


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_report(output):
    values = {}
    signals = {}
    assertions = []
    ended = False
    for line in output.splitlines():
        if not line.strip():
            continue
        if re.match(r"^\S+:\d+: \$finish called at \d+", line):
            continue
        match = re.match(r"^ERROR: (\S+:\d+):", line)
        if match:
            assertions.append([os.path.basename(match.group(1)), None])
            continue
        match = re.match(r"^\s+Time: (\d+)\s+Scope: \S+$", line)
        if match and assertions and assertions[-1][1] is None:
            assertions[-1][1] = int(match.group(1))
            continue
        match = re.match(r"^RESET4 (\w+) (-?\d+)$", line)
        if match and match.group(1) in VALUES and match.group(1) not in values:
            values[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^RESET4 signal (\w+) (\d+) (\d+) (-?\d+)$", line)
        if match and match.group(1) in SIGNALS and match.group(1) not in signals:
            signals[match.group(1)] = tuple(int(field) for field in match.groups()[1:])
            continue
        if line == "RESET4 end" and not ended:
            ended = True
            continue
        fail(f"unparsed simulation line: {line}")
    if not ended:
        fail("the simulation ended before its report")
    for key in VALUES:
        if key not in values:
            fail(f"report line {key} is missing")
    for name in SIGNALS:
        if name not in signals:
            fail(f"report line for {name} is missing")
    return values, signals, assertions


def edge_text(edge, none="-"):
    return f"R+{edge}" if edge >= 0 else none


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of uaru_dbf")
    parser.add_argument("--netlist", help="gate netlist instead of the RTL")
    parser.add_argument("--root", default=ROOT, help="project root holding design.json")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset4"))
    parser.add_argument("--state", help="module 'powerup_state' that sets flops at time 0, "
                        "in place of the all-unknown start")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--judge-from", type=int, default=0,
                        help="first clk_bs edge judged, counted from R")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    os.makedirs(args.work, exist_ok=True)

    if args.netlist:
        if args.patch:
            fail("--patch applies to the RTL only")
        if not os.path.isfile(args.netlist):
            fail(f"{args.netlist} is missing")
        design = gate_files(args.netlist, platform, args.work)
        source = args.netlist
    else:
        root = args.root
        if args.patch:
            if not os.path.isfile(args.patch):
                fail(f"{args.patch} is missing")
            root = patched_copy(args.root, args.patch, args.work)
        design = rtl_files(root) + cell_models(platform)
        source = f"RTL in {root}" + (f" with {args.patch}" if args.patch else "")
    files = [BENCH] + design + sram_models(args.root)
    tops = ["-s", "reset4_tb"]
    if args.state:
        if not os.path.isfile(args.state):
            fail(f"{args.state} is missing")
        files.append(args.state)
        tops += ["-s", "powerup_state"]
        source += f", power-up state {args.state}"

    binary = os.path.abspath(os.path.join(args.work, "reset4.vvp"))
    command = ["iverilog", "-g2012", f"-Preset4_tb.JUDGE_FROM={args.judge_from}", "-o", binary] \
        + tops + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not build the simulation")
    try:
        result = subprocess.run(["vvp", "-n", binary], cwd=args.work, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran longer than {args.timeout} s")
    open(os.path.join(args.work, "reset4.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("simulation stopped with an error")
    values, signals, assertions = read_report(result.stdout + result.stderr)

    # Table
    print(f"Four-state reset simulation of {source}")
    print("Edges counted from R, the first clk_bs edge that samples rst_n high")
    print(f"Outputs sampled at every clk_bs falling edge from R+{values['first_sample']}")
    print(f"{'Output':<12}{'Samples':>9}{'Unknown':>9}{'First unknown':>15}")
    problems = []
    if values["first_sample"] != args.judge_from:
        problems.append(f"outputs sampled from R+{values['first_sample']}, not from R+{args.judge_from}")
    for name in SIGNALS:
        count, unknown, first = signals[name]
        print(f"{name:<12}{count:>9}{unknown:>9}{edge_text(first):>15}")
        if count == 0:
            problems.append(f"{name} was never sampled")
        if unknown:
            problems.append(f"{name} unknown in {unknown} of {count} samples")
    print()

    # beam_valid at clk_d4_out
    rows = [
        ("beam_valid rises", edge_text(values["valid_edge"], "never")),
        (f"clk_d4_out rising edges from R+{args.judge_from}", values["d4_rises"]),
        ("  first", edge_text(values["first_d4"])),
        ("  before beam_valid rises", values["d4_before"]),
        ("  beam_valid unknown", values["d4_unknown"]),
        ("    first", edge_text(values["first_unknown_d4"])),
        ("  beam_valid 1 before it rises", values["d4_early"]),
        ("    first", edge_text(values["first_early_d4"])),
    ]
    for label, value in rows:
        print(f"{label:<33}{value:>12}")
    if values["valid_edge"] < 0:
        problems.append("beam_valid never rose from 0 after R")
    if values["d4_rises"] == 0:
        problems.append("clk_d4_out never rose after R")
    if values["d4_unknown"]:
        problems.append(f"beam_valid unknown at {values['d4_unknown']} of {values['d4_rises']} "
                        f"clk_d4_out rising edges, first at R+{values['first_unknown_d4']}")
    if values["d4_early"]:
        problems.append(f"beam_valid 1 at {values['d4_early']} of {values['d4_before']} "
                        f"clk_d4_out rising edges before it rises, first at R+{values['first_early_d4']}")
    print()

    print(f"{'RTL assertions failed':<33}{len(assertions):>12}")
    for place, time in assertions[:10]:
        print(f"  {place} at {time} ps")
    if assertions:
        problems.append(f"{len(assertions)} assertions failed")

    if problems:
        fail("; ".join(problems))
    start = "R" if args.judge_from == 0 else f"R+{args.judge_from}"
    print(f"PASS: no control output unknown from {start}, beam_valid 0 at clk_d4_out until it rises")


if __name__ == "__main__":
    main()
