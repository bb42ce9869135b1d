import glob
import json
import os
import sys

import odb

build = os.environ["BUILD_DIR"]
source = f"{build}/{os.environ.get('ECO_INPUT', '6_2_1_eco')}"
wires_prefix = f"{build}/{os.environ.get('ECO_WIRES', '6_2_2_eco_wires')}"
output = os.environ.get("ECO_OUTPUT", f"{build}/6_2_eco.odb")

db = odb.dbDatabase.create()
odb.read_db(db, f"{source}_place.odb")
tech = db.getTech()
block = db.getChip().getBlock()

wires = {}
for path in glob.glob(f"{wires_prefix}_*.json"):
    with open(path) as source:
        for name, record in json.load(source).items():
            wires[name] = record["steps"]


def non_default_rule(name):
    return block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)


# SPLICE
# Each net's old wire, if the repair left one, gives way to the new one.
# Junctions refer to the step that made their point, which the encoder
# numbers afresh.
missing = []
for name, steps in wires.items():
    net = block.findNet(name)
    if net is None:
        missing.append(name)
        continue
    if net.getWire():
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for index, step in enumerate(steps):
        kind = step[0]
        if kind == "path" and len(step) > 3:
            layer = tech.findLayer(step[1])
            encoder.newPath(layer, step[2], non_default_rule(step[3]).getLayerRule(layer))
        elif kind == "path":
            encoder.newPath(tech.findLayer(step[1]), step[2])
        elif kind == "junction" and len(step) > 4:
            layer = tech.findLayer(step[2])
            encoder.newPath(junctions[step[1]], step[3], non_default_rule(step[4]).getLayerRule(layer))
        elif kind == "junction":
            encoder.newPath(junctions[step[1]], step[3])
        elif kind == "short":
            encoder.newPathShort(junctions[step[1]], tech.findLayer(step[2]), step[3])
        elif kind == "virtual":
            encoder.newPathVirtualWire(junctions[step[1]], tech.findLayer(step[2]), step[3])
        elif kind == "point":
            junctions[index] = encoder.addPoint(*step[1:])
        elif kind == "tech_via":
            junctions[index] = encoder.addTechVia(tech.findVia(step[1]))
        elif kind == "via":
            via = block.findVia(step[1])
            if via is None:
                missing.append(f"{name} via {step[1]}")
                break
            junctions[index] = encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(*step[1:])
        elif kind == "iterm":
            instance, _, terminal = step[1].rpartition("/")
            encoder.addITerm(block.findInst(instance).findITerm(terminal))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()

if missing:
    print("eco splice: not found in the repaired database: " + " ".join(missing[:20]))
    sys.exit(1)

# Every signal net with two or more pins must now have a wire.
unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
            and net.getITermCount() + net.getBTermCount() > 1 and not net.getWire()]
print(f"eco splice: {len(wires)} nets spliced, {len(unrouted)} signal nets without a wire")
if unrouted:
    print("eco splice: unrouted " + " ".join(unrouted[:20]))
    sys.exit(1)

odb.write_db(db, output)
