#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power split by clock, unit and Vt
# ============================================================================

import argparse
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "workload_ns")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The clock-pin energy tables are read at this slew. They are nearly flat
# below 40 ps, and the TT leaf slews of this design are well under that.
NOMINAL_SLEW_PS = 20.0

# Sums are compared with the report to this fraction, so that a file cut at
# a line boundary still fails.
SUM_TOLERANCE = 1e-4

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(place|wire|rebuffer|split|load_slew)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
UNIT_GROUPS = ((re.compile(r"^u_hb1_"), "u_hb1_*"), (re.compile(r"^u_hb2_"), "u_hb2_*"))

# Names only label the tree's buffers once the trace has found them
TREE_KINDS = (("delay padding", re.compile(r"_delay_\d+")),
              ("dummy loads", re.compile(r"^clkload\d+$")),
              ("SRAM clock buffers", re.compile(r"_clk_buf$")),
              ("leaf buffers", re.compile(r"^clkbuf_leaf_")),
              ("trunk and root buffers", re.compile(r"(root|trunk|_tree|_pin)(_\d+)?_buf$")),
              ("branch buffers", re.compile(r"^clkbuf_")),
              ("other tree cells", re.compile(r"")))

# Yosys cell type at the end of a register's name, e.g. $_DFFE_PP_ or
# $_SDFFCE_PN0P_; a type ending in E loads only on its enable.
YOSYS_TYPE = re.compile(r"\$_([A-Z]+)_[A-Z0-9]*_?$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return path


# ----------------------------------------------------------------------------
# Sign-off report and instance table
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        with open(need_file(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no 'figures' section")
    for key in REPORT_FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figures has no number '{key}'")
    return report.get("name", "?"), figures


def read_instances(path, figures):
    rows = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{line_number}: {len(fields)} fields, expected 6: {line.strip()[:80]}")
            name, cell = fields[0], fields[1]
            try:
                watts = [float(text) for text in fields[2:]]
            except ValueError:
                fail(f"{path}:{line_number}: unreadable number: {line.strip()[:80]}")
            if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in watts):
                fail(f"{path}:{line_number}: empty name or bad power: {line.strip()[:80]}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(watts[3], 1e-12):
                fail(f"{path}:{line_number}: total is not internal + switching + leakage")
            if name in rows:
                fail(f"{path}:{line_number}: instance {name} listed twice")
            rows[name] = (cell, *watts)
    if not rows:
        fail(f"{path}: no instance rows")

    for column, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        total = 1e3 * sum(row[column] for row in rows.values())
        if abs(total - figures[key]) > SUM_TOLERANCE * figures[key] + 1e-9:
            fail(f"{path}: rows add up to {total:.6f} mW, the report's {key} is {figures[key]:.6f} mW "
                 f"(file cut short or from another run)")
    return rows


def read_macro_mw(path):
    try:
        with open(need_file(path), "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        fail(f"{path}: no [power] macro_mw")
    return stated


def read_library_list(path):
    text = open(need_file(path)).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no 'set ::so::libs' line")
    return re.findall(r'"([^"]+)"', match.group(1))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def parse_expression(text):
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unknown symbol in '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        if peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        else:
            word = take()
            if word is None or not re.match(r"\w+$", word):
                raise ValueError(f"bad term in '{text}'")
            node = ("const", int(word)) if word in ("0", "1") else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"trailing symbols in '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def probability(tree, duty):
    kind = tree[0]
    if kind == "pin":
        return duty(tree[1])
    if kind == "const":
        return float(tree[1])
    if kind == "not":
        return 1.0 - probability(tree[1], duty)
    left, right = probability(tree[1], duty), probability(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.function = {}
        self.powers = defaultdict(list)
        self.kind = "logic"
        self.active_low = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def unit_value(text, units):
    match = re.match(r"\s*([\d.]+)\s*([a-zA-Z]+)", text)
    if not match or match.group(2).lower() not in units:
        return None
    return float(match.group(1)) * units[match.group(2).lower()]


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group = re.compile(r"^(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    time_unit, load_unit, volt_unit = 1e-9, 1e-12, 1.0
    stack = []
    cell = pin = power = table = None
    values_text = None
    in_comment = False
    with opener(need_file(path), "rt") as handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip()
            if in_comment:
                if "*/" not in line:
                    continue
                line, in_comment = line.split("*/", 1)[1].strip(), False
            if "/*" in line:
                head, _, rest = line.partition("/*")
                if "*/" in rest:
                    line = (head + rest.split("*/", 1)[1]).strip()
                else:
                    line, in_comment = head.strip(), True
            if values_text is not None:
                values_text += line
                if ");" in line:
                    table["values"] = [float(number) for number in re.findall(r"[-\d.eE+]+", values_text.split("(", 1)[1])]
                    values_text = None
                continue
            if not line or line.startswith('"'):
                continue

            # A statetable ends with its closing brace on the last row
            closing = line.count("}")
            if closing:
                for _ in range(closing):
                    if not stack:
                        fail(f"{path}:{line_number}: unbalanced '}}'")
                    kind = stack.pop()
                    if kind == "cell":
                        cells[cell.name] = cell
                        cell = None
                    elif kind in ("pin", "bus"):
                        pin = None
                    elif kind == "internal_power":
                        power = None
                    elif kind in ("rise_power", "fall_power"):
                        table = None
                continue

            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                elif cell is None:
                    pass
                elif kind in ("pin", "bus") and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch"):
                    cell.kind = kind
                elif kind == "memory":
                    cell.kind = "memory"
                elif kind == "internal_power" and pin in cell.clock_pins:
                    power = {"when": None}
                    cell.powers[pin].append(power)
                elif kind in ("rise_power", "fall_power") and power is not None:
                    table = power[kind] = {"index": None, "values": []}
                continue

            if line.startswith("values") and table is not None:
                values_text = line
                if ");" in line or line.endswith(")"):
                    table["values"] = [float(number) for number in re.findall(r"[-\d.eE+]+", line.split("(", 1)[1])]
                    values_text = None
                continue
            if line.startswith("index_1") and table is not None:
                table["index"] = [float(number) for number in re.findall(r"[-\d.eE+]+", line.split("(", 1)[1])]
                continue
            if line.startswith("capacitive_load_unit"):
                numbers = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", line)
                load_unit = float(numbers.group(1)) * {"ff": 1e-15, "pf": 1e-12}[numbers.group(2).lower()]
                continue

            match = attribute.match(line)
            if not match:
                continue
            key, value = match.groups()
            if key == "time_unit":
                time_unit = unit_value(value, {"ps": 1e-12, "ns": 1e-9})
            elif key == "voltage_unit":
                volt_unit = unit_value(value, {"v": 1.0, "mv": 1e-3})
            elif cell is None:
                continue
            elif key == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif key in ("clocked_on", "enable") and cell.kind in ("ff", "latch"):
                cell.active_low = value.strip().startswith("!") or value.strip().endswith("'")
            elif pin is None:
                continue
            elif key == "direction":
                cell.direction[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "function":
                cell.function[pin] = value
            elif key == "when" and power is not None:
                power["when"] = value

    if stack:
        fail(f"{path}: ends inside a '{stack[-1]}' group")
    if None in (time_unit, volt_unit):
        fail(f"{path}: unknown time or voltage unit")
    return time_unit, volt_unit * volt_unit * load_unit


def read_libraries(paths):
    cells = {}
    units = {}
    for path in paths:
        before = set(cells)
        time_unit, energy_unit = read_liberty(path, cells)
        for name in set(cells) - before:
            units[name] = (time_unit, energy_unit)
    for cell in cells.values():
        try:
            cell.trees = {pin: parse_expression(text) for pin, text in cell.function.items()}
            for powers in cell.powers.values():
                for power in powers:
                    power["tree"] = parse_expression(power["when"]) if power["when"] else None
        except ValueError as error:
            fail(f"Liberty cell {cell.name}: {error}")
    return cells, units


def table_value(table, slew):
    values, index = table["values"], table["index"]
    if len(values) == 1 or not index:
        return values[0]
    if len(index) != len(values):
        return None
    if slew <= index[0]:
        return values[0]
    for step in range(1, len(index)):
        if slew <= index[step] or step == len(index) - 1:
            low, high = index[step - 1], index[step]
            fraction = min((slew - low) / (high - low), 1.0)
            return values[step - 1] + fraction * (values[step] - values[step - 1])


# Joules per transition of a clock pin, summed as OpenSTA does: the mean of
# rise and fall of every group, VDD and VSS alike, weighted by its 'when'
# state from the pins' duty cycles.
def pin_energy(cell, pin, unit, duty):
    time_unit, energy_unit = unit
    slew = NOMINAL_SLEW_PS * 1e-12 / time_unit
    energy = 0.0
    for power in cell.powers.get(pin, []):
        levels = [table_value(power[edge], slew) for edge in ("rise_power", "fall_power") if edge in power]
        levels = [level for level in levels if level is not None]
        if not levels:
            continue
        weight = probability(power["tree"], duty) if power["tree"] else 1.0
        energy += sum(levels) / len(levels) * weight
    return energy * energy_unit


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()


def net_names(text, path):
    names = []
    for token in text.replace("{", " ").replace("}", " ").split(","):
        token = token.strip()
        if not token:
            continue
        if token.startswith("\\"):
            token = token[1:]
        if re.match(r"^\d+'[bhd]", token):
            names.append(None)
            continue
        if re.search(r"\s", token):
            fail(f"{path}: unparsed net '{token}'")
        names.append(token)
    return names


def read_netlist(path, cells):
    text = open(need_file(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = text.replace("endmodule", ";")
    netlist = Netlist()
    alias = {}
    instance = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module; give a flat netlist")
            continue
        if word in ("wire", "supply0", "supply1"):
            continue
        if word in ("input", "output", "inout"):
            match = re.match(r"^\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in match.group(3).replace(",", " ").split():
                name = name.lstrip("\\")
                bits = [name]
                if match.group(1) is not None:
                    high, low = int(match.group(1)), int(match.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (netlist.outputs if word == "output" else netlist.inputs).update(bits)
            continue
        if word == "assign":
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                fail(f"{path}: unparsed assign: {statement[:80]}")
            alias[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        cell_name, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if connection.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {name}")
        if name in netlist.cell:
            fail(f"{path}: instance {name} declared twice")
        netlist.cell[name] = cell_name
        netlist.pins[name] = {pin: net_names(nets, path) for pin, nets in connection.findall(body)}
    if modules != 1:
        fail(f"{path}: no module")

    def resolve(net):
        seen = 0
        while net in alias and seen < 64:
            net, seen = alias[net], seen + 1
        return net

    for name, pins in netlist.pins.items():
        library = cells.get(netlist.cell[name])
        if library is None:
            if PHYSICAL.match(netlist.cell[name]):
                continue
            fail(f"{path}: cell {netlist.cell[name]} of {name} is in no Liberty of the run")
        for pin, nets in pins.items():
            if pin not in library.direction:
                fail(f"{path}: {name} connects pin {pin}, which {library.name} does not have")
            nets[:] = [resolve(net) if net else None for net in nets]
            for net in nets:
                if net is None:
                    continue
                if library.direction[pin] == "output":
                    if net in netlist.driver:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    for port in netlist.inputs:
        netlist.driver[port] = (None, port)
    return netlist


# ----------------------------------------------------------------------------
# Constraints and activity
# ----------------------------------------------------------------------------

def read_constraints(path):
    text = open(need_file(path)).read().replace("\\\n", " ")
    clocks, generated, cases = {}, {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        objects = re.findall(r"\[get_(ports|pins)\s+\{?([^}\]]+)\}?\]\s*$", line)
        if words[0] == "create_clock" and objects and objects[0][0] == "ports":
            name = re.search(r"-name\s+(\S+)", line).group(1)
            period = float(re.search(r"-period\s+(\S+)", line).group(1))
            for port in objects[0][1].split():
                clocks[port] = (name, period)
        elif words[0] == "create_generated_clock" and objects and objects[0][0] == "pins":
            name = re.search(r"-name\s+(\S+)", line).group(1)
            divide = re.search(r"-divide_by\s+(\d+)", line)
            source = re.search(r"-source\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            for pin in objects[0][1].split():
                generated[pin] = (name, source.group(1).strip() if source else None,
                                  int(divide.group(1)) if divide else 1)
        elif words[0] == "set_case_analysis" and objects:
            value = int(words[1] in ("1", "one", "rising"))
            for target in objects[0][1].split():
                cases[(objects[0][0], target)] = value
    if not clocks:
        fail(f"{path}: no create_clock on a port")
    return clocks, generated, cases


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed activity line: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, name = line.split()
                groups[name] = group
    return groups


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Clock nets from the SDC's clock ports to the clock pins, through buffers,
# gates, muxes and dividers, with the case analysis applied
class ClockTrace:
    def __init__(self, netlist, cells, clocks, generated, cases):
        self.netlist, self.cells = netlist, cells
        self.hanging = set()
        self.constant = self.propagate_constants(cases)
        self.nets = self.trace(clocks)
        self.label = self.label_nets(clocks, generated)

    def library(self, name):
        return self.cells.get(self.netlist.cell[name])

    def net_of(self, name, pin):
        nets = self.netlist.pins[name].get(pin) or []
        return nets[0] if len(nets) == 1 else None

    # Constant output under the case analysis, or None
    def output_value(self, name, pin):
        cell = self.library(name)
        tree = cell.trees.get(pin)
        if tree is None:
            return None
        known, free = {}, []
        for input_pin in pins_of(tree):
            net = self.net_of(name, input_pin)
            if net in self.constant:
                known[input_pin] = self.constant[net]
            else:
                free.append(input_pin)
        if len(free) > 10:
            return None
        seen = set()
        for mask in range(1 << len(free)):
            values = dict(known)
            values.update({input_pin: (mask >> bit) & 1 for bit, input_pin in enumerate(free)})
            seen.add(evaluate(tree, values))
            if len(seen) > 1:
                return None
        return seen.pop()

    # Whether a logic arc is open under the constants, and if it inverts
    def passes(self, name, input_pin, output_pin):
        cell = self.library(name)
        tree = cell.trees.get(output_pin)
        if tree is None or input_pin not in pins_of(tree):
            return False, False
        free = [pin for pin in pins_of(tree) if pin != input_pin and self.net_of(name, pin) not in self.constant]
        known = {pin: self.constant[self.net_of(name, pin)] for pin in pins_of(tree)
                 if pin != input_pin and self.net_of(name, pin) in self.constant}
        for mask in range(1 << min(len(free), 10)):
            values = dict(known)
            values.update({pin: (mask >> bit) & 1 for bit, pin in enumerate(free)})
            low = evaluate(tree, {**values, input_pin: 0})
            high = evaluate(tree, {**values, input_pin: 1})
            if low != high:
                return True, high == 0
        return False, False

    def propagate_constants(self, cases):
        self.constant = {}
        for (kind, target), value in cases.items():
            if kind == "ports":
                self.constant[target] = value
            else:
                name, _, pin = target.rpartition("/")
                net = self.net_of(name, pin) if name in self.netlist.pins else None
                if net is not None:
                    self.constant[net] = value
        pending = list(self.constant)
        for name, cell_name in self.netlist.cell.items():
            cell = self.cells.get(cell_name)
            if cell and cell.kind == "logic" and not cell.inputs():
                for pin in cell.outputs():
                    net = self.net_of(name, pin)
                    value = self.output_value(name, pin)
                    if net is not None and value is not None:
                        self.constant[net] = value
                        pending.append(net)
        while pending:
            net = pending.pop()
            for name, _ in self.netlist.loads.get(net, []):
                cell = self.library(name)
                if cell is None or cell.kind != "logic":
                    continue
                for pin in cell.outputs():
                    out = self.net_of(name, pin)
                    if out is None or out in self.constant:
                        continue
                    value = self.output_value(name, pin)
                    if value is not None:
                        self.constant[out] = value
                        pending.append(out)
        return self.constant

    def is_sink(self, name, pin):
        cell = self.library(name)
        return cell is not None and cell.kind in ("ff", "latch", "memory") and pin in cell.clock_pins

    def arcs(self, name, input_pin):
        cell = self.library(name)
        if cell is None or cell.kind == "memory":
            return []
        if cell.kind in ("gate", "ff", "latch"):
            if input_pin not in cell.clock_pins:
                return []
            return [(pin, False) for pin in cell.outputs()]
        found = []
        for pin in cell.outputs():
            passes, inverts = self.passes(name, input_pin, pin)
            if passes:
                found.append((pin, inverts))
        return found

    def trace(self, clocks):
        netlist = self.netlist

        # Back from every clock pin
        backward = set()
        pending = [net for net, loads in netlist.loads.items()
                   if any(self.is_sink(name, pin) for name, pin in loads)]
        while pending:
            net = pending.pop()
            if net in backward or net in self.constant:
                continue
            backward.add(net)
            name, output_pin = netlist.driver.get(net, (None, None))
            if name is None:
                continue
            for input_pin, nets in netlist.pins[name].items():
                if self.library(name).direction.get(input_pin) != "input" or len(nets) != 1:
                    continue
                if any(pin == output_pin for pin, _ in self.arcs(name, input_pin)):
                    pending.append(nets[0])

        # Forward from the clock ports
        forward = set()
        pending = [port for port in clocks if port in backward]
        while pending:
            net = pending.pop()
            if net in forward:
                continue
            forward.add(net)
            for name, pin in netlist.loads.get(net, []):
                for output_pin, _ in self.arcs(name, pin):
                    out = self.net_of(name, output_pin)
                    if out in backward:
                        pending.append(out)

        # Dummy loads and the forwarded clock port hang off the tree through
        # buffers and inverters that reach no clock pin.
        pending = list(forward)
        while pending:
            net = pending.pop()
            for name, pin in netlist.loads.get(net, []):
                cell = self.library(name)
                if cell is None or cell.kind != "logic" or len(cell.inputs()) != 1:
                    continue
                for output_pin, _ in self.arcs(name, pin):
                    out = self.net_of(name, output_pin)
                    if out is not None and out not in forward:
                        forward.add(out)
                        pending.append(out)
                    self.hanging.add(name)
        return forward

    def label_nets(self, clocks, generated):
        label = defaultdict(set)
        pending = [(port, clocks[port][0], False) for port in clocks if port in self.nets]
        while pending:
            net, name, inverted = pending.pop()
            if (name, inverted) in label[net]:
                continue
            label[net].add((name, inverted))
            for instance, pin in self.netlist.loads.get(net, []):
                cell = self.library(instance)
                for output_pin, inverts in self.arcs(instance, pin):
                    out = self.net_of(instance, output_pin)
                    if out not in self.nets:
                        continue
                    if cell.kind in ("ff", "latch"):
                        clock = generated.get(f"{instance}/{output_pin}", (instance,))[0]
                        pending.append((out, clock, False))
                    else:
                        pending.append((out, name, inverted ^ inverts))
        return label

    def cells_in_tree(self):
        found = {self.netlist.driver[net][0] for net in self.nets
                 if net in self.netlist.driver and self.netlist.driver[net][0] is not None}
        return found | self.hanging

    def tree_clock(self, name):
        cell = self.library(name)
        labels = set()
        for pin in cell.outputs():
            labels |= {label for label, _ in self.label.get(self.net_of(name, pin), ())}
        if not labels:
            for pin in cell.clock_pins or cell.inputs():
                labels |= {label for label, _ in self.label.get(self.net_of(name, pin), ())}
        return " / ".join(sorted(labels)) or "unknown"

    def sinks(self):
        found = {}
        for net in self.nets:
            for name, pin in self.netlist.loads.get(net, []):
                if self.is_sink(name, pin):
                    found[name] = (pin, net)
        return found

    def domain(self, name, net):
        cell = self.library(name)
        words = []
        for clock, inverted in sorted(self.label.get(net, ())):
            falling = inverted ^ cell.active_low
            if cell.kind == "latch":
                words.append(f"{clock} {'low' if falling else 'high'}")
            else:
                words.append(f"{clock} {'fall' if falling else 'rise'}")
        return " / ".join(words) or "unknown"


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def unit_of(name):
    unit = name.split(".", 1)[0] if "." in name else "(top)"
    for pattern, group in UNIT_GROUPS:
        if pattern.match(unit):
            return group
    return unit


def bank_of(name):
    match = YOSYS_TYPE.search(name)
    if not match:
        return re.sub(r"(\[\d+\])+$", "", name), False
    base = re.sub(r"(\[\d+\])+$", "", name[:match.start()])
    return base, match.group(1).endswith("E")


def vt_of(cell):
    match = VT_SUFFIX.search(cell)
    return VT_NAMES[match.group(1)] if match else "macro"


def milliwatts(watts):
    return f"{watts * 1e3:10.3f}"


def print_table(title, header, rows, widths):
    print()
    print(title)
    print("-" * sum(widths))
    print("".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                  for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("".join(f"{str(text):<{width}}" if index == 0 else f"{str(text):>{width}}"
                      for index, (text, width) in enumerate(zip(row, widths))))


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Sign-off power split by clock, unit and Vt")
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/)")
    parser.add_argument("netlist", help="final flat Verilog netlist of the same layout")
    parser.add_argument("--limits", default=os.path.join(here, "..", "signoff", "uaru_dbf.limits.toml"),
                        help="TOML with [power] macro_mw")
    arguments = parser.parse_args()

    folder = arguments.signoff
    if not os.path.isdir(folder):
        fail(f"{folder}: no such folder")
    design, figures = read_report(os.path.join(folder, "report.json"))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"), figures)
    stated = read_macro_mw(arguments.limits)
    cells, units = read_libraries(read_library_list(os.path.join(folder, "power", "power.tcl")))
    netlist = read_netlist(arguments.netlist, cells)
    clocks, generated, cases = read_constraints(os.path.join(folder, "power", "mode.sdc"))
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    activity = read_activity(activity_path) if os.path.isfile(activity_path) else {}
    groups_path = os.path.join(folder, "power", "clocks.log")
    groups = read_groups(groups_path) if os.path.isfile(groups_path) else {}

    # Same instances in the table and the netlist
    missing = [name for name, row in rows.items() if name not in netlist.cell and not PHYSICAL.match(row[0])]
    if missing:
        fail(f"{len(missing)} instances of instances.tsv are not in the netlist, e.g. {missing[0]}")
    surplus = [name for name in netlist.cell if name not in rows]
    if surplus:
        fail(f"{len(surplus)} netlist instances are not in instances.tsv, e.g. {surplus[0]}")
    unknown = sorted({row[0] for row in rows.values() if row[0] not in cells and not PHYSICAL.match(row[0])})
    if unknown:
        fail(f"cells with no Liberty: {', '.join(unknown[:5])}")

    # Stated macro power
    macro_count = defaultdict(int)
    for row in rows.values():
        if cells.get(row[0]) and cells[row[0]].kind == "memory":
            macro_count[row[0]] += 1
    for master in stated:
        if master not in macro_count:
            fail(f"macro_mw names {master}, which the run does not contain")
    stated_w = {master: stated.get(master, 0.0) * 1e-3 for master in macro_count}
    stated_total = sum(stated_w[master] * count for master, count in macro_count.items())
    macro_total = sum(row[4] for row in rows.values() if row[0] in macro_count) + stated_total
    if abs(macro_total * 1e3 - figures["macro_power_mw"]) > 1e-3:
        fail(f"macros come to {macro_total * 1e3:.3f} mW with the stated macro_mw, "
             f"the report says {figures['macro_power_mw']:.3f} mW")
    total_w = sum(row[4] for row in rows.values()) + stated_total
    if abs(total_w * 1e3 - figures["power_mw"]) > 1e-3:
        fail(f"instances and stated macros come to {total_w * 1e3:.3f} mW, the report says {figures['power_mw']:.3f} mW")

    trace = ClockTrace(netlist, cells, clocks, generated, cases)
    tree = trace.cells_in_tree()
    sinks = trace.sinks()
    window_s = figures["workload_ns"] * 1e-9

    def period_of(label):
        for clock_name, period in clocks.values():
            if clock_name == label:
                return period
        for clock_name, source, divide in generated.values():
            if clock_name == label and source in clocks:
                return clocks[source][1] * divide
        return None

    # Transitions per second at a clock pin, from the workload if it has them
    def clock_density(name, pin, net):
        key = f"{name}.{pin}"
        if key in activity:
            return activity[key][0], "activity"
        periods = [period_of(label) for label, _ in trace.label.get(net, ())]
        periods = [period for period in periods if period]
        if not periods:
            fail(f"no activity and no SDC period for the clock pin {key}")
        return 2.0 / (min(periods) * 1e-9), "sdc"

    def duty_of(name):
        def duty(pin):
            key = f"{name}.{pin}"
            if key in activity:
                return activity[key][1]
            net = trace.net_of(name, pin)
            if net in trace.constant:
                return float(trace.constant[net])
            return 0.5
        return duty

    # Clock-pin power of every sink
    clock_pin_w = {}
    rate_source = set()
    for name, (pin, net) in sinks.items():
        cell = trace.library(name)
        density, source = clock_density(name, pin, net)
        rate_source.add(source)
        clock_pin_w[name] = pin_energy(cell, pin, units[cell.name], duty_of(name)) * density

    # Sort every instance into one group
    group_of = {}
    for name, row in rows.items():
        cell = cells.get(row[0])
        if PHYSICAL.match(row[0]):
            group_of[name] = "physical"
        elif cell.kind == "memory":
            group_of[name] = "sram"
        elif name in tree:
            group_of[name] = {"gate": "clock gates", "ff": "clock dividers", "latch": "clock dividers"}.get(
                cell.kind, "clock buffers and inverters" if len(cell.inputs()) == 1 else "clock muxes")
        elif cell.kind in ("ff", "latch"):
            group_of[name] = "registers"
        elif cell.kind == "gate":
            group_of[name] = "clock gates"
        elif HOLD.match(name):
            group_of[name] = "hold buffers"
        elif REPAIR.match(name):
            group_of[name] = "repair buffers"
        elif PORT_BUFFER.match(name):
            group_of[name] = "port buffers"
        else:
            group_of[name] = "other logic"

    def total(names, column=4):
        return sum(rows[name][column] for name in names)

    members = defaultdict(list)
    for name, group in group_of.items():
        members[group].append(name)
    registers = members["registers"]
    register_clock = sum(clock_pin_w.get(name, 0.0) for name in registers)
    estimate_mark = "estimate" if "sdc" in rate_source else "estimate, activity rates"

    # Sign-off figures
    print(f"Power breakdown of {design}: {figures['power_mw']:.3f} mW over the workload's "
          f"{figures['workload_ns']:.3f} ns")
    print_table("Sign-off figures (report.json)", ["Figure", "mW", "Share"],
                [(key, f"{figures[key]:.3f}", f"{100 * figures[key] / figures['power_mw']:.1f}%")
                 for key in REPORT_FIGURES if key.endswith("_mw")], [28, 12, 10])

    # Breakdown
    breakdown = []
    sram_liberty = total(members["sram"])
    breakdown.append(("SRAMs, stated (macro_mw)", sum(macro_count.values()), stated_total, ""))
    breakdown.append(("SRAMs, Liberty", len(members["sram"]), sram_liberty, ""))
    for group in ("clock buffers and inverters", "clock gates", "clock muxes", "clock dividers"):
        breakdown.append((group.capitalize(), len(members[group]), total(members[group]), ""))
    breakdown.append(("Register clock pins", len(registers), register_clock, estimate_mark))
    breakdown.append(("Registers, other", len(registers), total(registers) - register_clock, "rest of registers"))
    for group in ("hold buffers", "repair buffers", "port buffers", "other logic", "physical"):
        breakdown.append((group.capitalize(), len(members[group]), total(members[group]), ""))
    check = sum(row[2] for row in breakdown)
    if abs(check - total_w) > 1e-9:
        fail(f"breakdown adds up to {check * 1e3:.6f} mW, not {total_w * 1e3:.6f} mW")
    breakdown.append(("Total", len(rows), check, ""))
    print_table("Breakdown (adds up to power_mw)", ["Group", "Cells", "mW", "Share", "Note"],
                [(label, count, milliwatts(watts), f"{100 * watts / total_w:.1f}%", note)
                 for label, count, watts, note in breakdown], [30, 8, 12, 9, 28])

    # SRAMs
    sram_rows = []
    for name in sorted(members["sram"]):
        cell_name, _, _, leakage, watts = rows[name]
        pin, net = sinks.get(name, (None, None))
        density = clock_density(name, pin, net)[0] if pin else 0.0
        cycles = density / 2 * window_s
        periods = [period_of(label) for label, _ in trace.label.get(net, ())]
        period = min((period for period in periods if period), default=None)
        ce = activity.get(f"{name}.ce_in")
        ce_pulses = f"{ce[0] / 2 * window_s:.0f}" if ce else "n/a"
        ce_cycles = f"{ce[1] * figures['workload_ns'] / period:.0f}" if ce and period else "n/a"
        clock = trace.domain(name, net) if net else "none"
        sram_rows.append((name, cell_name, clock, f"{cycles:.0f}", ce_pulses, ce_cycles,
                          milliwatts(clock_pin_w.get(name, 0.0)), milliwatts(leakage),
                          milliwatts(watts - clock_pin_w.get(name, 0.0) - leakage),
                          milliwatts(watts), milliwatts(stated_w[cell_name]),
                          milliwatts(watts + stated_w[cell_name])))
    for master, count in sorted(macro_count.items()):
        names = [name for name in members["sram"] if rows[name][0] == master]
        liberty = total(names)
        clock_part = sum(clock_pin_w.get(name, 0.0) for name in names)
        leakage = total(names, 3)
        sram_rows.append((f"all {master}", count, "", "", "", "", milliwatts(clock_part), milliwatts(leakage),
                          milliwatts(liberty - clock_part - leakage), milliwatts(liberty),
                          milliwatts(stated_w[master] * count), milliwatts(liberty + stated_w[master] * count)))
    print_table("SRAMs: Liberty part (clk pin charged at every edge) and stated part, mW",
                ["Instance", "Cell", "Clock", "Cycles", "ce rises", "ce cycles", "Clk pin", "Leakage", "Other",
                 "Liberty", "Stated", "Total"],
                sram_rows, [22, 18, 14, 8, 10, 11, 10, 10, 10, 10, 10, 10])
    print("Cycles: clk edges that Liberty charges; ce cycles: ce_in high time over the SDC period, one access each")

    # Clock network
    by_domain = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (pin, net) in sinks.items():
        key = trace.domain(name, net)
        kind = "SRAM" if group_of[name] == "sram" else ("divider" if group_of[name] == "clock dividers" else "register")
        entry = by_domain[(key, kind)]
        entry[0] += 1
        entry[1] += clock_pin_w[name]
        entry[2] += rows[name][4]
    print_table(f"Clock sinks by clock and edge (clock-pin power: {estimate_mark}; SRAM rows as Liberty charges it)",
                ["Clock, edge", "Kind", "Sinks", "Clk pins mW", "Cells mW"],
                [(key, kind, count, milliwatts(pins), milliwatts(cells_w))
                 for (key, kind), (count, pins, cells_w) in sorted(by_domain.items())],
                [22, 10, 8, 14, 12])
    tree_groups = ("clock buffers and inverters", "clock gates", "clock muxes", "clock dividers")
    tree_w = sum(total(members[group]) for group in tree_groups)
    sram_clock = sum(clock_pin_w.get(name, 0.0) for name in members["sram"])
    print_table("Clock-driven power", ["Part", "mW", "Share"],
                [(label, milliwatts(watts), f"{100 * watts / total_w:.1f}%") for label, watts in (
                    ("Tree cells (buffers, gates, muxes, dividers)", tree_w),
                    (f"Register clock pins ({estimate_mark})", register_clock),
                    ("SRAM clk pins (Liberty, every edge)", sram_clock),
                    ("Sum", tree_w + register_clock + sram_clock))],
                [48, 12, 9])

    kinds = defaultdict(lambda: [0, 0.0])
    for name in members["clock buffers and inverters"]:
        kind = next(label for label, pattern in TREE_KINDS if pattern.search(name))
        kinds[kind][0] += 1
        kinds[kind][1] += rows[name][4]
    print_table("Clock buffers and inverters by kind (named after the trace)", ["Kind", "Cells", "mW", "Share"],
                [(label, kinds[label][0], milliwatts(kinds[label][1]), f"{100 * kinds[label][1] / total_w:.1f}%")
                 for label, _ in TREE_KINDS if label in kinds], [26, 8, 12, 9])

    per_clock = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name in tree:
        per_clock[trace.tree_clock(name)][0] += 1
        per_clock[trace.tree_clock(name)][1] += rows[name][4]
    for name, (pin, net) in sinks.items():
        clock = " / ".join(sorted({label for label, _ in trace.label.get(net, ())})) or "unknown"
        if group_of[name] == "sram":
            per_clock[clock][4] += clock_pin_w[name]
        elif group_of[name] == "registers":
            per_clock[clock][2] += 1
            per_clock[clock][3] += clock_pin_w[name]
    print_table("Clock-driven power by clock (a divider counts with the clock it makes)",
                ["Clock", "Tree cells", "Tree mW", "Registers", "Their clk pins", "SRAM clk pins", "Sum mW"],
                [(clock, cells_count, milliwatts(tree_part), registers_count, milliwatts(pins), milliwatts(sram_part),
                  milliwatts(tree_part + pins + sram_part))
                 for clock, (cells_count, tree_part, registers_count, pins, sram_part) in sorted(per_clock.items())],
                [14, 11, 11, 11, 15, 15, 11])
    if groups:
        signoff_clock = {name for name, group in groups.items() if group == "clock"}
        only_here = sorted(set(tree) - signoff_clock)
        only_there = sorted(signoff_clock - set(tree))
        print(f"Tree cells found here: {len(tree)}, sign-off's clock group: {len(signoff_clock)}, "
              f"only here: {len(only_here)}{' (' + ', '.join(only_here[:3]) + ')' if only_here else ''}, "
              f"only in sign-off: {len(only_there)}{' (' + ', '.join(only_there[:3]) + ')' if only_there else ''}")
        for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw")):
            names = [name for name in rows if groups.get(name) == group and group_of[name] != "sram"]
            print(f"Sign-off's {group} group from clocks.log: {1e3 * total(names):.3f} mW, report {figures[key]:.3f} mW")

    # Estimate against registers whose data never moves
    if activity:
        quiet = [name for name in registers if name in clock_pin_w and all(
            activity.get(f"{name}.{pin}", (1.0, 0.0))[0] == 0.0
            for pin, direction in trace.library(name).direction.items()
            if direction in ("input", "output") and pin not in trace.library(name).clock_pins)]
        if quiet:
            estimate = sum(clock_pin_w[name] for name in quiet)
            internal = total(quiet, 1)
            print(f"Check of the estimate: {len(quiet)} registers with no data or output toggles, "
                  f"clock pins {estimate * 1e3:.3f} mW against their sign-off internal power "
                  f"{internal * 1e3:.3f} mW ({100 * (estimate / internal - 1):+.1f}%)")

    # Registers by unit
    units_table = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    banks = defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name in registers:
        bank, enabled = bank_of(name)
        entry = units_table[unit_of(name)]
        entry[0] += 1
        entry[1] += clock_pin_w.get(name, 0.0)
        entry[2] += rows[name][4]
        if enabled:
            entry[3] += 1
            entry[4] += rows[name][4]
            record = banks[bank]
            record[0] += 1
            record[1] += clock_pin_w.get(name, 0.0)
            record[2] += rows[name][4]
            pin, net = sinks.get(name, (None, None))
            record[3].add(trace.domain(name, net) if net else "unclocked")
    unit_rows = [(unit, count, milliwatts(pins), milliwatts(watts - pins), milliwatts(watts),
                  f"{100 * watts / total_w:.1f}%", enabled, milliwatts(enabled_w))
                 for unit, (count, pins, watts, enabled, enabled_w) in
                 sorted(units_table.items(), key=lambda item: -item[1][2])]
    unit_rows.append(("Total", len(registers), milliwatts(register_clock),
                      milliwatts(total(registers) - register_clock), milliwatts(total(registers)),
                      f"{100 * total(registers) / total_w:.1f}%",
                      sum(entry[3] for entry in units_table.values()),
                      milliwatts(sum(entry[4] for entry in units_table.values()))))
    print_table(f"Registers by unit (clock pins: {estimate_mark}); enable-only = Yosys type ending in E",
                ["Unit", "Flops", "Clk pins", "Other", "Total mW", "Share", "Enable-only", "Their mW"],
                unit_rows, [16, 8, 11, 11, 11, 8, 12, 11])

    bank_rows = [(bank, count, " / ".join(sorted(domains)), milliwatts(pins), milliwatts(watts),
                  f"{100 * watts / total_w:.2f}%")
                 for bank, (count, pins, watts, domains) in sorted(banks.items(), key=lambda item: -item[1][2])]
    print_table("Banks that load only on an enable", ["Bank", "Flops", "Clock, edge", "Clk pins", "Total mW", "Share"],
                bank_rows, [30, 7, 16, 11, 11, 9])

    # Leakage by Vt
    leakage = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if PHYSICAL.match(row[0]):
            continue
        entry = leakage[vt_of(row[0])]
        entry[0] += 1
        entry[1] += row[3]
    leak_total = sum(entry[1] for entry in leakage.values())
    print_table("Leakage by threshold voltage", ["Vt", "Cells", "mW", "Share"],
                [(vt, count, milliwatts(watts), f"{100 * watts / leak_total:.1f}%")
                 for vt, (count, watts) in sorted(leakage.items(), key=lambda item: -item[1][1])]
                + [("Total", sum(entry[0] for entry in leakage.values()), milliwatts(leak_total), "")],
                [10, 8, 12, 9])


if __name__ == "__main__":
    main()
