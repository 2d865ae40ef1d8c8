#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed database to the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 0.53
ASPECT      = 1.5
MAX_LAYER   = "M7"
CHAINS      = 16
HALO_UM     = 2.0
CHANNEL_UM  = 12.0
TABLE       = "fakeram7_256x256"
CAPTURE     = "fakeram_256x64"

# South-centre strip as a fraction of the core width (60 to 200 of 245 um)
STRIP = (60.0 / 245.0, 200.0 / 245.0)

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------

# Rounding the core up to whole steps of 2.16 um in height lowers the
# utilization by up to 0.8 points, and the port buffers, repair buffers and
# ties of the placement stage raise it by under one. A core sized without the
# scan flops reads 2.4 points high.
UTILIZATION_TOLERANCE = 0.015

# The same rounding is 1.3% of the core height, and the core margins pull the
# die towards square by under 1%.
ASPECT_TOLERANCE = 0.025

# Macro origins snap to the site grid
SITE_UM = 0.054

# A table may stand off the north edge by its halo and a strap pitch at most
EDGE_GAP_UM = 5.0

# Pins snap to tracks and to the manufacturing grid
PIN_REACH_UM = 1.0

SIDES = [
    ("west", r"elem_in|rst_n|sync_in|clk_bs"),
    ("east", r"beam_out|beam_valid|clk_d4_out"),
    ("north", r"pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr"),
    ("south", r"test_mode|scan_en|scan_in|scan_out"),
]

STAGES = {"2": "floorplan", "3": "place", "4": "cts", "5": "route", "6": "final"}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

misses = []


def judge(ok, item, detail):
    print(f"{'ok  ' if ok else 'MISS'}  {item:<22s} {detail}")
    if not ok:
        misses.append(item)


def stop(message):
    print(f"check_floorplan: {message}")
    sys.stdout.flush()
    os._exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_make(path, values, fill_only=False):
    """Plain assignments of a make file; later ones win, ?= only fills gaps."""
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if (operator == "?=" or fill_only) and name in values:
            continue
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        else:
            values[name] = value.strip()


def load(path, flow_home):
    import odb
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lef = os.path.join(flow_home, "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for pattern in ("asap7sc7p5t_28_*_1x_*.lef", "fakeram*.lef"):
            for name in sorted(glob.glob(os.path.join(lef, pattern))):
                odb.read_lef(db, name)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"{path} holds no design")
    return db, block


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(block, stage, settings):
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    judge(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "die aspect",
          f"{die.dx() / um:.2f} x {die.dy() / um:.2f} um, {aspect:.3f}:1 against {ASPECT}:1")

    # Fixed outline
    outline = settings.get("UARU_OUTLINE", "").split()
    if outline:
        width, height = (float(value) for value in outline)
        judge(abs(die.dx() / um - width) < 0.001 and abs(die.dy() / um - height) < 0.001,
              "fixed outline", f"{die.dx() / um:.3f} x {die.dy() / um:.3f} um against "
              f"{width:.3f} x {height:.3f} um")

    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        cells += master.getWidth() * master.getHeight()
    utilization = cells / (core.dx() * core.dy())
    detail = f"{100 * utilization:.1f}% of {core.dx() / um:.1f} x {core.dy() / um:.1f} um core"
    # On the fixed outline the utilization follows the netlist, so only its
    # ceiling is judged
    if stage in ("floorplan", "place") and outline:
        judge(utilization <= UTILIZATION + UTILIZATION_TOLERANCE, "utilization",
              f"{detail}, at most {100 * UTILIZATION:.0f} + {100 * UTILIZATION_TOLERANCE:.1f} "
              f"on the fixed outline")
    elif stage in ("floorplan", "place"):
        judge(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
              f"{detail}, target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.1f}")
    else:
        print(f"note  {'utilization':<22s} {detail}, judged only up to placement")


