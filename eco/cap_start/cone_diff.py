#!/usr/bin/env python3
# ============================================================================
# cone_diff.py
# Changed register cones, and the database edits that bring them in
# ============================================================================

"""Compares the fan-in cones of two synthesized netlists and writes the
edits that give a finished database the new cones.

    cone_diff.py OLD.v NEW.v DUMP.txt OUT_DIR

OLD.v and NEW.v are flat Yosys netlists of the release and of the patched
RTL; DUMP.txt is the database's connectivity from dump_db.tcl. OUT_DIR gets
edits.tcl (sourced by eco.tcl), touched_nets.txt, report.txt and
frozen.toml (the except list of the ECO's sign-off configuration).
"""

import hashlib
import os
import random
import re
import sys
from collections import defaultdict

PREFIX = "eco_cap_start"
CLOCK_PINS = {"CLK", "clk", "GCLK"}
SCAN_PINS = {"SE", "SI"}

# ============================================================================
# Netlists
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$]+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);")


def plain(name):
    """Name without Verilog or database escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def register_base(name):
    """Register name without the Yosys cell-type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


class Netlist:
    """Flat netlist: cells, pins and ports, with the kind of each cell."""

    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def add_pin(self, cell, pin, direction, net):
        if direction == "OUTPUT":
            self.outputs[cell][pin] = net
            self.driver[net] = (cell, pin)
        else:
            self.pins[cell][pin] = net
            self.loads[net].append((cell, pin))


def read_liberty(paths):
    """Pin directions and output functions of every cell, from Liberty."""
    import gzip
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1).upper()
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line) and cell:
                    sequential.add(cell)
    return directions, functions, sequential


def constant(net):
    if net in ("1'h0", "1'b0"):
        return "CONST0"
    if net in ("1'h1", "1'b1"):
        return "CONST1"
    return plain(net)


