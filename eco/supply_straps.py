import argparse
import json
import sys

import odb

NETS = ("VDD", "VSS")

# STRAP RULES
# M8 and M9 carry only supply, so they are tried first, at the deck's widest
# strap (2 um) and narrower. M7 holds signals and is used only for regions
# where M8 and M9 have no room. Its straps take the widest width of its width
# table, on its tracks, at the new grid's pitch of 2.688 um a net, and join
# M8 only, so that no V6 comes to lie under wide M7.
LAYERS = {
    "M9": {"widths": [2000, 1500, 1000, 500], "net_pitch": 0, "joins": [("M8", "V8")]},
    "M8": {"widths": [2000, 1500, 1000, 500], "net_pitch": 0, "joins": [("M9", "V8"), ("M7", "V7")]},
    "M7": {"widths": [544], "net_pitch": 2688, "joins": [("M8", "V7")]},
}

# The deck asks for 45 nm between V7 cuts. Between M8 and M9 the sign-off
# GDS check needs a pitch of 0.114 um, as in the frozen grid.
CUTS = {
    "V7": {"size": 32, "spacing": 48, "enclosure": 20},
    "V8": {"size": 40, "spacing": 74, "enclosure": 46},
}

# M7 keeps 0.08 um beside a strap (corner spacing 0.075 um) and 0.1 um at
# its ends, which covers the end-of-line keep-out of narrow wires.
M7_SIDE = 80
M7_END = 100

REGION_MARGIN = 5000     # one M9 pitch on each side of a hot region
LEAST_CROSSINGS = 2      # a strap must join at least two straps of its net


def fail(message):
    print(f"supply_straps: {message}", file=sys.stderr)
    sys.exit(1)


# SHAPES
# Every shape on M7 to M9 is collected with its net: special wires and their
# vias, signal wires and vias, block pins and cell geometry.
def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


def collect_shapes(block, names):
    shapes = {name: [] for name in names}

    def add(layer, x0, y0, x1, y1, net, strap=False):
        if layer in shapes:
            shapes[layer].append((x0, y0, x1, y1, net, strap))

    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    for shape in via_boxes(via, *box.getViaXY()):
                        add(*shape, name)
                else:
                    add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), name, True)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for box in via_boxes(via, *shape.getViaXY()):
                        add(*box, name)
                else:
                    add(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), name)

    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), term.getNet().getName())

    # Cell geometry on these layers is rare (the kit's macros stop at M4), so
    # only masters that have some are transformed.
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = [box for box in master.getObstructions() if box.getTechLayer() and box.getTechLayer().getName() in shapes]
            for term in master.getMTerms():
                for pin in term.getMPins():
                    boxes += [box for box in pin.getGeometry() if box.getTechLayer() and box.getTechLayer().getName() in shapes]
            masters[master.getName()] = boxes
        for box in masters[master.getName()]:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            inst.getTransform().apply(rect)
            add(box.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), None)
    return shapes


# GEOMETRY
# A strap is handled in its own frame: "across" is the coordinate normal to
# it and "along" the one that it runs in.
def frame(box, vertical):
    x0, y0, x1, y1 = box[:4]
    return (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)


def unframe(across0, across1, along0, along1, vertical):
    return (across0, along0, across1, along1) if vertical else (along0, across0, along1, across1)


def subtract(span, cuts):
    free = [span]
    for low, high in sorted(cuts):
        kept = []
        for start, end in free:
            if high <= start or low >= end:
                kept.append((start, end))
                continue
            if low > start:
                kept.append((start, low))
            if high < end:
                kept.append((high, end))
        free = kept
    return free


class Layer:
    def __init__(self, tech, name):
        self.name = name
        self.layer = tech.findLayer(name)
        self.vertical = self.layer.getDirection() == "VERTICAL"

    def spacing(self, width, length):
        side = self.layer.findV55Spacing(width, length)
        return max(side, M7_SIDE) if self.name == "M7" else side

    def end_spacing(self, width, length):
        return max(self.spacing(width, length), M7_END) if self.name == "M7" else self.spacing(width, length)


