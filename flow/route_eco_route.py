import glob
import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
threads = os.environ["THREADS"]
first, _, last = os.environ["ECO_WINDOW"].partition("-")
window = int(first)
windows = range(window, int(last or first) + 1)
part, parts = (int(value) for value in os.environ.get("ECO_PART", "0/1").split("/"))
tag = f"{window}" if parts == 1 else f"{window}_{part}"
source = f"{build}/{os.environ.get('ECO_INPUT', '6_2_1_eco')}"
wires_prefix = f"{build}/{os.environ.get('ECO_WIRES', '6_2_2_eco_wires')}"
started = time.time()


def log(text):
    print(f"eco route {os.environ['ECO_WINDOW']}: {text}, {time.time() - started:.0f} s", flush=True)


tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{source}_place.def")
block = design.getBlock()
layers = tech.getDB().getTech()

with open(f"{source}_nets.txt") as names:
    rerouted = {line.strip() for line in names if line.strip()}

# NEW CELLS
# Old wires that cross a new or moved cell would block its pin access or
# short its obstructions, and held wires cannot move, so those nets are
# rerouted as well. Decaps and fillers have only M1 obstructions.
tile = 5000
near_cells = {}
with open(f"{source}_cells.txt") as cells:
    for line in cells:
        name, *box = line.split()
        fill = name.startswith("DECAP")
        margin = 100 if fill else 200
        cell_layers = ("M1",) if fill else ("M1", "V1", "M2")
        x1, y1, x2, y2 = (int(value) for value in box)
        box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        for i in range(box[0] // tile, box[2] // tile + 1):
            for j in range(box[1] // tile, box[3] // tile + 1):
                near_cells.setdefault((i, j), []).append((box, cell_layers))


def crosses_new_cell(layer, box):
    for i in range(box[0] // tile, box[2] // tile + 1):
        for j in range(box[1] // tile, box[3] // tile + 1):
            for (x1, y1, x2, y2), cell_layers in near_cells.get((i, j), ()):
                if layer in cell_layers and box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
                    return True
    return False


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append([via.getBottomLayer().getName(), box, via.getName(), list(shape.getViaXY())])
            else:
                shapes.append([shape.getTechLayer().getName(), box, None, None])
    return shapes


held_shapes = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in rerouted:
        continue
    wire = net.getWire()
    if not wire:
        continue
    shapes = wire_shapes(wire)
    if any(crosses_new_cell(layer, box) for layer, box, via, origin in shapes):
        rerouted.add(net.getName())
    else:
        held_shapes[net.getName()] = shapes
log(f"{len(rerouted)} nets to reroute in all")

# STRIPS
# The detailed router's first pass visits every gcell of the grid and keeps
# the memory of each region that it loaded, 9.7 GB a tenth of the way across
# this die at 4 threads with only the changed nets to route. The nets are
# therefore routed in strips of the die, one session each, west to east,
# and each session holds the wires that the earlier strips routed. A strip
# that is too crowded for one session is cut into parts (ECO_PART=1/2 is
# the second of two), routed in the same order, and neighbouring strips with
# few nets can share a session (ECO_WINDOW=4-5), because the router's time
# follows the area that it sweeps more than the nets in it.
strip = 80000
die = block.getDieArea()


def net_box(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


strip_of = {}
boxes = {}
for name in rerouted:
    net = block.findNet(name)
    if net.getITermCount() + net.getBTermCount() < 2:
        continue
    boxes[name] = net_box(net)
    middle = (boxes[name][0] + boxes[name][2]) // 2 - die.xMin()
    strip_of[name] = (middle // strip, (middle % strip) * parts // strip)
mine = {name for name, (index, index_part) in strip_of.items() if index in windows and index_part == part}
output = f"{wires_prefix}_{tag}.json"
if not mine:
    with open(output, "w") as empty:
        json.dump({}, empty)
    log("no net in this strip")
    sys.exit(0)

earlier = {}
for path in sorted(glob.glob(f"{wires_prefix}_*.json")):
    index = [int(value) for value in path[len(wires_prefix) + 1:-5].split("_")]
    if (index + [0])[:2] < [window, part]:
        with open(path) as source:
            for name, record in json.load(source).items():
                earlier[name] = record["shapes"]

reach = 25000
low = min(boxes[name][0] for name in mine) - reach
high = max(boxes[name][2] for name in mine) + reach

# HELD NETS
# Every other net becomes special, with its wire shapes in reach as special
# wires, so that both routers take them as fixed metal and leave them. The
# shapes are marked COREWIRE, which the detailed router reads with flush
# ends, so that each box keeps exactly its own outline. Nets of later
# strips become special with no shapes and are not routed here.
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if net.getWire():
        odb.dbWire.destroy(net.getWire())
    if name in mine:
        continue
    shapes = earlier.get(name) or held_shapes.get(name) or []
    special = odb.dbSWire.create(net, "ROUTED")
    for layer, box, via, origin in shapes:
        if box[2] < low or box[0] > high:
            continue
        if via:
            technology_via = layers.findVia(via)
            odb.dbSBox.create(special, technology_via or block.findVia(via), origin[0], origin[1], "COREWIRE")
        else:
            odb.dbSBox.create(special, layers.findLayer(layer), *box, "COREWIRE")
    net.setSpecial()
    held += 1
log(f"{len(mine)} nets to route, {held} held, {len(earlier)} of them routed in earlier strips")

# GLOBAL ROUTE
# The layers and adjustments are those of the global routing stage.
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("set_global_routing_layer_adjustment M2 0.5")
design.evalTclString("set_global_routing_layer_adjustment M3 0.4")
design.evalTclString("set_global_routing_layer_adjustment M4-M7 0.2")
design.evalTclString("global_route -allow_congestion")
log("global route done")

# AREA OF WORK
# The die and its gcell grid are cut down to the strip's global routes and a
# margin, and the cells, pins and special shapes outside are deleted from
# this session's copy, so that the detailed router loads and accesses only
# them. The router stretches the last gcell to the die's edge, so the die
# must shrink with the grid.
grid = block.getGCellGrid()
columns = grid.getGridX()
rows = grid.getGridY()
margin = 5000
guides = [guide.getBox() for name in mine for guide in block.findNet(name).getGuides()]
x1 = max(min(box.xMin() for box in guides) - margin, die.xMin())
x2 = min(max(box.xMax() for box in guides) + margin, die.xMax())
y1 = max(min(box.yMin() for box in guides) - margin, die.yMin())
y2 = min(max(box.yMax() for box in guides) + margin, die.yMax())
first_column = max(index for index, x in enumerate(columns) if x <= x1)
last_column = min([index for index, x in enumerate(columns) if x >= x2] or [len(columns) - 1])
first_row = max(index for index, y in enumerate(rows) if y <= y1)
last_row = min([index for index, y in enumerate(rows) if y >= y2] or [len(rows) - 1])
x1, y1 = columns[first_column], rows[first_row]
x2 = die.xMax() if last_column == len(columns) - 1 else columns[last_column]
y2 = die.yMax() if last_row == len(rows) - 1 else rows[last_row]
step_x = columns[1] - columns[0]
step_y = rows[1] - rows[0]
grid.resetGrid()
grid.addGridPatternX(x1, last_column - first_column + 1, step_x)
grid.addGridPatternY(y1, last_row - first_row + 1, step_y)
block.setDieArea(odb.Rect(x1, y1, x2, y2))


def inside(box):
    return box.xMin() >= x1 and box.xMax() <= x2 and box.yMin() >= y1 and box.yMax() <= y2


def touches(box):
    if not (box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2):
        return False
    return not trimmed or near_guides(box)


# A repair round routes a few nets spread over the die. Cells and special
# shapes away from their guides are deleted as well, so that the router's
# sweep finds nothing to load there.
trimmed = os.environ.get("ECO_TRIM") == "1"
near = {}
for box in guides:
    for i in range((box.xMin() - margin) // tile, (box.xMax() + margin) // tile + 1):
        for j in range((box.yMin() - margin) // tile, (box.yMax() + margin) // tile + 1):
            near.setdefault((i, j), []).append(box)


def near_guides(box):
    for i in range(box.xMin() // tile, box.xMax() // tile + 1):
        for j in range(box.yMin() // tile, box.yMax() // tile + 1):
            for guide in near.get((i, j), ()):
                if (box.xMax() > guide.xMin() - margin and box.xMin() < guide.xMax() + margin
                        and box.yMax() > guide.yMin() - margin and box.yMin() < guide.yMax() + margin):
                    return True
    return False


cells_out = 0
for inst in list(block.getInsts()):
    if not inside(inst.getBBox()) or (trimmed and not near_guides(inst.getBBox())):
        odb.dbInst.destroy(inst)
        cells_out += 1
for bterm in list(block.getBTerms()):
    if bterm.getNet().getName() not in mine and not inside(bterm.getBBox()):
        odb.dbBTerm.destroy(bterm)
shapes_out = 0
for net in block.getNets():
    if not net.isSpecial():
        continue
    for special in net.getSWires():
        for box in list(special.getWires()):
            if not touches(box):
                odb.dbSBox.destroy(box)
                shapes_out += 1
log(f"area of work {(x2 - x1) / 1000:.1f} x {(y2 - y1) / 1000:.1f} um, "
    f"{cells_out} cells and {shapes_out} special shapes outside it deleted")

design.evalTclString(f"detailed_route -output_drc {wires_prefix}_drc_{tag}.rpt -verbose 1")
log("detailed route done")

# WIRES
# Each net's wire is written as the decoder reads it, for the splice, and
# as shapes, for the strips after this one. The Python decoder cannot
# return a patch's offsets, so they are read from this session's DEF, in
# the order that the writer took them from the same wire.
design.evalTclString(f"write_def {wires_prefix}_strip.def")
patches = {}
current = None
with open(f"{wires_prefix}_strip.def") as definition:
    in_nets = False
    for line in definition:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            if line.lstrip().startswith("- "):
                current = line.split()[1]
            if current in mine and "RECT" in line:
                for offsets in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
                    patches.setdefault(current, []).append([int(value) for value in offsets])
os.remove(f"{wires_prefix}_strip.def")

decoder = odb.dbWireDecoder
wires = {}
unrouted = []
for name in sorted(mine):
    wire = block.findNet(name).getWire()
    if not wire:
        unrouted.append(name)
        continue
    reader = odb.dbWireDecoder()
    reader.begin(wire)
    steps = []
    points = {}
    while True:
        opcode = reader.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.PATH:
            steps.append(["path", reader.getLayer().getName(), reader.getWireType()])
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            kind = {decoder.JUNCTION: "junction", decoder.SHORT: "short", decoder.VWIRE: "virtual"}[opcode]
            steps.append([kind, points[reader.getJunctionValue()], reader.getLayer().getName(),
                          reader.getWireType()])
        elif opcode == decoder.POINT:
            points[reader.getJunctionId()] = len(steps)
            steps.append(["point", *reader.getPoint()])
        elif opcode == decoder.POINT_EXT:
            points[reader.getJunctionId()] = len(steps)
            steps.append(["point", *reader.getPoint_ext()])
        elif opcode == decoder.TECH_VIA:
            points[reader.getJunctionId()] = len(steps)
            steps.append(["tech_via", reader.getTechVia().getName()])
        elif opcode == decoder.VIA:
            points[reader.getJunctionId()] = len(steps)
            steps.append(["via", reader.getVia().getName()])
        elif opcode == decoder.RECT:
            steps.append(["rect", *patches[name].pop(0)])
        elif opcode == decoder.RULE:
            steps[-1].append(reader.getRule().getNonDefaultRule().getName())
        elif opcode == decoder.ITERM:
            steps.append(["iterm", reader.getITerm().getName()])
        elif opcode == decoder.BTERM:
            steps.append(["bterm", reader.getBTerm().getName()])
    wires[name] = {"steps": steps, "shapes": wire_shapes(wire)}

with open(output, "w") as result:
    json.dump(wires, result)
log(f"{len(wires)} nets written, {len(unrouted)} left unrouted")
if unrouted:
    print("eco route: unrouted " + " ".join(unrouted[:20]))
    sys.exit(1)
