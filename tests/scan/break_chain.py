#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Deliberate bad inputs for scan_shift.py
# ============================================================================

# Copies a gate netlist and ties the SI pin of the first scan flop to 0, so
# that the chain through it no longer shifts. With --gate it ties the
# test_mode input of the first scan_out gate to 1 instead, so that the port
# follows its chain in functional mode. scan_shift.py must fail on either.

import argparse
import re
import sys

TARGETS = {
    "chain": (r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\(", "SI", "1'b0", "scan flop"),
    "gate": (r"\bAND2x\d_ASAP7_75t_\w+\s+(scan_out_gate_\w+)\s*\(", "B", "1'b1", "scan_out gate"),
}


def main():
    parser = argparse.ArgumentParser(description="Bad netlists for scan_shift.py")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--gate", action="store_true", help="open a scan_out gate instead")
    args = parser.parse_args()

    cell, pin_name, value, what = TARGETS["gate" if args.gate else "chain"]
    text = open(args.netlist).read()
    for match in re.finditer(cell, text):
        end = text.find(");", match.end())
        body = text[match.end():end]
        pin = re.search(r"\." + pin_name + r"\(([^()]*)\)", body)
        if not pin:
            continue
        start = match.end() + pin.start(1)
        text = text[:start] + value + text[match.end() + pin.end(1):]
        open(args.out, "w").write(text)
        print(f"break_chain: {pin_name} of {match.group(1)} ({pin.group(1).strip()}) tied to {value}")
        return
    print(f"FAIL: no {what} with a {pin_name} pin found")
    sys.exit(1)


if __name__ == "__main__":
    main()