def read_verilog(path, directions, sequential, macros):
    netlist = Netlist()
    cell = None
    master = None
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match and cell is None:
                kind, _, msb, lsb, name = match.groups()
                bits = [name] if msb is None else [
                    f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                for bit in bits:
                    netlist.ports[bit] = kind
                    if kind == "input":
                        netlist.driver[bit] = ("PORT", bit)
                continue
            match = INSTANCE.match(line)
            if match:
                master, name = match.group(1), plain(match.group(2))
                if master in ("module", "wire", "input", "output", "assign"):
                    continue
                cell = name
                if master in macros:
                    kind = "macro"
                elif master in sequential:
                    kind = "seq"
                else:
                    kind = "comb"
                netlist.cells[cell] = (master, kind)
                continue
            if cell is not None:
                match = PIN.match(line)
                if match:
                    pin, net = match.group(1), match.group(2).strip()
                    if not net:
                        continue
                    direction = directions.get(master, {}).get(pin)
                    if direction is None:
                        sys.exit(f"cone_diff: no direction for {master}/{pin} in {path}")
                    if net.startswith("{"):
                        bits = [bit for bit in re.split(r"\s*,\s*", net.strip("{} ")) if bit]
                        pins = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                    else:
                        pins = [(pin, net)]
                    for bit_pin, bit in pins:
                        netlist.add_pin(cell, bit_pin, direction, constant(bit))
                    continue
                if line.strip() == ");":
                    cell = None
            if re.match(r"^\s*assign\s", line):
                sys.exit(f"cone_diff: assign statements are not read ({path}): {line.strip()}")
    for port, kind in netlist.ports.items():
        if kind == "output":
            netlist.loads[port].append(("PORT", port))
    return netlist


# ============================================================================
# Cone signatures
# ============================================================================

WIDTH = 2048
MASK = (1 << WIDTH) - 1


PATTERNS = {}


def leaf_pattern(index, count):
    """Truth-table column of leaf index among count leaves."""
    if (index, count) not in PATTERNS:
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        length = 2 * width
        while length < (1 << count):
            pattern |= pattern << length
            length *= 2
        PATTERNS[(index, count)] = pattern
    return PATTERNS[(index, count)]


def compile_function(text):
    """A Liberty function as a Python function of named bit vectors."""
    if text.strip() in ("0", "1"):
        value = MASK if text.strip() == "1" else 0
        return [], lambda: value
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda {', '.join(names)}: ({expression}) & MASK", {"MASK": MASK})


class Simulation:
    """Random-vector value of every net, with leaves matched by name, so that
    nets of equal function in either netlist get equal values."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}
        self.supports = {}

    def key(self, net):
        if net in ("CONST0", "CONST1"):
            return ("C", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("U", net)
        cell, pin = driver
        if cell == "PORT":
            return ("P", pin)
        master, kind = self.netlist.cells[cell]
        if kind != "comb":
            return ("L", register_base(cell), pin)
        return None

    def leaf_value(self, key):
        if key == ("C", "CONST0"):
            return 0
        if key == ("C", "CONST1"):
            return MASK
        seed = int(hashlib.sha256(repr(key).encode()).hexdigest(), 16)
        return random.Random(seed).getrandbits(WIDTH)

    def gate(self, master, pin):
        if (master, pin) not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                sys.exit(f"cone_diff: no function for {master}/{pin}")
            self.compiled[(master, pin)] = compile_function(text)
        return self.compiled[(master, pin)]

    def support(self, net):
        """Leaf keys of a net's cone."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.key(current)
            if leaf is not None:
                self.supports[current] = frozenset([leaf])
                stack.pop()
                continue
            cell, _ = self.netlist.driver[current]
            inputs = list(self.netlist.pins[cell].values())
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[n] for n in inputs])
            stack.pop()
        return self.supports[net]

    def exhaustive(self, net, order):
        """Truth table of a net over every value of the leaves in order."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(order):
            values[leaf] = leaf_pattern(index, len(order))
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.key(current)
            if leaf is not None:
                if leaf == ("C", "CONST0"):
                    memo[current] = 0
                elif leaf == ("C", "CONST1"):
                    memo[current] = mask
                else:
                    memo[current] = values[leaf]
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.pins[cell]
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            names, function = self.gate(self.netlist.cells[cell][0], pin)
            memo[current] = function(*[memo[inputs[name]] for name in names]) & mask
            stack.pop()
        return memo[net]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.key(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.pins[cell]
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            names, function = self.gate(self.netlist.cells[cell][0], pin)
            self.memo[current] = function(*[self.memo[inputs[name]] for name in names])
            stack.pop()
        return self.memo[net]


EXHAUSTIVE_LEAVES = 22


class Structure:
    """Structural signature of every net, interned as integers, shared by
    both netlists: equal signatures mean equal cones, cell for cell."""

    table = {}

    def __init__(self, simulation):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.simulation.key(current)
            if leaf is not None:
                self.memo[current] = self.table.setdefault(leaf, len(self.table))
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = sorted(self.netlist.pins[cell].items())
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            entry = (self.netlist.cells[cell][0], pin, tuple((p, self.memo[n]) for p, n in inputs))
            self.memo[current] = self.table.setdefault(entry, len(self.table))
            stack.pop()
        return self.memo[net]


def same_function(first, first_net, second, second_net):
    """True if two nets have one function of the same leaves: exhaustively
    up to EXHAUSTIVE_LEAVES leaves, by random vectors above that."""
    if first.structure.of(first_net) == second.structure.of(second_net):
        return True
    support = first.support(first_net)
    if support != second.support(second_net):
        return False
    if first.of(first_net) != second.of(second_net):
        return False
    if len(support) > EXHAUSTIVE_LEAVES:
        return True
    order = sorted(support - {("C", "CONST0"), ("C", "CONST1")})
    return first.exhaustive(first_net, order) == second.exhaustive(second_net, order)


def endpoints(netlist):
    """Data inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for cell, (master, kind) in netlist.cells.items():
        if kind == "comb":
            continue
        for pin, net in netlist.pins[cell].items():
            if pin in CLOCK_PINS:
                continue
            points[(register_base(cell), pin)] = (cell, net)
    for port, kind in netlist.ports.items():
        if kind == "output":
            drivers = [net for net, loads in netlist.loads.items() if ("PORT", port) in loads]
            points[("PORT", port)] = ("PORT", drivers[0] if drivers else port)
    return points


