#!/usr/bin/env python3
# ============================================================================
# run_gating.py
# Clock gate edge count simulation of uaru_dbf
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from sim_files import cell_models, fail, patched_copy, rtl_files, sram_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "gating_tb.sv")
TOP = "gating_tb"

GATES = [f"u_wt{t}.{gate}" for t in range(4)
         for gate in ("u_sram.u_gate", "u_gate_read", "u_gate_weights", "u_gate_write")]
GATES += [f"u_cap{c}.u_sram.u_gate" for c in range(2)]
CHECKS = ["table_read", "weights", "capture", "strobe_count", "apb", "contention",
          "write_order", "shift_entry"]
FIELDS = ["passed", "expected", "shift", "shift_edges", "reset", "powerup_x", "powerup_last",
          "errors"]




# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_report(output):
    gates = {}
    checks = {}
    release = None
    messages = []
    assertions = []
    ended = False
    gate_line = re.compile(r"^GATING gate (\S+) passed (\d+) expected (\d+) shift (\d+) of (\d+) "
                           r"reset (\d+) powerup_x (\d+) last (-?\d+) errors (\d+)$")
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
        match = re.match(r"^GATING abort (.*)$", line)
        if match:
            fail(f"simulation aborted: {match.group(1)}")
        match = gate_line.match(line)
        if match:
            if match.group(1) in gates:
                fail(f"gate {match.group(1)} reported twice")
            gates[match.group(1)] = dict(zip(FIELDS, (int(field) for field in match.groups()[1:])))
            continue
        match = re.match(r"^GATING powerup_release (-?\d+)$", line)
        if match:
            release = int(match.group(1))
            continue
        match = re.match(r"^GATING check (\w+) (\d+)$", line)
        if match:
            checks[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^GATING error (.*)$", line)
        if match:
            messages.append(match.group(1))
            continue
        if re.match(r"^GATING (messages|edges) \d+$", line):
            continue
        if line == "GATING end":
            ended = True
            continue
        fail(f"unparsed simulation line: {line}")
    if not ended:
        fail("the simulation ended before its report")
    for name in GATES:
        if name not in gates:
            fail(f"report line for gate {name} is missing")
    for name in gates:
        if name not in GATES:
            fail(f"report line for unknown gate {name}")
    for name in CHECKS:
        if name not in checks:
            fail(f"report line for check {name} is missing")
    if release is None or release < 0:
        fail("report line for the power-up release edge is missing")
    return gates, checks, release, messages, assertions


def main():
    parser = argparse.ArgumentParser(description="Clock gate edge count simulation of uaru_dbf")
    parser.add_argument("--root", default=ROOT, help="project root holding design.json")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ first")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gating"))
    parser.add_argument("--timeout", type=int, default=300, help="simulation limit in seconds")
    parser.add_argument("--strict-powerup", action="store_true",
                        help="judge X edges after the first three power-up edges as errors")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    if not os.path.isfile(BENCH):
        fail(f"{BENCH} is missing")
    os.makedirs(args.work, exist_ok=True)

    root = args.root
    if args.patch:
        if not os.path.isfile(args.patch):
            fail(f"{args.patch} is missing")
        root = patched_copy(args.root, args.patch, args.work)
    source = f"RTL in {root}" + (f" with {args.patch}" if args.patch else "")
    files = [BENCH] + rtl_files(root) + cell_models(platform) + sram_models(args.root)

    # Build
    binary = os.path.abspath(os.path.join(args.work, "gating.vvp"))
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-o", binary, "-s", TOP] + files
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(args.work, "compile.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout + result.stderr)
        fail("iverilog could not build the simulation")

    # Run
    start = time.monotonic()
    try:
        plusargs = ["+strict_powerup"] if args.strict_powerup else []
        result = subprocess.run(["vvp", "-n", binary] + plusargs, cwd=args.work, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran longer than {args.timeout} s")
    elapsed = time.monotonic() - start
    output = result.stdout + result.stderr
    open(os.path.join(args.work, "gating.log"), "w").write(output)
    if result.returncode != 0:
        print(output)
        fail("simulation stopped with an error")
    gates, checks, release, messages, assertions = read_report(output)

    # Gate table
    print(f"Clock gate edges of {source}")
    allowance = "the first three edges" if args.strict_powerup else "the power-up reset window"
    print(f"Power-up reset released at clk_bs edge {release}, X edges let off in {allowance}")
    print(f"{'Gate':<26}{'Passed':>8}{'Expected':>10}{'Shift':>10}{'Reset':>7}"
          f"{'Power-up X':>12}{'Last X':>8}{'Errors':>8}")
    problems = []
    for name in GATES:
        gate = gates[name]
        shift = f"{gate['shift']}/{gate['shift_edges']}"
        last = gate["powerup_last"] if gate["powerup_x"] else "-"
        print(f"{name:<26}{gate['passed']:>8}{gate['expected']:>10}{shift:>10}{gate['reset']:>7}"
              f"{gate['powerup_x']:>12}{last:>8}{gate['errors']:>8}")
        if gate["passed"] != gate["expected"]:
            problems.append(f"{name} passed {gate['passed']} edges, expected {gate['expected']}")
        if gate["errors"]:
            problems.append(f"{name} failed {gate['errors']} edge checks")
        if gate["reset"]:
            problems.append(f"{name} passed {gate['reset']} edges in or right after a reset")
        if gate["shift_edges"] == 0 or gate["shift"] != gate["shift_edges"]:
            problems.append(f"{name} passed {gate['shift']} of {gate['shift_edges']} shift edges")
        if gate["expected"] <= gate["shift_edges"]:
            problems.append(f"{name} was never opened by an access")

    # Checks
    print(f"{'Check':<26}{'Errors':>8}")
    for name in CHECKS:
        print(f"{name:<26}{checks[name]:>8}")
        if checks[name]:
            problems.append(f"check {name} failed {checks[name]} times")
    print(f"{'RTL assertions failed':<26}{len(assertions):>8}")
    for place, moment in assertions[:10]:
        print(f"  {place} at {moment} fs")
    if assertions:
        problems.append(f"{len(assertions)} RTL assertions failed")
    print(f"Simulation time {elapsed:.1f} s")

    if problems:
        for line in messages:
            print(f"  {line}")
        fail("; ".join(problems))
    print("PASS: every clock gate passed exactly the edges of its accesses and of scan shift")


if __name__ == "__main__":
    main()
