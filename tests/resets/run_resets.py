#!/usr/bin/env python3
# ============================================================================
# run_resets.py
# Directed reset and crossing simulations of uaru_dbf
# ============================================================================

import argparse
import concurrent.futures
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
BENCH = os.path.join(HERE, "resets_tb.sv")
TOP = "resets_tb"

CASES = ["crossing_reset", "valid_hold", "preset_hold", "powerup_valid"]
CROSSING_KINDS = ["table_read", "cap_start", "cap_read", "pending", "code_err", "table_write"]
READ_KINDS = ("table_read", "cap_read")

# The two TABLE_WRITE runs start pclk half a clk_bs period apart (ps), and
# the second shifts every fall offset by a quarter step
WRITE_RUNS = [(1300, []), (1717, ["+shifted"])]
POWERUP_STATES = list(range(8))

# Either reply is allowed when rst_n falls within this many pclk cycles of
# the completing edge
EITHER_REPLY = 3.0




# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, case, label, n1, plusargs):
        self.case = case
        self.label = label
        self.n1 = n1
        self.plusargs = plusargs
        self.lines = []
        self.trouble = []
        self.seconds = 0.0


def plan(cases):
    runs = []
    if "crossing_reset" in cases:
        for kind in CROSSING_KINDS[:-1]:
            runs.append(Run("crossing_reset", kind, 7, [f"+kind={kind}"]))
        for phase, extra in WRITE_RUNS:
            runs.append(Run("crossing_reset", f"table_write_{phase}", 7,
                            ["+kind=table_write", f"+pclk_start_ps={phase}"] + extra))
    if "valid_hold" in cases:
        for n1 in (7, 15):
            runs.append(Run("valid_hold", f"n1_{n1}", n1, []))
    if "preset_hold" in cases:
        for kind in ("read", "start"):
            runs.append(Run("preset_hold", kind, 7, [f"+kind={kind}"]))
    if "powerup_valid" in cases:
        for state in POWERUP_STATES:
            runs.append(Run("powerup_valid", f"state_{state}", 7, [f"+state={state}"]))
    for run in runs:
        run.plusargs = [f"+case={run.case}"] + run.plusargs
    return runs


