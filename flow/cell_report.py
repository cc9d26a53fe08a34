#!/usr/bin/env python3
# ==============================================================================
# cell_report.py : approved-cell, SLVT and utilization report of a database
# ==============================================================================
# Run as: openroad -python -exit -no_init flow/cell_report.py --db X.odb ...

import argparse
import collections
import pathlib
import sys

import odb

SLVT_CAP_PCT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavour(master_name):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master_name.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--dont-use", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--bar", action="append", default=[],
                        help="bar one more cell, to see the check fail")
    args = parser.parse_args()

    barred = set(args.dont_use.read_text().split()) | set(args.bar)
    if not barred:
        sys.exit(f"cell_report.py: {args.dont_use} lists no cell")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()

    # Instances by master
    masters = collections.Counter()
    area = collections.Counter()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        masters[master.getName()] += 1
        size = master.getWidth() * master.getHeight() * to_um * to_um
        if master.isBlock():
            area["macro"] += size
        elif master.getName().startswith(PHYSICAL[0]):
            area["tap"] += size
        elif not master.getName().startswith(PHYSICAL[1:]):
            area["cell"] += size
        if not inst.isPlaced():
            unplaced += 1

    # Approved list
    off_list = sorted(name for name in masters if name in barred)
    logic = {name: count for name, count in masters.items()
             if flavour(name) and not name.startswith(PHYSICAL)}
    unknown = sorted(name for name in masters
                     if not flavour(name) and not name.startswith("fakeram7_"))
    by_flavour = collections.Counter()
    for name, count in logic.items():
        by_flavour[flavour(name)] += count
    total = sum(by_flavour.values())
    slvt_pct = 100.0 * by_flavour["SLVT"] / total if total else 0.0

    # Utilization as cells, taps and macros over the core
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() * to_um * to_um
    die = block.getDieArea()
    used = area["cell"] + area["tap"] + area["macro"]
    utilization = 100.0 * used / core_area

    lines = [
        f"database            {args.db}",
        f"die                 {die.dx() * to_um:.3f} x {die.dy() * to_um:.3f} um "
        f"({die.dx() * die.dy() * to_um * to_um:.1f} um2)",
        f"core                {core.dx() * to_um:.3f} x {core.dy() * to_um:.3f} um ({core_area:.1f} um2)",
        f"standard cells      {total} (no tap, fill or decap)",
        f"  LVT               {by_flavour['LVT']}",
        f"  RVT               {by_flavour['RVT']}",
        f"  SLVT              {by_flavour['SLVT']} ({slvt_pct:.2f}%, cap {SLVT_CAP_PCT:.0f}%)",
        f"macros              {sum(c for n, c in masters.items() if n.startswith('fakeram7_'))}",
        f"cell area           {area['cell']:.1f} um2",
        f"tap area            {area['tap']:.1f} um2",
        f"macro area          {area['macro']:.1f} um2",
        f"utilization         {utilization:.2f}% (cells, taps and macros over the core)",
        f"unplaced            {unplaced}",
        f"cells off the list  {sum(masters[n] for n in off_list)}",
    ]
    for name in off_list:
        lines.append(f"  {name} {masters[name]}")
    if unknown:
        lines.append(f"masters of no known flavour: {', '.join(unknown)}")

    failures = []
    if off_list:
        failures.append("instances of barred cells")
    if slvt_pct > SLVT_CAP_PCT:
        failures.append(f"SLVT share {slvt_pct:.2f}% above {SLVT_CAP_PCT:.0f}%")
    if unknown:
        failures.append("masters of no known flavour")
    if unplaced:
        failures.append(f"{unplaced} unplaced instances")
    if total == 0:
        failures.append("no standard cells")
    lines.append("FAIL  " + "; ".join(failures) if failures else "PASS")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
