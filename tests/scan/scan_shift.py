#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 10
PAD = 8

STATIC_HIGH = {"test_mode", "scan_en", "rst_n", "presetn"}
MODE_PORT = "test_mode"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    unscanned = []
    declared = None
    pattern = re.compile(
        r"chain (\d+) in (\w+)\[(\d+)\] out (\w+)\[(\d+)\] flops (\d+) lockups (\d+) "
        r"invert ([01]) falling (\d+) domains (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#") or line.startswith("design "):
                continue
            if line.startswith("chains "):
                declared = int(line.split()[1])
                continue
            if line.startswith("unscanned "):
                unscanned.append(line.split()[1])
                continue
            if line.startswith(("  flop ", "  lockup ", "  gate ")):
                if not chains:
                    fail(f"{path}:{number}: element before the first chain")
                chains[-1]["elements"] += line.startswith("  flop ")
                if line.startswith("  gate "):
                    fields = line.split()
                    if len(fields) != 4 or fields[3] != MODE_PORT:
                        fail(f"{path}:{number}: scan_out gate not on {MODE_PORT}: {line}")
                    chains[-1]["gate"] = fields[1]
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unreadable line: {line}")
            chains.append({
                "index": int(match.group(1)),
                "in": (match.group(2), int(match.group(3))),
                "out": (match.group(4), int(match.group(5))),
                "flops": int(match.group(6)),
                "invert": int(match.group(8)),
                "domains": match.group(10),
                "elements": 0,
                "gate": None,
            })
    if declared is None or declared != len(chains) or not chains:
        fail(f"{path}: declares {declared} chains and lists {len(chains)}")
    for chain in chains:
        if chain["elements"] != chain["flops"]:
            fail(f"{path}: chain {chain['index']} lists {chain['elements']} flops, "
                 f"its header says {chain['flops']}")
        if chain["invert"] != chain["flops"] % 2:
            fail(f"{path}: chain {chain['index']} inversion does not match its length")
        if chain["gate"] is None:
            fail(f"{path}: chain {chain['index']} lists no scan_out gate")
    return chains, unscanned


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"{netlist}: module {top} not found")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        fail(f"{netlist}: no ports found in {top}")
    return text, ports


def lef_stub(lef_paths, name):
    for path in lef_paths:
        text = open(path).read()
        match = re.search(r"^MACRO\s+" + re.escape(name) + r"\s*$(.*?)^END\s+" + re.escape(name),
                          text, re.M | re.S)
        if not match:
            continue
        buses = {}
        for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*$.*?DIRECTION\s+(\w+)",
                                         match.group(1), re.M | re.S):
            base, _, bit = pin.partition("[")
            index = int(bit.rstrip("]")) if bit else None
            entry = buses.setdefault(base, [direction.lower(), -1])
            if index is not None:
                entry[1] = max(entry[1], index)
        lines = [f"module {name} ({', '.join(buses)});"]
        for base, (direction, top_bit) in buses.items():
            width = f"[{top_bit}:0] " if top_bit >= 0 else ""
            lines.append(f"  {direction} {width}{base};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"
    return None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build_models(work, netlist_text, platform, lef_paths, extra_models):
    stdcell = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        fail(f"cell models missing in {stdcell}")

    # Flop and latch outputs get 10 ps, so that a leaf clocked a few buffers
    # later in the zero-delay tree still samples the old value.
    files = []
    delayed = 0
    for source in sources:
        text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);",
                              open(source).read())
        delayed += count
        target = os.path.join(work, os.path.basename(source))
        open(target, "w").write(text)
        files.append(target)
    if delayed == 0:
        fail(f"no flop or latch output found to delay in {stdcell}")

    defined = set()
    for path in files + list(extra_models):
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist_text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}

    stubs = []
    for name in sorted(used - defined):
        if re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$", name):
            stubs.append(f"module {name};\nendmodule\n")
            continue
        stub = lef_stub(lef_paths, name)
        if stub is None:
            fail(f"no model, stub or LEF for cell {name}")
        stubs.append(stub)
    stub_path = os.path.join(work, "stubs.v")
    open(stub_path, "w").write("".join(stubs))
    return files + list(extra_models) + [stub_path]