def via_array(block, tech, cut_name, lower, upper, width, height, cache):
    rule = CUTS[cut_name]
    pitch = rule["size"] + rule["spacing"]
    columns = (width - 2 * rule["enclosure"] - rule["size"]) // pitch + 1
    rows = (height - 2 * rule["enclosure"] - rule["size"]) // pitch + 1
    key = (cut_name, width, height)
    if key not in cache:
        params = odb.dbViaParams()
        params.setBottomLayer(tech.findLayer(lower))
        params.setCutLayer(tech.findLayer(cut_name))
        params.setTopLayer(tech.findLayer(upper))
        params.setXCutSize(rule["size"])
        params.setYCutSize(rule["size"])
        params.setXCutSpacing(rule["spacing"])
        params.setYCutSpacing(rule["spacing"])
        x_enclosure = (width - columns * rule["size"] - (columns - 1) * rule["spacing"]) // 2
        y_enclosure = (height - rows * rule["size"] - (rows - 1) * rule["spacing"]) // 2
        params.setXBottomEnclosure(x_enclosure)
        params.setYBottomEnclosure(y_enclosure)
        params.setXTopEnclosure(x_enclosure)
        params.setYTopEnclosure(y_enclosure)
        params.setNumCutRows(rows)
        params.setNumCutCols(columns)
        via = odb.dbVia_create(block, f"eco_{cut_name.lower()}_{width}_{height}_{rows}x{columns}")
        via.setViaParams(params)
        cache[key] = via
    return cache[key], rows * columns


