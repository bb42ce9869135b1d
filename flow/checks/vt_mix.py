import argparse
import os
import re
import sys
from collections import Counter

import odb

MAX_SLVT_PCT = 35.0
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(?P<stem>\w+)_ASAP7_75t_(?P<vt>L|R|SL)$")

# Physical-only cells carry no logic, so they stay out of the share, as they
# do in the placed cell count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


def fail(message):
    print(f"VT MIX FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--swap-to-slvt", type=float, default=0.0, metavar="PCT",
                        help="turn this share of the RVT and LVT cells into SLVT in memory first (negative test)")
    args = parser.parse_args()

    if not os.path.exists(args.database):
        fail(f"{args.database} is missing")
    block = odb.read_db(odb.dbDatabase.create(), args.database).getChip().getBlock()
    database = block.getDataBase()

    if args.swap_to_slvt:
        others = [inst for inst in block.getInsts()
                  if (match := KIT_CELL.match(inst.getMaster().getName())) and match.group("vt") != "SL"
                  and not PHYSICAL.match(match.group("stem")) and not inst.isDoNotTouch()]
        chosen = others[:round(len(others) * args.swap_to_slvt / 100.0)]
        for inst in chosen:
            stem = KIT_CELL.match(inst.getMaster().getName()).group("stem")
            master = database.findMaster(f"{stem}_ASAP7_75t_SL")
            if master is None or not inst.swapMaster(master):
                fail(f"cannot swap {inst.getName()} to the SLVT {stem}")
        print(f"vt_mix: {len(chosen)} cells swapped to SLVT in memory")

    # COUNT
    counts = Counter()
    physical = Counter()
    unknown = Counter()
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        match = KIT_CELL.match(master.getName())
        if match is None:
            unknown[master.getName()] += 1
        elif PHYSICAL.match(match.group("stem")):
            physical[match.group("stem")] += 1
        else:
            counts[VT[match.group("vt")]] += 1

    if unknown:
        fail("cells of no known Vt: " + ", ".join(f"{name} x{count}" for name, count in unknown.most_common(5)))
    total = sum(counts.values())
    if total == 0:
        fail("the database holds no standard cells")

    for vt in ("LVT", "RVT", "SLVT"):
        print(f"vt_mix: {vt:4s} {counts[vt]:7d} cells {100.0 * counts[vt] / total:5.1f}%")
    left_out = ", ".join(f"{name} x{count}" for name, count in sorted(physical.items())) or "none"
    print(f"vt_mix: counted {total} logic, clock and tie cells, left out {macros} macros and "
          f"{sum(physical.values())} physical cells ({left_out})")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= MAX_SLVT_PCT else "FAIL"
    print(f"VT MIX {verdict}: SLVT {share:.1f}% of {total} cells, limit {MAX_SLVT_PCT:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
