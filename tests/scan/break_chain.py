#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Deliberate bad input for scan_shift.py: one scan input tied low
# ============================================================================

# Copies a gate netlist and ties the SI pin of the first scan flop to 0, so
# that the chain through it no longer shifts. scan_shift.py must fail on it.

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: break_chain.py NETLIST OUT")
        sys.exit(1)
    text = open(sys.argv[1]).read()
    cell = re.compile(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\(")
    for match in cell.finditer(text):
        end = text.find(");", match.end())
        body = text[match.end():end]
        pin = re.search(r"\.SI\(([^()]*)\)", body)
        if not pin:
            continue
        start = match.end() + pin.start(1)
        text = text[:start] + "1'b0" + text[match.end() + pin.end(1):]
        open(sys.argv[2], "w").write(text)
        print(f"break_chain: SI of {match.group(1)} ({pin.group(1).strip()}) tied to 0")
        return
    print("FAIL: no scan flop with an SI pin found")
    sys.exit(1)


if __name__ == "__main__":
    main()
