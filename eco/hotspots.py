#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-0-9.eE+]+) V", re.M)
NETS = ("VDD", "VSS")


def fail(message):
    print(f"hotspots: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_limit(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read [limits] ir_drop_pct from {path}: {error}")


# The ground rail's log gives 0 V, so both rails take the supply from VDD's.
def read_supply(folder):
    log = folder / "VDD.log"
    match = SUPPLY.search(log.read_text()) if log.exists() else None
    if not match or float(match.group(1)) <= 0:
        fail(f"cannot read the supply voltage from {log}")
    return float(match.group(1))


# The map must come from the virus run on the start database. The run's report
# names project files by checksum, and the run keeps a copy of the database
# that it read, which covers a database given by absolute path.
def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_run(folder, start, workload):
    run = folder.parent
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {run / 'report.json'}: {error}")
    start_sum = checksum(start)
    copy = run / "layout" / "final.odb"
    if start_sum not in report.get("inputs", {}).values() and not (copy.exists() and checksum(copy) == start_sum):
        fail(f"the run in {run} was not made on {start}")
    power = report.get("checks", {}).get("power", {})
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    if f"on the run {workload}," not in total:
        fail(f"the run in {run} is not the workload {workload}: '{total}'")


# A ground rail's drop is its rise above 0 V.
def read_drops(folder, net, supply):
    path = folder / f"{net}.voltage.csv"
    if not path.exists():
        fail(f"{path} is missing")
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"cannot read the row {row} of {path}")
            drop = supply - volts if net == "VDD" else volts
            pins.append((drop * 1e3, x, y, row["Instance"].replace("\\", "")))
    if not pins:
        fail(f"{path} holds no voltages")
    return pins


# REGIONS
# Hot pins are binned on a square tile grid, and tiles that touch, corners
# included, form one region.
def regions(hot, tile):
    tiles = {}
    for pin in hot:
        key = (int(pin[1] // tile), int(pin[2] // tile))
        tiles.setdefault(key, []).append(pin)
    found = []
    seen = set()
    for start in sorted(tiles):
        if start in seen:
            continue
        group, stack = [], [start]
        seen.add(start)
        while stack:
            column, row = stack.pop()
            group.append((column, row))
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    other = (column + dx, row + dy)
                    if other in tiles and other not in seen:
                        seen.add(other)
                        stack.append(other)
        pins = [pin for key in group for pin in tiles[key]]
        worst = max(pins)
        found.append({
            "box": [min(c for c, _ in group) * tile, min(r for _, r in group) * tile,
                    (max(c for c, _ in group) + 1) * tile, (max(r for _, r in group) + 1) * tile],
            "worst_mv": round(worst[0], 3),
            "at": worst[3],
            "x": worst[1],
            "y": worst[2],
            "pins": len(pins),
        })
    return sorted(found, key=lambda region: -region["worst_mv"])


def main():
    parser = argparse.ArgumentParser(description="Static IR hot spots from sign-off's voltage files")
    parser.add_argument("ir", help="the ir folder of a sign-off power,ir run")
    parser.add_argument("output", help="JSON to write")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--start", required=True, help="database that the run analysed")
    parser.add_argument("--workload", default="test=virus")
    parser.add_argument("--tile", type=float, default=5.0, help="tile edge in um")
    parser.add_argument("--worst-pct", type=float, default=1.0,
                        help="share of pins taken when no pin is over the limit")
    args = parser.parse_args()

    folder = Path(args.ir)
    check_run(folder, args.start, args.workload)
    limit_pct = read_limit(args.limits)
    supply = read_supply(folder)
    result = {"limit_pct": limit_pct, "tile_um": args.tile, "nets": {}}
    for net in NETS:
        pins = sorted(read_drops(folder, net, supply), reverse=True)
        limit_mv = limit_pct / 100 * supply * 1e3

        # A map that is under the limit everywhere still gets its worst pins.
        over = [pin for pin in pins if pin[0] > limit_mv]
        if over:
            hot, rule = over, f"over the limit of {limit_mv:.2f} mV"
        else:
            hot = pins[:max(1, round(len(pins) * args.worst_pct / 100))]
            rule = f"worst {args.worst_pct:g}% of pins, from {hot[-1][0]:.2f} mV"

        found = regions(hot, args.tile)
        result["nets"][net] = {
            "supply_v": supply,
            "limit_mv": round(limit_mv, 3),
            "worst_mv": round(pins[0][0], 3),
            "worst_at": f"{pins[0][3]} ({pins[0][1]:.2f}, {pins[0][2]:.2f})",
            "rule": rule,
            "hot_pins": len(hot),
            "regions": found,
        }
        print(f"hotspots: {net} worst {pins[0][0]:.2f} mV ({pins[0][0] / supply / 10:.2f}%) at {pins[0][3]}, "
              f"{len(hot)} pins {rule}, {len(found)} regions")

    Path(args.output).write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