# ============================================================================
# Database
# ============================================================================

class Database:
    """Connectivity from dump_db.tcl, with database names kept as they are."""

    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.direction = {}
        self.net_pins = defaultdict(list)
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.cells[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "P":
                    _, cell, pin, direction, net = fields
                    self.pins[cell][pin] = net
                    self.direction[(cell, pin)] = direction
                    self.net_pins[net].append((cell, pin))
                elif fields[0] == "B":
                    _, port, direction, net = fields
                    self.ports[port] = (direction, net)
                    self.net_pins[net].append(("PORT", port))
        self.by_plain_net = {plain(net): net for net in self.net_pins}
        self.by_base = {}
        for cell, (master, kind) in self.cells.items():
            if kind in ("seq", "macro"):
                self.by_base[register_base(cell)] = cell

    def drivers(self, net):
        return [(c, p) for c, p in self.net_pins[net]
                if (c == "PORT" and self.ports[p][0] == "INPUT")
                or (c != "PORT" and self.direction[(c, p)] == "OUTPUT")]

    def loads(self, net):
        return [(c, p) for c, p in self.net_pins[net]
                if (c == "PORT" and self.ports[p][0] == "OUTPUT")
                or (c != "PORT" and self.direction[(c, p)] != "OUTPUT")]


def tcl(name):
    return "{" + name + "}"


# ============================================================================
# Main
# ============================================================================

def main():
    old_path, new_path, dump_path, out_dir = sys.argv[1:5]
    liberty = sys.argv[5:]
    directions, functions, sequential = read_liberty(liberty)
    macros = {"fakeram7_256x256", "fakeram_256x64"}

    old = read_verilog(old_path, directions, sequential, macros)
    new = read_verilog(new_path, directions, sequential, macros)
    database = Database(dump_path)

    old_signatures = Simulation(old, functions)
    new_signatures = Simulation(new, functions)
    old_signatures.structure = Structure(old_signatures)
    new_signatures.structure = Structure(new_signatures)
    old_points = endpoints(old)
    new_points = endpoints(new)

    # Changed endpoints
    changed = []
    for point, (cell, net) in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
        elif not same_function(new_signatures, net, old_signatures, old_points[point][1]):
            changed.append((point, "changed"))
    removed_points = sorted(p for p in old_points if p not in new_points)
    report = [f"endpoints: {len(old_points)} before, {len(new_points)} after"]
    for point, how in changed:
        report.append(f"{how}: {point[0]}/{point[1]}")
    for point in removed_points:
        report.append(f"removed: {point[0]}/{point[1]}")
    if removed_points:
        report.append("registers removed: not handled by this ECO")
        open(f"{out_dir}/report.txt", "w").write("\n".join(report) + "\n")
        sys.exit("cone_diff: registers removed, see report.txt")
    if any(point[0] == "PORT" for point, _ in changed):
        sys.exit("cone_diff: an output port's cone changed, which this ECO does not handle")

    # Nets of the old netlist by signature, where the database still has them
    reusable = {}
    for net in old.driver:
        signature = old_signatures.of(net)
        db_net = database.by_plain_net.get(net)
        if db_net is not None and database.drivers(db_net):
            reusable.setdefault(signature, []).append((net, db_net))

    def reuse(net):
        """A database net of exactly the function of a new netlist's net."""
        support = new_signatures.support(net)
        if len(support) > EXHAUSTIVE_LEAVES:
            return None
        for old_net, db_net in reusable.get(new_signatures.of(net), []):
            if same_function(new_signatures, net, old_signatures, old_net):
                return db_net
        return None

    edits = []
    created_cells = []
    created_nets = []
    touched = set()
    built = {}

    # New registers, each a copy of the synthesized cell on the clock net
    # of the register whose name is nearest
    new_registers = sorted({new_points[point][0] for point, how in changed if how == "new"})
    for cell in new_registers:
        base = register_base(cell)
        db_name = plain(cell).replace("[", "\\[").replace("]", "\\]")
        if base in database.by_base:
            sys.exit(f"cone_diff: new register {base} is already in the database")
        master = new.cells[cell][0]
        clock_net = new.pins[cell]["CLK"]
        siblings = [other for other, pins in new.pins.items()
                    if other != cell and pins.get("CLK") == clock_net
                    and register_base(other) in database.by_base]
        if not siblings:
            sys.exit(f"cone_diff: no register shares the clock of {base}")
        sibling = max(siblings, key=lambda other: (len(os.path.commonprefix([other, cell])), other))
        db_sibling = database.by_base[register_base(sibling)]
        edits.append(f"eco_make_cell {tcl(db_name)} {master}")
        edits.append(f"eco_connect {tcl(db_name)} CLK {tcl(database.pins[db_sibling]['CLK'])}")
        touched.add(database.pins[db_sibling]["CLK"])
        created_cells.append((db_name, master))
        database.by_base[base] = db_name
        database.cells[db_name] = (master, "seq")
        for pin, net in new.outputs[cell].items():
            db_net = f"{PREFIX}_net_{len(created_nets)}"
            created_nets.append(db_net)
            edits.append(f"eco_make_net {tcl(db_net)}")
            edits.append(f"eco_connect {tcl(db_name)} {pin} {tcl(db_net)}")
            database.pins[db_name][pin] = db_net
            touched.add(db_net)
        report.append(f"new register {db_name} ({master}), clock from {db_sibling}")

    def leaf_net(net):
        """Database net of a cone leaf of the new netlist."""
        key = new_signatures.key(net)
        if key[0] == "P":
            direction, db_net = database.ports[key[1]]
            loads = database.loads(db_net)
            if len(loads) == 1 and database.cells[loads[0][0]][0].startswith("BUF"):
                return database.pins[loads[0][0]]["Y"]
            return db_net
        if key[0] == "L":
            cell = database.by_base.get(key[1])
            if cell is None or key[2] not in database.pins[cell]:
                sys.exit(f"cone_diff: no database pin for leaf {key[1]}/{key[2]}")
            return database.pins[cell][key[2]]
        sys.exit(f"cone_diff: leaf {net} ({key}) has no database net")

    def build(net):
        if net in built:
            return built[net]
        reused = reuse(net) if new_signatures.key(net) is None else None
        if reused is not None:
            db_net = reused
        elif new_signatures.key(net) is not None:
            db_net = leaf_net(net)
        else:
            cell, pin = new.driver[net]
            master = new.cells[cell][0]
            name = f"{PREFIX}_{len(created_cells)}"
            created_cells.append((name, master))
            db_net = f"{PREFIX}_net_{len(created_nets)}"
            created_nets.append(db_net)
            edits.append(f"eco_make_cell {tcl(name)} {master}")
            edits.append(f"eco_make_net {tcl(db_net)}")
            edits.append(f"eco_connect {tcl(name)} {pin} {tcl(db_net)}")
            for input_pin, input_net in sorted(new.pins[cell].items()):
                source = build(input_net)
                edits.append(f"eco_connect {tcl(name)} {input_pin} {tcl(source)}")
                touched.add(source)
            touched.add(db_net)
        built[net] = db_net
        return db_net

    # New cones, then the changed endpoints moved onto them
    moves = []
    for (base, pin), _ in changed:
        cell = database.by_base.get(base)
        if cell is None:
            sys.exit(f"cone_diff: register {base} is not in the database")
        source = build(new_points[(base, pin)][1])

        # Hold buffers right before the pin stay, and take the new cone
        while True:
            net = database.pins[cell].get(pin)
            drivers = database.drivers(net) if net is not None else []
            if len(drivers) != 1 or drivers[0][0] == "PORT" or len(database.loads(net)) != 1:
                break
            driver = drivers[0][0]
            if not (driver.startswith("hold") and database.cells[driver][0].startswith("BUF")):
                break
            cell, pin = driver, "A"
            report.append(f"hold buffer {driver} kept before {base}/D")
        old_net = database.pins[cell].get(pin)
        if old_net is not None:
            moves.append((cell, pin, old_net, source))
            edits.append(f"eco_disconnect {tcl(cell)} {pin}")
            touched.add(old_net)
        edits.append(f"eco_connect {tcl(cell)} {pin} {tcl(source)}")
        touched.add(source)

    # Cells left without a load
    net_pins = {net: list(pins) for net, pins in database.net_pins.items()}
    for cell, pin, old_net, source in moves:
        net_pins[old_net].remove((cell, pin))

    # Nets that the new cones read keep their drivers
    new_loads = set(built.values())
    for net in new_loads:
        if net in net_pins:
            net_pins[net].append(("PORT", "__eco_load__"))
    database.ports["__eco_load__"] = ("OUTPUT", None)
    removed_cells = []
    removed_nets = []
    work = [old_net for _, _, old_net, _ in moves]
    while work:
        net = work.pop()
        if net in removed_nets or net not in net_pins:
            continue
        loads = [(c, p) for c, p in net_pins[net]
                 if (c == "PORT" and database.ports[p][0] == "OUTPUT")
                 or (c != "PORT" and database.direction[(c, p)] != "OUTPUT")]
        if loads:
            continue
        drivers = [(c, p) for c, p in net_pins[net] if (c, p) not in loads]
        if any(c == "PORT" or database.cells[c][1] != "comb" for c, p in drivers):
            continue
        removed_nets.append(net)
        for cell, _ in drivers:
            if cell in removed_cells:
                continue
            outputs = [n for p, n in database.pins[cell].items()
                       if database.direction[(cell, p)] == "OUTPUT"]
            if any(n != net and n not in removed_nets and
                   any(database.direction.get((c, p)) != "OUTPUT" for c, p in net_pins.get(n, []))
                   for n in outputs):
                continue
            removed_cells.append(cell)
            for pin, input_net in database.pins[cell].items():
                if database.direction[(cell, pin)] != "OUTPUT":
                    net_pins[input_net].remove((cell, pin))
                    touched.add(input_net)
                    work.append(input_net)
    for cell in removed_cells:
        edits.append(f"eco_remove_cell {tcl(cell)}")
    for net in removed_nets:
        edits.append(f"eco_remove_net {tcl(net)}")
        touched.discard(net)

    # Outputs
    with open(f"{out_dir}/edits.tcl", "w") as handle:
        handle.write("# Generated by eco/cap_start/cone_diff.py\n")
        handle.write("\n".join(edits) + "\n")
    with open(f"{out_dir}/touched_nets.txt", "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    with open(f"{out_dir}/new_cells.txt", "w") as handle:
        handle.write("\n".join(name for name, _ in created_cells) + "\n")
    report.append(f"cells added: {len(created_cells)}")
    report.append(f"cells removed: {len(removed_cells)}")
    report.append(f"nets added: {len(created_nets)}, removed: {len(removed_nets)}, "
                  f"with changed pins: {len(touched)}")
    masters = defaultdict(int)
    for _, master in created_cells:
        masters[master] += 1
    for master, count in sorted(masters.items()):
        report.append(f"  added {master}: {count}")
    for cell in removed_cells:
        report.append(f"  removed {cell} ({database.cells[cell][0]})")
    with open(f"{out_dir}/report.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(f"{out_dir}/removed_cells.txt", "w") as handle:
        handle.write("\n".join(removed_cells) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