# STRAPS
# Candidate lines lie on the layer's tracks across each net's hot regions and
# run the whole core. A line is cut wherever it would come too near another
# shape. The longest piece that reaches into a hot region and crosses at
# least two straps of its own net on a joined layer is kept, from the first
# such crossing to the last, and gets a via array at every crossing.
def lay_straps(block, tech, shapes, name, spans, core, track, added, cache):
    layer = Layer(tech, name)
    rule = LAYERS[name]
    along_span = (core[1], core[3]) if layer.vertical else (core[0], core[2])
    across_span = (core[0], core[2]) if layer.vertical else (core[1], core[3])
    placed = {net: [] for net in NETS}
    last = {net: None for net in NETS}

    positions = sorted({position for net in NETS for low, high, _, _ in spans[net]
                        for position in range(track[0] + ((low - track[0]) // track[1] + 1) * track[1], high, track[1])})
    for position in positions:
        for net in NETS:
            reach = [(along0, along1) for low, high, along0, along1 in spans[net] if low <= position < high]
            if not reach:
                continue
            if rule["net_pitch"] and last[net] is not None and position - last[net] < rule["net_pitch"]:
                continue
            for width in rule["widths"]:
                strap = try_strap(layer, shapes, net, position, width, across_span, along_span, reach, rule["joins"])
                if strap:
                    break
            if not strap:
                continue
            across0, across1, along0, along1, crossings = strap
            rect = unframe(across0, across1, along0, along1, layer.vertical)
            if net not in added["wires"]:
                added["wires"][net] = odb.dbSWire_create(block.findNet(net), "ROUTED")
            swire = added["wires"][net]
            odb.dbSBox_create(swire, layer.layer, *rect, "STRIPE")
            shapes[name].append((*rect, net, True))
            cuts = 0
            for cut_name, lower, upper, box in crossings:
                via, count = via_array(block, tech, cut_name, lower, upper, box[2] - box[0], box[3] - box[1], cache)
                odb.dbSBox_create(swire, via, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, "STRIPE")
                cuts += count
            placed[net].append((rect, len(crossings), cuts))
            last[net] = position
    return placed


def try_strap(layer, shapes, net, position, width, across_span, along_span, reach, joins):
    across0 = position - width // 2
    across1 = across0 + width
    if across0 < across_span[0] or across1 > across_span[1]:
        return None

    blocked = []
    for box in shapes[layer.name]:
        b_across0, b_across1, b_along0, b_along1 = frame(box, layer.vertical)
        length = b_along1 - b_along0
        side = layer.spacing(max(width, b_across1 - b_across0), length)
        if b_across0 < across1 + side and b_across1 > across0 - side:
            end = layer.end_spacing(width, length)
            blocked.append((b_along0 - end, b_along1 + end))
    pieces = subtract(along_span, blocked)

    # Crossings with straps of the same net on the joined layers, wide enough
    # for one cut
    crossings = []
    for other, cut_name in joins:
        lower, upper = sorted([layer.name, other], key=lambda layer_name: int(layer_name[1:]))
        least = CUTS[cut_name]["size"] + 2 * CUTS[cut_name]["enclosure"]
        if width < least:
            continue
        for box in shapes.get(other, []):
            if box[4] != net or not box[5]:
                continue
            o_across0, o_across1, o_along0, o_along1 = frame(box, layer.vertical)
            if o_across0 <= across0 and o_across1 >= across1 and o_along1 - o_along0 >= least:
                crossings.append((o_along0, o_along1, cut_name, lower, upper))

    best = None
    for start, end in pieces:
        inside = sorted(crossing for crossing in crossings if crossing[0] >= start and crossing[1] <= end)
        if len(inside) < LEAST_CROSSINGS:
            continue
        along0, along1 = inside[0][0], max(crossing[1] for crossing in inside)
        if not any(along0 < high and along1 > low for low, high in reach):
            continue
        if best is None or along1 - along0 > best[3] - best[2]:
            vias = [(cut_name, lower, upper, unframe(across0, across1, low, high, layer.vertical))
                    for low, high, cut_name, lower, upper in inside]
            best = (across0, across1, along0, along1, vias)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="frozen design's database")
    parser.add_argument("hotspots", help="regions from eco/hotspots.py")
    parser.add_argument("output", help="database to write")
    parser.add_argument("report", help="text report to write")
    parser.add_argument("shapes", help="list of the new straps (layer and corners in database units)")
    args = parser.parse_args()

    with open(args.hotspots) as source:
        hot = json.load(source)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    tech = db.getTech()
    block = db.getChip().getBlock()
    units = block.getDefUnits()
    core = block.getCoreArea()
    core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    for net in NETS:
        if block.findNet(net) is None:
            fail(f"the database has no net {net}")

    shapes = collect_shapes(block, LAYERS)
    tracks = {}
    for grid in block.getTrackGrids():
        layer_name = grid.getTechLayer().getName()
        if layer_name in LAYERS:
            vertical = grid.getTechLayer().getDirection() == "VERTICAL"
            origin, _, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
            tracks[layer_name] = (origin, step)
    for layer_name in LAYERS:
        if layer_name not in tracks:
            fail(f"the database has no track grid on {layer_name}")

    # Regions that M8 and M9 serve are left out of the M7 step.
    regions = {net: [dict(region, served=[]) for region in hot["nets"][net]["regions"]] for net in NETS}
    added = {"wires": {}}
    cache = {}
    results = {}
    for name in ("M9", "M8", "M7"):
        vertical = Layer(tech, name).vertical
        spans = {}
        for net in NETS:
            spans[net] = []
            for region in regions[net]:
                if name == "M7" and region["served"]:
                    continue
                x0, y0, x1, y1 = (round(value * units) for value in region["box"])
                low, high, along0, along1 = (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)
                spans[net].append((low - REGION_MARGIN, high + REGION_MARGIN, along0 - REGION_MARGIN, along1 + REGION_MARGIN))
        placed = lay_straps(block, tech, shapes, name, spans, core, tracks[name], added, cache)
        results[name] = placed
        for net in NETS:
            for region in regions[net]:
                x0, y0, x1, y1 = (round(value * units) for value in region["box"])
                for rect, _, _ in placed[net]:
                    low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
                    if low < (x1 if vertical else y1) + REGION_MARGIN and high > (x0 if vertical else y0) - REGION_MARGIN:
                        region["served"].append(name)
                        break

    odb.write_db(db, args.output)

    # REPORT
    lines = [f"Hot spots (limit {hot['limit_pct']}% of the supply, tiles of {hot['tile_um']:g} um)", ""]
    for net in NETS:
        record = hot["nets"][net]
        lines.append(f"{net}: worst {record['worst_mv']:.2f} mV at {record['worst_at']}, "
                     f"{record['hot_pins']} pins {record['rule']}")
        for region in regions[net]:
            box = ", ".join(f"{value:g}" for value in region["box"])
            lines.append(f"  region ({box}) um: {region['pins']} pins, worst {region['worst_mv']:.2f} mV at "
                         f"{region['at']}, served by {' '.join(sorted(set(region['served']))) or 'nothing'}")
    lines += ["", "Supply metal added", "",
              f"{'layer':<6}{'net':<5}{'straps':>7}{'length um':>11}{'area um2':>10}{'via arrays':>11}{'cuts':>8}"]
    for name in ("M9", "M8", "M7"):
        for net in NETS:
            placed = results[name][net]
            length = sum(max(rect[2] - rect[0], rect[3] - rect[1]) for rect, _, _ in placed) / units
            area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect, _, _ in placed) / units ** 2
            lines.append(f"{name:<6}{net:<5}{len(placed):>7}{length:>11.1f}{area:>10.1f}"
                         f"{sum(arrays for _, arrays, _ in placed):>11}{sum(cuts for _, _, cuts in placed):>8}")
    lines += ["", "Straps (x0 y0 x1 y1 um)", ""]
    for name in ("M9", "M8", "M7"):
        for net in NETS:
            for rect, arrays, _ in results[name][net]:
                corners = " ".join(f"{value / units:.3f}" for value in rect)
                lines.append(f"{name} {net} {corners}  {arrays} via arrays")
    with open(args.shapes, "w") as listing:
        for name in ("M9", "M8", "M7"):
            for net in NETS:
                for rect, _, _ in results[name][net]:
                    listing.write(f"{name} {' '.join(str(value) for value in rect)}\n")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Straps (x0 y0 x1 y1 um)")]))


if __name__ == "__main__":
    main()