def write_bench(work, top, ports, scan_in, scan_out, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        bus = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {bus}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append(f"  reg [{ports[scan_in][1] - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle, log;")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name == scan_in:
            continue
        value = "1'b1" if name in STATIC_HIGH else f"{width}'d0"
        lines.append(f"    {name} = {value};")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append('    log = $fopen("response.txt");')
    lines.append(f"    {scan_in} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    # Sample and drive a quarter period ahead of the rising edge
    lines.append(f"      #{PERIOD_NS / 4};")
    lines.append(f'      $fdisplay(log, "%b", {scan_out});')
    lines.append(f"      {scan_in} = stimulus[cycle];")
    lines.append(f"      #{PERIOD_NS * 3 / 4};")
    lines.append("    end")
    # Functional mode: the scan_out gates must hold every port low
    lines.append(f"    {MODE_PORT} = 1'b0;")
    lines.append(f"    #{PERIOD_NS};")
    lines.append(f'    $fdisplay(log, "%b", {scan_out});')
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append(f"  always #{PERIOD_NS // 2} clk_bs = ~clk_bs;")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def judge(chain, stream, response):
    length = chain["flops"]
    bit = chain["out"][1]
    seen = [row[len(row) - 1 - bit] for row in response]
    expected = [str(int(value) ^ chain["invert"]) for value in stream]
    window = range(length, len(stream))
    wrong = [k for k in window if seen[k] != expected[k - length]]
    if not wrong:
        return None

    # At least half the stream must agree before a length is named
    for delay in range(0, len(stream) // 2 + 1):
        for invert in (chain["invert"], 1 - chain["invert"]):
            if all(seen[k] == str(int(stream[k - delay]) ^ invert)
                   for k in range(max(delay, length), len(stream))):
                polarity = "inverted" if invert else "not inverted"
                return f"shifts {delay} cycles, {polarity}, expected {length}"
    unknown = sum(seen[k] not in "01" for k in window)
    if unknown:
        return f"{unknown} unknown bits at scan_out[{bit}]"
    values = {seen[k] for k in window}
    if len(values) == 1:
        return f"scan_out[{bit}] stuck at {values.pop()}"
    return f"{len(wrong)} of {len(window)} bits wrong, no length or polarity fits"


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="uaru_dbf")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--model", action="append", default=[], help="extra Verilog model")
    parser.add_argument("--lef", action="append", default=[], help="LEF for black-box macros")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.model + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    lef_paths = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))

    chains, unscanned = read_chains(args.chains)
    text, ports = read_ports(args.netlist, args.top)
    scan_in, scan_out = chains[0]["in"][0], chains[0]["out"][0]
    for name in (scan_in, scan_out, "clk_bs", MODE_PORT):
        if name not in ports:
            fail(f"{args.netlist}: port {name} is missing")
    width = ports[scan_in][1]
    used_bits = sorted(chain["in"][1] for chain in chains)
    if used_bits != sorted(chain["out"][1] for chain in chains) or len(set(used_bits)) != width:
        fail(f"chains cover scan_in bits {used_bits}, the netlist has {width}")

    # Every kit cell is simulated from the RVT model of the same cell
    os.makedirs(args.work, exist_ok=True)
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    netlist = os.path.join(args.work, "netlist.v")
    open(netlist, "w").write(text)
    models = build_models(args.work, text, platform, lef_paths, args.model)

    # Zeros, ones and a random pattern, then enough cycles to flush the last
    # one. A last fill leaves every scan_out at 1, so that the functional
    # sample can only read 0 through the gates.
    longest = max(chain["flops"] for chain in chains)
    segment = longest + PAD
    cycles = 5 * segment
    generator = random.Random(args.seed)
    streams = {}
    for chain in chains:
        streams[chain["in"][1]] = ("0" * segment + "1" * segment +
                                   "".join(generator.choice("01") for _ in range(2 * segment)) +
                                   str(1 ^ chain["invert"]) * segment)
    with open(os.path.join(args.work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[bit][cycle] if bit in streams else "0"
                                 for bit in reversed(range(width))) + "\n")

    response_path = os.path.join(args.work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    bench = write_bench(args.work, args.top, ports, scan_in, scan_out, cycles)
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-o", binary, "-s", "scan_shift_tb", bench, netlist] + models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not build the simulation")
    try:
        result = subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=args.work,
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran longer than {args.timeout} s")
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("simulation stopped with an error")

    if not os.path.isfile(response_path):
        fail("the simulation wrote no response")
    response = [line.strip() for line in open(response_path) if line.strip()]
    if len(response) != cycles + 1 or any(len(row) != width for row in response):
        fail(f"response has {len(response)} rows, expected {cycles + 1} of {width} bits")
    functional = response.pop()

    failures = 0
    for chain in sorted(chains, key=lambda item: item["index"]):
        verdict = judge(chain, streams[chain["in"][1]], response)
        state = "ok" if verdict is None else "FAIL"
        print(f"chain {chain['index']:2d}  {chain['flops']:5d} flops  "
              f"invert {chain['invert']}  {chain['domains']:<24s} {state}"
              + ("" if verdict is None else f"  {verdict}"))
        failures += verdict is not None
    held = functional == "0" * width
    print(f"{MODE_PORT} 0: scan_out {functional}, " + ("held low" if held else "FAIL, not held low"))
    print(f"{len(unscanned)} flops listed off the chains")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift")
    if not held:
        fail(f"scan_out is not held low with {MODE_PORT} at 0")
    print(f"PASS: {len(chains)} chains shift zeros, ones and a random pattern, "
          f"and scan_out is low in functional mode")


if __name__ == "__main__":
    main()
