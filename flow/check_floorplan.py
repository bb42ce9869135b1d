import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macros  # noqa: E402

# TARGETS
UTILISATION = 53.0          # percent of the core at the floorplan, scan flops in
UTILISATION_BAND = 2.0
ASPECT = 4.0
DIE = (440.64, 110.16)      # um, fixed at RTL freeze
DIE_AREA_MAX = 48600.0      # um2
HALO = 1.0                  # um around every macro
CHANNEL = 5.0               # um free in front of a macro's pins, at the least
CENTRE_BAND = 10.0          # um from the die's middle for clk and rst_n
CHAINS = 16
SIGNAL_LAYERS = (2, 7)      # M2 to M7
STRAP_LAYERS = {"M1", "M2", "M5", "M8", "M9"}   # rails, rail straps and the mesh
NORTH = re.compile(r"s_axis_\w+(\[\d+\])?|clk|rst_n|scan_en|scan_in\[\d+\]")
SOUTH = re.compile(r"m_axis_\w+(\[\d+\])?|scan_out\[\d+\]")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(L|R|SL)$")

results = []
waived = {}


def item(name, passed, detail):
    if not passed and name in waived:
        results.append(None)
        print(f"WAIVED {name}: {detail} ({waived[name]})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    if not os.path.exists(path):
        item(f"database/{os.path.basename(path)}", False, "missing")
        sys.exit(1)
    try:
        database = odb.read_db(odb.dbDatabase.create(), path)
        return database.getChip().getBlock()
    except Exception as error:
        item(f"database/{os.path.basename(path)}", False, f"cannot be read: {error}")
        sys.exit(1)


def bit_name(name):
    return name.replace("\\", "")


def check_floorplan(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    area = {"cells": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        area["macros" if master.isBlock() else "cells"] += master.getWidth() * master.getHeight()
    share = 100.0 * (area["cells"] + area["macros"]) / (core.dx() * core.dy())
    item("floorplan/utilisation", abs(share - UTILISATION) <= UTILISATION_BAND,
         f"{share:.1f}% of the core ({area['cells'] / units ** 2:.0f} um2 of cells, "
         f"{area['macros'] / units ** 2:.0f} um2 of macros, {core.dx() * core.dy() / units ** 2:.0f} um2 of core), "
         f"target {UTILISATION:g} +/- {UTILISATION_BAND:g}")


def check_outline(block, stretch=0.0):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / units + stretch
    height = die.dy() / units
    fixed = abs(width - DIE[0]) < 0.005 and abs(height - DIE[1]) < 0.005
    item("outline/size", fixed and width * height <= DIE_AREA_MAX,
         f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2, "
         f"fixed at {DIE[0]:g} x {DIE[1]:g} um and at most {DIE_AREA_MAX:.0f} um2")
    aspect = die.dx() / die.dy()
    item("outline/aspect", abs(aspect - ASPECT) < 0.01,
         f"die {die.dx() / units:.3f} x {die.dy() / units:.3f} um, {aspect:.3f}:1")
    inside = die.xMin() <= core.xMin() and core.xMax() <= die.xMax() and die.yMin() <= core.yMin() and core.yMax() <= die.yMax()
    item("outline/core", inside, f"core {core.dx() / units:.3f} x {core.dy() / units:.3f} um inside the die")


def pin_side(inst):
    """The macro edge that its signal pins lie on."""
    box = inst.getBBox()
    pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
    if all(pin.xMin() == box.xMin() for pin in pins):
        return "west"
    if all(pin.xMax() == box.xMax() for pin in pins):
        return "east"
    return "other"


def check_macros(block, flip):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    try:
        found, lanes = macros.roles(block)
    except SystemExit:
        item("macros/roles", False, "the macros cannot be told apart by their names")
        sys.exit(1)
    if flip:
        inst = found["page_a_lo"]
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")
    boxes = {role: inst.getBBox() for role, inst in found.items()}

    outside = [role for role, box in boxes.items()
               if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())]
    item("macros/inside", not outside, "every macro inside the core" if not outside else f"outside the core: {', '.join(outside)}")

    low = [role for role, box in boxes.items() if core.yMax() - box.yMax() > 0.1 * units]
    item("macros/north_edge", not low, "every macro stands against the north core edge" if not low
         else f"away from the north edge: {', '.join(low)}")

    order = ["page_a_lo", "page_b_lo", "page_a_hi", "page_b_hi", "level_rep", "level_def"] \
        + [f"dictionary_{lane}" for lane in range(lanes)]
    placed = sorted(boxes, key=lambda role: boxes[role].xMin())
    item("macros/order", placed == order, "west to east: " + " ".join(placed))

    # Each pair faces inward: the west macro is mirrored with its pins east,
    # the east one plain with its pins west. An odd last macro faces east.
    faults = []
    groups = [order[0:2], order[2:4], order[4:6]] + macros.pairs(order[6:])
    for pair in groups:
        wanted = [("MY", "east"), ("R0", "west")] if len(pair) == 2 else [("MY", "east")]
        for role, (orient, side) in zip(pair, wanted):
            inst = found[role]
            if inst.getOrient() != orient or pin_side(inst) != side:
                faults.append(f"{role} is {inst.getOrient()} with pins {pin_side(inst)}")
    item("macros/orientation", not faults, "each pair faces its channel" if not faults else "; ".join(faults))

    # Nothing but cells may stand within CHANNEL um in front of the pins.
    blocked = []
    for role, inst in found.items():
        box = boxes[role]
        side = pin_side(inst)
        if side == "east":
            front = (box.xMax(), box.xMax() + round(CHANNEL * units))
        elif side == "west":
            front = (box.xMin() - round(CHANNEL * units), box.xMin())
        else:
            continue
        for other, other_box in boxes.items():
            if other != role and other_box.xMin() < front[1] and front[0] < other_box.xMax() \
                    and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
                blocked.append(f"{role} faces {other}")
    item("macros/pin_access", not blocked, f"{CHANNEL:g} um free in front of every pin edge" if not blocked
         else "; ".join(blocked))
    return found


def check_keepouts(block, found):
    units = block.getDbUnitsPerMicron()
    halo = round(HALO * units)
    faults = []
    zones = []
    for role, inst in found.items():
        box = inst.getHalo()
        if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < halo:
            faults.append(f"{role} has no {HALO:g} um halo")
        outer = inst.getBBox()
        zones.append((role, outer.xMin() - halo, outer.yMin() - halo, outer.xMax() + halo, outer.yMax() + halo))
    item("keepouts/halo", not faults, f"every macro has a {HALO:g} um halo" if not faults else "; ".join(faults))

    def overlaps(box, zone):
        return box.xMin() < zone[3] and zone[1] < box.xMax() and box.yMin() < zone[4] and zone[2] < box.yMax()

    rows = [f"{row.getName()} under {zone[0]}" for row in block.getRows() for zone in zones if overlaps(row.getBBox(), zone)]
    item("keepouts/rows", not rows, "no row enters a halo" if not rows else f"{len(rows)} rows: {', '.join(rows[:3])}")
    cells = [f"{bit_name(inst.getName())} in {zone[0]}" for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()
             for zone in zones if overlaps(inst.getBBox(), zone)]
    item("keepouts/cells", not cells, "no cell stands in a halo" if not cells else f"{len(cells)} cells: {', '.join(cells[:3])}")


def check_pins(block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    faults = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{name} is not placed")
            continue
        north = all(box.yMax() == die.yMax() for box in boxes)
        south = all(box.yMin() == die.yMin() for box in boxes)
        if NORTH.fullmatch(name) and not north:
            faults.append(f"{name} is off the north edge")
        elif SOUTH.fullmatch(name) and not south:
            faults.append(f"{name} is off the south edge")
        elif not NORTH.fullmatch(name) and not SOUTH.fullmatch(name):
            faults.append(f"{name} belongs to no edge")
    item("pins/sides", not faults, "inputs and scan inputs north, outputs and scan outputs south"
         if not faults else f"{len(faults)} pins: {'; '.join(faults[:4])}")

    middle = (die.xMin() + die.xMax()) / 2
    far = []
    for name in ("clk", "rst_n"):
        term = block.findBTerm(name)
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()] if term else []
        if not boxes or abs((boxes[0].xMin() + boxes[0].xMax()) / 2 - middle) > CENTRE_BAND * units:
            far.append(name)
    item("pins/centre", not far, f"clk and rst_n within {CENTRE_BAND:g} um of the middle of the north edge"
         if not far else f"away from the middle: {', '.join(far)}")


def check_layers(block):
    tech = block.getDataBase().getTech()
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    names = [tech.findRoutingLayer(level).getName() for level in (low, high)]
    item("layers/signal", (low, high) == SIGNAL_LAYERS, f"signals routed on {names[0]} to {names[1]}")
    wires = set()
    decoder = odb.dbWireDecoder()
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in paths:
                wires.add(decoder.getLayer().getName())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                wires.add(decoder.getTechVia().getTopLayer().getName())
    above = sorted(layer for layer in wires if tech.findLayer(layer).getRoutingLevel() > SIGNAL_LAYERS[1])
    item("layers/signal_wires", not above, "no signal wire above M7" if not above else f"signal wires on {', '.join(above)}")
    straps = set()
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for wire in net.getSWires() if net else []:
            for box in wire.getWires():
                if not box.isVia() and box.getWireShapeType() in ("STRIPE", "FOLLOWPIN"):
                    straps.add(box.getTechLayer().getName())
    detail = f"supply straps on {', '.join(sorted(straps)) or 'nothing'}, allowed {', '.join(sorted(STRAP_LAYERS))}"
    if "M7" in straps:
        detail += f"; supply straps cover {m7_supply_share(block):.1f}% of the cell area on M7"
    item("layers/supply", bool(straps) and straps <= STRAP_LAYERS, detail)


def m7_supply_share(block):
    """Supply strap area on M7 over the core outside the macros' halos."""
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            blocked.append((box.xMin() - HALO * units, box.yMin() - HALO * units,
                            box.xMax() + HALO * units, box.yMax() + HALO * units))

    def cell_area(x0, y0, x1, y1):
        x0, y0 = max(x0, core.xMin()), max(y0, core.yMin())
        x1, y1 = min(x1, core.xMax()), min(y1, core.yMax())
        if x1 <= x0 or y1 <= y0:
            return 0
        area = (x1 - x0) * (y1 - y0)
        for bx0, by0, bx1, by1 in blocked:
            w, h = min(x1, bx1) - max(x0, bx0), min(y1, by1) - max(y0, by0)
            if w > 0 and h > 0:
                area -= w * h
        return area

    total = cell_area(core.xMin(), core.yMin(), core.xMax(), core.yMax())
    covered = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for wire in net.getSWires() if net else []:
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    covered += cell_area(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return 100.0 * covered / total if total else 0.0


def follow(net):
    """The loads of a net, through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                loads += follow(output.getNet())
        else:
            loads.append(iterm)
    loads += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


def check_scan(block):
    flops = {inst.getId() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    lengths, seen, faults = [], set(), []
    for chain in range(CHAINS):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            loads = [load for load in follow(net) if isinstance(load, tuple) and load[1].startswith("scan_out")
                     or not isinstance(load, tuple) and load.getMTerm().getName() == "SI" and load.getInst().getId() in flops]
            if len(loads) != 1:
                faults.append(f"chain {chain} branches or stops after {length} flops")
                break
            if isinstance(loads[0], tuple):
                if loads[0][1] != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {loads[0][1]}")
                break
            inst = loads[0].getInst()
            if inst.getId() in seen:
                faults.append(f"chain {chain} loops at {bit_name(inst.getName())}")
                break
            seen.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
    if not any(lengths):
        item("scan/chains", False, "the chains are not stitched")
        return
    spread = max(lengths) - min(lengths)
    missing = len(flops) - len(seen)
    passed = not faults and spread <= 1 and missing == 0
    detail = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {missing} scan flops in no chain"
    item("scan/chains", passed, detail + ("" if not faults else "; " + "; ".join(faults[:3])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="the floorplan stage's database")
    parser.add_argument("placed", help="the placement stage's database")
    parser.add_argument("--flip-one-macro", action="store_true",
                        help="turn one page-buffer macro round in memory first (negative test)")
    parser.add_argument("--stretch-die", type=float, default=0.0, metavar="UM",
                        help="read the die this much wider than it is (negative test)")
    parser.add_argument("--waive", nargs=2, action="append", default=[], metavar=("ITEM", "REASON"),
                        help="report a failing item as waived, with its reason")
    args = parser.parse_args()
    waived.update(dict(args.waive))

    # A check that stops on a fault of its own counts as failed.
    def run(name, check, *arguments):
        try:
            return check(*arguments)
        except Exception as error:
            item(name, False, f"the check could not run: {type(error).__name__}: {error}")
            return None

    run("floorplan", check_floorplan, load(args.floorplan))
    placed = load(args.placed)
    run("outline", check_outline, placed, args.stretch_die)
    found = run("macros", check_macros, placed, args.flip_one_macro)
    if found is not None:
        run("keepouts", check_keepouts, placed, found)
    run("pins", check_pins, placed)
    run("layers", check_layers, placed)
    run("scan", check_scan, placed)

    failed = results.count(False)
    passed = results.count(True)
    print(f"check_floorplan: {passed} passed, {failed} failed" + (f", {results.count(None)} waived" if None in results else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
