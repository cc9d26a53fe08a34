#!/usr/bin/env python3
# ==============================================================================
# sram_guard.py : SRAM guard bands from the kit's flip-flops
# ==============================================================================
# The SRAM views hold one typical corner. Each check and the clock-to-output
# of a macro are moved to SS and FF by the largest change that the kit's
# flip-flops show there, over table entries whose slews lie within the
# range seen at the macro pins (up to 80 ps). The change is taken both as a
# difference and as a ratio (entries of at least 20 ps at TT), and the larger
# harm counts. Prints the table of the specification's section 7.7.

import argparse
import glob
import math
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
CELLS = ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2")
SLEW_POINTS = 5
RATIO_FLOOR_PS = 20.0
SRAMS = ("fakeram7_256x32", "fakeram7_128x64")
ARCS = {"hold_rising": "hold", "setup_rising": "setup", "rising_edge": "clock to output"}


def arc_tables(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"FAIL {cell} is not in its library")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    found = {}
    for timing in re.finditer(r"timing \(\) \{(.*?)\n {6}\}", body, re.S):
        kind = re.search(r"timing_type : (\w+);", timing.group(1))
        if not kind or kind.group(1) not in ARCS:
            continue
        for table, values in re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint) \(\w+\) \{.*?"
                                        r"values \((.*?)\);", timing.group(1), re.S):
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            if len(rows) != 7 or any(len(row) != 7 for row in rows):
                sys.exit(f"FAIL {cell} {kind.group(1)} {table}: table is not 7x7")
            found.setdefault((kind.group(1), table), rows)
    if not found:
        sys.exit(f"FAIL no timing arcs read for {cell}")
    return found


def sram_values(path):
    text = open(path).read()
    values = {}
    for timing in re.finditer(r"timing_type : (\w+) *;(.*?)\n {8}\}", text, re.S):
        if timing.group(1) not in ARCS:
            continue
        for block in re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{(.*?)\}",
                                timing.group(2), re.S):
            numbers = re.search(r"values \((.*)\)", block, re.S)
            if numbers:
                for number in re.findall(r"[\d.]+", numbers.group(1)):
                    values.setdefault(timing.group(1), set()).add(float(number) * 1000.0)
    if set(values) != set(ARCS) or any(len(found) != 1 for found in values.values()):
        sys.exit(f"FAIL {path}: expected one value for each of {sorted(ARCS)}, read {values}")
    return {kind: found.pop() for kind, found in values.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--tcl", help="also write the guards as a Tcl dict")
    args = parser.parse_args()

    # Changes of the flip-flops from TT
    changes = {}
    for vt, suffix in VTS.items():
        texts = {}
        for corner in CORNERS:
            paths = glob.glob(f"{args.lib_dir}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib")
            if len(paths) != 1:
                sys.exit(f"FAIL {len(paths)} sequential libraries of {vt} at {corner} in {args.lib_dir}")
            texts[corner] = open(paths[0]).read()
        for cell in CELLS:
            name = f"{cell}_ASAP7_75t_{suffix}"
            tables = {corner: arc_tables(texts[corner], name) for corner in CORNERS}
            for key, typical in tables["TT"].items():
                for corner in ("SS", "FF"):
                    other = tables[corner].get(key)
                    if other is None:
                        sys.exit(f"FAIL {name} {key} missing at {corner}")
                    entry = changes.setdefault((ARCS[key[0]], corner), {"up": -math.inf, "down": math.inf,
                                                                         "high": -math.inf, "low": math.inf})
                    for i in range(SLEW_POINTS):
                        for j in range(SLEW_POINTS):
                            delta = other[i][j] - typical[i][j]
                            entry["up"] = max(entry["up"], delta)
                            entry["down"] = min(entry["down"], delta)
                            if abs(typical[i][j]) >= RATIO_FLOOR_PS:
                                ratio = other[i][j] / typical[i][j]
                                entry["high"] = max(entry["high"], ratio)
                                entry["low"] = min(entry["low"], ratio)

    # The macros' own figures
    sram = None
    for name in SRAMS:
        values = sram_values(f"{args.lib_dir}/{name}.lib")
        if sram is not None and values != sram:
            sys.exit(f"FAIL {name} differs from {SRAMS[0]}: {values} against {sram}")
        sram = values

    # Guard of each check that reads a typical figure
    rows = [
        ("hold into the macro", "FF", "hold", sram["hold_rising"], "grows"),
        ("hold into the macro", "SS", "hold", sram["hold_rising"], "grows"),
        ("setup into the macro", "SS", "setup", sram["setup_rising"], "grows"),
        ("setup from the macro", "SS", "clock to output", sram["rising_edge"], "grows"),
        ("hold from the macro", "FF", "clock to output", sram["rising_edge"], "shrinks"),
    ]
    guards = []
    print(f"{'check':22s} {'corner':6s} {'typical':>8s} {'difference':>11s} {'ratio':>7s} {'guard':>6s}")
    for label, corner, arc, typical, harm in rows:
        entry = changes[(arc, corner)]
        if harm == "grows":
            difference, ratio = entry["up"], entry["high"]
            guard = max(difference, (ratio - 1.0) * typical)
        else:
            difference, ratio = -entry["down"], entry["low"]
            guard = max(difference, (1.0 - ratio) * typical)
        guards.append((label, corner, math.ceil(max(guard, 0.0))))
        print(f"{label:22s} {corner:6s} {typical:8.1f} {difference:11.1f} {ratio:7.2f} {guards[-1][2]:6d}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Generated by flow/sram_guard.py\n")
            for label, corner, guard in guards:
                out.write(f"dict set spr_sram_guards {{{label}}} {corner} {guard}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