def check_macros(block):
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    tables, captures = {}, {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name, master = inst.getName(), inst.getMaster().getName()
        table = re.search(r"u_wt(\d)", name)
        capture = re.search(r"u_cap(\d)", name)
        if master == TABLE and table:
            tables[int(table.group(1))] = inst
        elif master == CAPTURE and capture:
            captures[int(capture.group(1))] = inst
        else:
            judge(False, "macro", f"{name} ({master}) is not in the plan")
    judge(sorted(tables) == [0, 1, 2, 3], "weight tables", f"found u_wt{sorted(tables)}")
    judge(sorted(captures) == [0, 1], "capture buffers", f"found u_cap{sorted(captures)}")

    for inst in list(tables.values()) + list(captures.values()):
        judge(inst.isPlaced() and inst.getOrient() == "R0", "macro orientation",
              f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}")

    west = core.xMin()
    for beam in sorted(tables):
        box = tables[beam].getBBox()
        gap = (core.yMax() - box.yMax()) / um
        judge(0 <= gap <= EDGE_GAP_UM, "table on north edge",
              f"u_wt{beam} top {gap:.2f} um below the core edge")
        channel = (box.xMin() - west) / um
        judge(channel >= CHANNEL_UM - SITE_UM, "table order, channel",
              f"u_wt{beam} at x {box.xMin() / um:.2f} um, {channel:.2f} um free to its west")
        west = box.xMax()

    low = core.xMin() + STRIP[0] * core.dx()
    high = core.xMin() + STRIP[1] * core.dx()
    middle = core.yMin() + core.dy() / 2
    for index in sorted(captures):
        box = captures[index].getBBox()
        inside = box.xMin() >= low and box.xMax() <= high and box.yMax() <= middle
        judge(inside, "capture in south strip",
              f"u_cap{index} x {box.xMin() / um:.1f} to {box.xMax() / um:.1f}, "
              f"top {box.yMax() / um:.1f} um; strip x {low / um:.1f} to {high / um:.1f}, "
              f"top {middle / um:.1f}")
    return list(tables.values()), list(captures.values())


def check_keepouts(block, tables, captures):
    um = block.getDbUnitsPerMicron()
    halo = int(HALO_UM * um)
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    rows = [row.getBBox() for row in block.getRows()]
    core = block.getCoreArea()

    def inside(x, y, boxes):
        return any(b.xMin() < x < b.xMax() and b.yMin() < y < b.yMax() for b in boxes)

    for inst in tables + captures:
        own = inst.getHalo()
        if own is not None:
            sides = [own.xMin(), own.yMin(), own.xMax(), own.yMax()]
            judge(min(sides) >= halo, "macro halo",
                  f"{inst.getName()} halo {[round(side / um, 2) for side in sides]} um")
            continue
        # Otherwise no free row may come within a halo of the macro: rows
        # cut back by the tap cell step, or hard blockages, keep it clear.
        box = inst.getBBox()
        reach = halo - um // 100
        ring = []
        for x in range(box.xMin() - reach, box.xMax() + reach + 1, um // 4):
            ring += [(x, box.yMin() - reach), (x, box.yMax() + reach)]
        for y in range(box.yMin() - reach, box.yMax() + reach + 1, um // 4):
            ring += [(box.xMin() - reach, y), (box.xMax() + reach, y)]
        open_points = [(x, y) for x, y in ring
                       if core.xMin() < x < core.xMax() and core.yMin() < y < core.yMax()
                       and inside(x, y, rows) and not inside(x, y, hard)]
        judge(not open_points, "macro keep-out",
              f"{inst.getName()} {len(open_points)} of {len(ring)} points within "
              f"{HALO_UM} um are open to cells")

    for inst in tables:
        box = inst.getBBox()
        channel = (box.xMin() - int(CHANNEL_UM * um), box.yMin() - int(10 * um),
                   box.xMin(), box.yMax())
        hit = any(b.xMin() < channel[2] and b.xMax() > channel[0] and
                  b.yMin() < channel[3] and b.yMax() > channel[1] for b in soft)
        judge(hit, "channel soft blockage", f"{inst.getName()} channel mouth")


def check_pins(block, tech):
    die = block.getDieArea()
    top = tech.findLayer(MAX_LAYER)
    if top is None:
        stop(f"the technology has no layer {MAX_LAYER}")
    limit = top.getRoutingLevel()
    wrong, high, unplaced, unknown = [], [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = name.split("[")[0]
        side = next((s for s, pattern in SIDES if re.fullmatch(pattern, base)), None)
        if side is None:
            unknown.append(name)
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        for box in boxes:
            distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            if distance[side] > PIN_REACH_UM * block.getDbUnitsPerMicron():
                wrong.append(f"{name} (plan {side})")
            if box.getTechLayer().getRoutingLevel() > limit:
                high.append(f"{name} on {box.getTechLayer().getName()}")
    judge(not unknown, "pins in the plan", f"{len(unknown)} unknown {unknown[:6]}")
    judge(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:6]}")
    judge(not wrong, "pin sides", f"{len(wrong)} on the wrong edge {wrong[:6]}")
    judge(not high, "pin layers", f"{len(high)} above {MAX_LAYER} {high[:6]}")


def check_layers(block, tech, settings, stage):
    value = settings.get("MAX_ROUTING_LAYER")
    judge(value == MAX_LAYER, "MAX_ROUTING_LAYER", f"{value} against {MAX_LAYER}")
    if stage not in ("route", "final"):
        return
    limit = tech.findLayer(MAX_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if any(layer.getRoutingLevel() > limit for layer in wire_layers(net.getWire())):
            high.add(net.getName())
    judge(not high, "signal wires", f"{len(high)} nets above {MAX_LAYER} {sorted(high)[:6]}")


def wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = []
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.append(layer)


FLOP = r"(DFF|SDF[HL]x)"
LATCH = r"D[HL]Lx"
MODE_PORT = "test_mode"


def driver_of(net):
    """The instance output pin that drives a net, or None."""
    return next((t for t in net.getITerms() if t.isOutputSignal()), None)


def signal_inputs(inst, skip=()):
    return [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None
            and t.getSigType() not in ("POWER", "GROUND") and t.getMTerm().getName() not in skip]


def registers_behind(net, through_clock_gates, memo, depth=0):
    """Flops, latches and macros reached backwards from a net through logic."""
    key = net.getName()
    if key in memo:
        return memo[key]
    if depth > 64:
        stop(f"net {key} is more than 64 cells from a register")
    found = set()
    driver = driver_of(net)
    if driver is not None:
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(FLOP, master) or re.match(LATCH, master) or inst.getMaster().isBlock():
            found.add(inst.getName())
        elif re.match(r"ICGx", master):
            if through_clock_gates:
                for iterm in signal_inputs(inst):
                    if iterm.getMTerm().getName() == "CLK":
                        found |= registers_behind(iterm.getNet(), True, memo, depth + 1)
        else:
            for iterm in signal_inputs(inst):
                found |= registers_behind(iterm.getNet(), through_clock_gates, memo, depth + 1)
    memo[key] = found
    return found


def early_tap(block):
    """The divider flops, which drive clock pins, and every register in the
    fan-in of their data pins, found from the netlist alone."""
    clock_memo, data_memo = {}, {}
    divider = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not (re.match(FLOP, master) or re.match(LATCH, master)):
            continue
        for iterm in signal_inputs(inst):
            if iterm.getMTerm().getName() == "CLK":
                divider |= registers_behind(iterm.getNet(), True, clock_memo)
    early = set(divider)
    pending = list(divider)
    while pending:
        inst = block.findInst(pending.pop())
        for iterm in signal_inputs(inst, skip=("CLK", "SE", "SI")):
            for name in registers_behind(iterm.getNet(), False, data_memo):
                if name not in early:
                    early.add(name)
                    pending.append(name)
    return divider, early


def from_mode_port(net):
    """True if a net is test_mode, directly or through buffers."""
    for _ in range(16):
        if any(b.getName() == MODE_PORT for b in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
            return False
        inputs = signal_inputs(driver.getInst())
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def scan_successors(net, seen):
    """SI pins and ports reached from a net through buffers, inverters, lockups
    and the test_mode gates at scan_out."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), 0, []))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        gate = (re.match(r"AND2x", master) is not None and
                all(from_mode_port(t.getNet()) for t in signal_inputs(inst, skip=(pin,))))
        if re.match(r"SDF[HL]x", master) and pin == "SI":
            found.append(("flop", inst.getName(), 0, []))
        elif (re.match(r"(BUF|HB)", master) or re.match(LATCH, master) and pin == "D" or
              re.match(r"INV", master) or gate) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if out is None or out.getNet() is None:
                continue
            flip = 1 if master.startswith("INV") else 0
            passed = [("gate" if gate else "lockup", inst.getName())] if gate or re.match(LATCH, master) else []
            for kind, name, parity, through in scan_successors(out.getNet(), seen):
                found.append((kind, name, parity ^ flip, passed + through))
    return found


def check_scan(block, stage, chains_file):
    flops = {}
    plain = []
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith("spare_"):
            spares.append(inst)
        elif re.match(r"SDF[HL]x", master):
            flops[inst.getName()] = inst
        elif re.match(r"DFF", master):
            plain.append(inst.getName())
    judge(bool(flops), "scan flops", f"{len(flops)} scan flops")

    # Spare cells stay off the chains with every input tied low
    loose = []
    spare_flops = 0
    for inst in spares:
        if inst.getMaster().getName().startswith("TIELO"):
            continue
        spare_flops += 1 if re.match(r"SDF[HL]x", inst.getMaster().getName()) else 0
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            driver = driver_of(net) if net is not None else None
            if driver is None or not driver.getInst().getMaster().getName().startswith("TIELO"):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    judge(bool(spares) and not loose, "spare cells",
          f"{len(spares)} spare cells ({spare_flops} scan flops), inputs not tied low: {loose[:4]}")

    # Exactly the early tap stays plain and off the chains
    divider, early = early_tap(block)
    stray = sorted(set(plain) - early)
    scanned = sorted(early & set(flops))
    judge(bool(divider) and not stray and not scanned, "plain flops",
          f"{len(plain)} plain, early tap {len(early)} registers with {len(divider)} divider flops; "
          f"plain off the tap {stray[:4]}, scan flops on it {scanned[:4]}")

    tie = block.findNet("scan_si_tie")
    if stage == "floorplan":
        tied = sum(1 for it in tie.getITerms() if it.getMTerm().getName() == "SI") if tie else 0
        judge(tied == len(flops) and tied > 0, "scan inputs tied",
              f"{tied} of {len(flops)} SI pins on scan_si_tie until the chains are stitched")
        return
    judge(tie is None, "temporary tie gone", "scan_si_tie " + ("remains" if tie else "removed"))

    lengths = {}
    visited = set()
    problems = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] missing or open")
            continue
        net, count, edges = bterm.getNet(), 0, []
        while True:
            nexts = scan_successors(net, set())
            if len(nexts) != 1:
                problems.append(f"chain {index} forks or stops after {count} flops ({len(nexts)} ways)")
                break
            kind, name, _, through = nexts[0]
            gates = [element for element in through if element[0] == "gate"]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {name}")
                if len(gates) != 1:
                    problems.append(f"chain {index} reaches {name} through {len(gates)} {MODE_PORT} gates")
                lengths[index] = count
                break
            if gates:
                problems.append(f"chain {index} passes {gates[0][1]} before {name}")
            if name in visited:
                problems.append(f"chain {index} meets {name} a second time")
                break
            visited.add(name)
            count += 1
            inst = flops[name]
            edges.append(inst.getMaster().getName()[3])
            net = next(t for t in inst.getITerms() if t.isOutputSignal()).getNet()
            if net is None:
                problems.append(f"chain {index} stops at {name}, QN is open")
                break
        if "".join(edges).find("HL") >= 0:
            problems.append(f"chain {index} has a falling-edge flop after a rising-edge one")

    judge(not problems, "chains traced", "; ".join(problems[:4]) or
          f"{len(lengths)} chains from scan_in through a {MODE_PORT} gate to scan_out")
    judge(len(lengths) == CHAINS and len(visited) == len(flops), "every flop on a chain",
          f"{len(visited)} of {len(flops)} scan flops in {len(lengths)} chains")
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        judge(spread <= 1, "chain balance",
              f"{min(lengths.values())} to {max(lengths.values())} flops")
    if chains_file is None:
        judge(False, "chain file", "none given and none beside the database")
    else:
        listed = {}
        unscanned = set()
        for line in open(chains_file):
            match = re.match(r"chain (\d+) .* flops (\d+) ", line)
            if match:
                listed[int(match.group(1))] = int(match.group(2))
            elif line.startswith("unscanned "):
                unscanned.add(line.split()[1])
        agrees = listed == lengths and unscanned == set(plain)
        judge(agrees, "chain file",
              f"{chains_file} agrees" if agrees else
              f"{chains_file} lists {listed}, {len(unscanned)} unscanned against {len(plain)} plain")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed database")
    parser.add_argument("design", help=".odb, or .def read with the platform LEFs")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("--stage", choices=sorted(set(STAGES.values())))
    parser.add_argument("--chains", help="scan_chains.txt, by default the one beside the database")
    args = parser.parse_args()

    for path in [args.design, args.config] + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        stop("FLOW_HOME is not set")

    # The odb module exists only inside OpenROAD
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python",
                   os.path.abspath(__file__)] + sys.argv[1:]
        os.execvp("openroad", command)

    stage = args.stage
    if stage is None:
        digit = os.path.basename(args.design)[:1]
        if digit not in STAGES:
            stop(f"cannot tell the stage of {args.design}: give --stage")
        stage = STAGES[digit]

    chains = args.chains
    beside = os.path.join(os.path.dirname(os.path.abspath(args.design)), "scan_chains.txt")
    if chains is None and os.path.isfile(beside):
        chains = beside

    settings = {}
    read_make(args.config, settings)
    read_make(os.path.join(flow_home, "platforms", "asap7", "config.mk"), settings, fill_only=True)

    db, block = load(args.design, flow_home)
    print(f"check_floorplan: {args.design} at stage {stage}")
    check_outline(block, stage, settings)
    tables, captures = check_macros(block)
    check_keepouts(block, tables, captures)
    check_pins(block, db.getTech())
    check_layers(block, db.getTech(), settings, stage)
    check_scan(block, stage, chains)

    if misses:
        stop(f"FAIL, {len(misses)} misses: {', '.join(sorted(set(misses)))}")
    print("check_floorplan: PASS")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