def build(n1, files, work):
    binary = os.path.abspath(os.path.join(work, f"resets_n{n1}.vvp"))
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", f"-P{TOP}.N1={n1}", "-o", binary, "-s", TOP] + files
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(work, f"compile_n{n1}.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout + result.stderr)
        fail(f"iverilog could not build the simulation with N1 = {n1}")
    return binary


def simulate(run, binary, work, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", binary] + run.plusargs, cwd=work,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        run.trouble.append(f"simulation ran longer than {timeout} s")
        run.seconds = time.monotonic() - start
        return run
    run.seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    open(os.path.join(work, f"{run.case}_{run.label}.log"), "w").write(output)
    if result.returncode != 0:
        run.trouble.append(f"simulation stopped with status {result.returncode}")
    read_report(run, output)
    return run


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

PATTERNS = {
    "trial": re.compile(r"^RESETS trial (\d+) offset (-?[\d.]+) setup ([\d.]+) fall ([\d.]+) "
                        r"complete ([\d.]+) waits (\d+) timeout ([01]) error (\S) data (\S+) "
                        r"expect (\S+) written (\S+)$"),
    "period": re.compile(r"^RESETS pclk period ([\d.]+) start ([\d.]+)$"),
    "valid": re.compile(r"^RESETS valid strobes (\d+) first_index (-?\d+) launch (-?\d+) "
                        r"drops (\d+) expect (\d+)$"),
    "read": re.compile(r"^RESETS preset read waits (\d+) timeout ([01]) complete ([\d.]+) "
                       r"train_end ([\d.]+) error (\S) data (\S+) reference (\S+) stale (\S+)$"),
    "start": re.compile(r"^RESETS preset start waits (\d+) timeout ([01]) complete ([\d.]+) "
                        r"train_end ([\d.]+) error (\S) status_after (\S+) running ([01]) done ([01])$"),
    "powerup": re.compile(r"^RESETS powerup state (\d+) reset_rises (\d+) reset_zero (\d+) "
                          r"first_rise (-?\d+) first_sampled (\S) bad (\d+) first_bad (-?\d+) "
                          r"launch (-?\d+) expect_launch (\d+)$"),
}


def read_report(run, output):
    ended = False
    for line in output.splitlines():
        if not line.strip():
            continue
        if re.match(r"^\S+:\d+: \$finish called at \d+", line):
            continue
        match = re.match(r"^ERROR: (\S+:\d+):", line)
        if match:
            run.trouble.append(f"RTL assertion {os.path.basename(match.group(1))}")
            continue
        match = re.match(r"^\s+Time: (\d+)\s+Scope: \S+$", line)
        if match and run.trouble and run.trouble[-1].startswith("RTL assertion"):
            run.trouble[-1] += f" failed at {int(match.group(1)) / 1e6:.3f} ns"
            continue
        if line.startswith("RESETS run "):
            continue
        match = re.match(r"^RESETS error (.*)$", line)
        if match:
            run.trouble.append(f"bench: {match.group(1)}")
            continue
        match = re.match(r"^RESETS end (\d+)$", line)
        if match:
            ended = True
            continue
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                run.lines.append((kind, match.groups()))
                break
        else:
            run.trouble.append(f"unparsed simulation line: {line}")
    if not ended:
        run.trouble.append("the simulation ended before its report")


def lines_of(run, kind):
    return [fields for name, fields in run.lines if name == kind]


def cycles(value):
    return f"{value:.3f}"


# ----------------------------------------------------------------------------
# Case: crossing access cut by rst_n
# ----------------------------------------------------------------------------

def judge_crossing(runs):
    problems = []
    rows = []
    window = {}
    count = 0
    late = []
    latest_clean = None
    for run in runs:
        kind = "table_write" if run.label.startswith("table_write") else run.label
        periods = lines_of(run, "period")
        trials = lines_of(run, "trial")
        if not periods or not trials:
            problems.append(f"{run.label}: no trial reported")
            continue
        period = float(periods[0][0])
        kind_late = 0
        kind_latest = None
        for fields in trials:
            offset, fall, complete = float(fields[1]), float(fields[3]), float(fields[4])
            timeout, error, data, expect, written = fields[6], fields[7], fields[8], fields[9], fields[10]
            before = (complete - fall) / period
            count += 1
            wrong = []
            if timeout == "1":
                wrong.append("no pready")
            if error not in "01":
                wrong.append(f"pslverr {error}")
            if before > EITHER_REPLY and error != "1":
                wrong.append(f"pslverr {error}")
            if error == "1" and kind in READ_KINDS and data != "00000000":
                wrong.append(f"refused read returned {data}")
            if error == "0" and kind == "table_read" and data != expect:
                wrong.append(f"read {data}, table holds {expect}")
            if kind == "table_write":
                if written not in ("0", "1"):
                    wrong.append(f"row read back {written}")
                elif error == "0" and written == "0":
                    wrong.append("acknowledged but row not written")
                elif error in "01":
                    window.setdefault((error, written), []).append((before, offset))
            if wrong:
                kind_late += 1
                late.append((before, kind, ", ".join(wrong), data))
            elif error == "0" and (kind_latest is None or before > kind_latest):
                kind_latest = before
        if kind_latest is not None and (latest_clean is None or kind_latest > latest_clean):
            latest_clean = kind_latest
        rows.append((run.label, len(trials), kind_late, kind_latest))

    print(f"  {'Access':<22}{'Trials':>8}{'Wrong':>8}{'Latest pslverr 0':>20}")
    for label, trials, wrong, latest in rows:
        latest_text = cycles(latest) if latest is not None else "-"
        print(f"  {label:<22}{trials:>8}{wrong:>8}{latest_text:>20}")

    if late:
        late.sort()
        before, kind, wrong, data = late[0]
        problems.append(f"{len(late)} of {count} accesses ended wrongly, "
                        f"e.g. {kind} completing {cycles(before)} pclk cycles after rst_n fell: "
                        f"{wrong} (prdata {data})")
    figure = (f"{count} accesses, none wrong, latest pslverr = 0 completion "
              f"{cycles(latest_clean)} pclk cycles after rst_n fell"
              if latest_clean is not None else f"{count} accesses, none completed with pslverr = 0")
    return problems, figure, window


def print_window(window):
    names = {("0", "1"): "pslverr 0, row written", ("1", "1"): "pslverr 1, row written",
             ("1", "0"): "pslverr 1, row not written"}
    print("  TABLE_WRITE outcome by rst_n fall, in pclk cycles before the completing edge "
          "and after the setup edge")
    print(f"  {'Outcome':<30}{'Trials':>8}{'Before from':>13}{'to':>8}{'After from':>13}{'to':>8}")
    for key, name in names.items():
        values = window.get(key, [])
        if values:
            before = [value[0] for value in values]
            after = [value[1] for value in values]
            print(f"  {name:<30}{len(values):>8}{cycles(min(before)):>13}{cycles(max(before)):>8}"
                  f"{cycles(min(after)):>13}{cycles(max(after)):>8}")
        else:
            print(f"  {name:<30}{0:>8}{'-':>13}{'-':>8}{'-':>13}{'-':>8}")
    values = window.get(("1", "1"), [])
    if values:
        before = [value[0] for value in values]
        print(f"  pslverr = 1 with the row written: rst_n fell {cycles(min(before))} to "
              f"{cycles(max(before))} pclk cycles before the completing edge")
    else:
        print("  pslverr = 1 never came with the row written")


# ----------------------------------------------------------------------------
# Other cases
# ----------------------------------------------------------------------------

def judge_valid(runs):
    problems = []
    figures = []
    for run in runs:
        results = lines_of(run, "valid")
        if len(results) != 2:
            problems.append(f"{run.label}: {len(results)} of 2 report lines")
            continue
        for strobes, index, launch, drops, expect in results:
            text = (f"N1 = {run.n1}, {strobes} strobes: first 1 on clk_d4 edge {index} after F "
                    f"(F+{launch}), expected {expect}")
            print(f"  {text}")
            if index != expect:
                problems.append(text)
            if drops != "0":
                problems.append(f"N1 = {run.n1}, {strobes} strobes: beam_valid fell {drops} times after rising")
            if strobes != "0":
                figures.append(f"N1 = {run.n1}: edge {index} of {expect}")
    return problems, ", ".join(figures)


def judge_preset(runs):
    problems = []
    figures = []
    for run in runs:
        results = lines_of(run, run.label)
        if len(results) != 1:
            problems.append(f"{run.label}: {len(results)} of 1 report lines")
            continue
        fields = results[0]
        waits, timeout, complete, train_end, error = fields[:5]
        after = float(complete) - float(train_end)
        text = f"{run.label}: {waits} wait states, completes {after:+.1f} ns from the train's end, pslverr {error}"
        wrong = []
        if timeout == "1":
            wrong.append("no pready")
        if error != "0":
            wrong.append(f"pslverr {error}")
        if after <= 0.0:
            wrong.append("completed while clk_d4 was held")
        if run.label == "read":
            data, reference, stale = fields[5:]
            text += f", word {data}, later read {reference}, earlier word {stale}"
            if data != reference:
                wrong.append(f"word {data}, not {reference}")
            if reference == stale or "x" in reference.lower():
                wrong.append("the bench cannot tell the right word from the earlier one")
        else:
            status, running, done = fields[5:]
            text += f", STATUS {status} after it, capture running {running}, done later {done}"
            if running != "1":
                wrong.append("the capture never started")
            if done != "1":
                wrong.append("the capture never finished")
        print(f"  {text}")
        figures.append(f"{run.label} {waits} waits at {after:+.1f} ns")
        if wrong:
            problems.append(f"{run.label}: {', '.join(wrong)}")
    return problems, ", ".join(figures)


def judge_powerup(runs):
    problems = []
    worst = None
    for run in runs:
        results = lines_of(run, "powerup")
        if len(results) != 1:
            problems.append(f"{run.label}: {len(results)} of 1 report lines")
            continue
        state, rises, zero, first, sampled, bad, first_bad, launch, expect = results[0]
        text = (f"state {state}: {rises} clk_d4_out rises in reset ({zero} sample 0), "
                f"R+{first} samples {sampled}, {bad} samples not 0 before y2[r0], "
                f"first 1 launched at F+{launch}")
        print(f"  {text}")
        wrong = []
        if zero == "0":
            wrong.append("no clk_d4_out rise in reset samples beam_valid = 0")
        if bad != "0":
            wrong.append(f"beam_valid not 0 at R+{first_bad}")
        if launch != expect:
            wrong.append(f"first 1 at F+{launch}, not F+{expect}")
        if wrong:
            problems.append(f"state {state}: {', '.join(wrong)}")
        if worst is None or int(bad) > int(worst[1]):
            worst = (state, bad, first, sampled)
    figure = ""
    if worst is not None:
        figure = f"clk_d4_out edge at R+{worst[2]} samples {worst[3]} (state {worst[0]})"
    return problems, figure


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Directed reset and crossing simulations of uaru_dbf")
    parser.add_argument("--root", default=ROOT, help="project root holding design.json")
    parser.add_argument("--work", help="build folder, build/resets under the root by default")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--case", choices=CASES, help="run this case only")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1),
                        help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=300, help="limit per simulation in seconds")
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
    work = os.path.abspath(args.work or os.path.join(args.root, "build", "resets"))
    os.makedirs(work, exist_ok=True)

    root = args.root
    if args.patch:
        if not os.path.isfile(args.patch):
            fail(f"{args.patch} is missing")
        root = patched_copy(args.root, args.patch, work)
    source = f"RTL in {root}" + (f" with {args.patch}" if args.patch else "")
    files = [BENCH] + rtl_files(root) + cell_models(platform) + sram_models(args.root)
    cases = [args.case] if args.case else CASES
    runs = plan(cases)

    # Build and run
    start = time.monotonic()
    widths = sorted({run.n1 for run in runs})
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(widths)) as pool:
        binaries = dict(zip(widths, pool.map(lambda n1: build(n1, files, work), widths)))
    order = sorted(runs, key=lambda run: run.case != "crossing_reset")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(lambda run: simulate(run, binaries[run.n1], work, args.timeout), order))
    elapsed = time.monotonic() - start

    # Verdicts
    print(f"Reset and crossing cases of {source}")
    judges = {"crossing_reset": judge_crossing, "valid_hold": judge_valid,
              "preset_hold": judge_preset, "powerup_valid": judge_powerup}
    failed = []
    for case in cases:
        case_runs = [run for run in runs if run.case == case]
        print(f"{case}")
        result = judges[case](case_runs)
        problems, figure = result[0], result[1]
        if case == "crossing_reset":
            print_window(result[2])
        for run in case_runs:
            for trouble in run.trouble[:5]:
                problems.append(f"{run.label}: {trouble}")
        if problems:
            failed.append(case)
            print(f"FAIL {case}: {problems[0]}")
            for line in problems[1:8]:
                print(f"  {line}")
        else:
            print(f"PASS {case}: {figure}")

    slowest = max(runs, key=lambda run: run.seconds)
    print(f"{len(runs)} simulations in {elapsed:.1f} s, longest {slowest.case} {slowest.label} "
          f"{slowest.seconds:.1f} s")
    if failed:
        fail(f"{len(failed)} of {len(cases)} cases failed: {', '.join(failed)}")
    print(f"PASS: {len(cases)} of {len(cases)} cases")


if __name__ == "__main__":
    main()
