import os
import re
import sys

from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
base_report, report, database, prefix = sys.argv[1:5]


def markers(path):
    found = []
    marker = None
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("violation type:"):
                marker = {"type": line.split(":", 1)[1].strip()}
            elif line.startswith("srcs:"):
                marker["sources"] = tuple(sorted(source for source in line.split()[1:]))
            elif line.startswith("bbox"):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not match:
                    sys.exit(f"eco fix: unparsed line in {path}: {line}")
                found.append((marker["type"], match.group(5), match.groups()[:4], marker.get("sources", ())))
    return found


# NEW MARKERS
# The router's check finds markers on the routed database that sign-off does
# not count, so only those that the ECO added are repaired.
before = set(markers(base_report))
added = [marker for marker in markers(report) if marker not in before]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
nets = set()
for marker in added:
    for source in marker[3]:
        kind, _, name = source.partition(":")
        net = block.findNet(name) if kind == "net" else None
        if net and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            nets.add(name)
print(f"eco fix: {len(added)} markers added by the ECO, {len(nets)} nets on them to reroute")

# Both nets of a marker lose their wires, because the router held the one
# that was not rerouted as fixed metal.
for name in sorted(nets):
    wire = block.findNet(name).getWire()
    if wire:
        wire.destroy(wire)
with open(f"{build}/{prefix}_nets.txt", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(nets)))
open(f"{build}/{prefix}_cells.txt", "w").close()
design.writeDb(f"{build}/{prefix}_place.odb")
design.evalTclString(f"write_def {build}/{prefix}_place.def")
