# ==============================================================================
# check_floorplan.py : placed database held to the floorplan and scan targets
# ==============================================================================
# Run as: openroad -python -exit flow/check_floorplan.py DB CONFIG_MK

import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.02
CHANNEL_RANGE = (4.0, 8.0)
TOP_SIGNAL_LAYER = "M7"

SAMPLE_PAIRS = [
    (r"u_luma_slot0_bank0\.u_macro$", r"u_luma_slot1_bank0\.u_macro$"),
    (r"u_luma_slot0_bank1\.u_macro$", r"u_luma_slot1_bank1\.u_macro$"),
    (r"u_luma_slot0_bank2\.u_macro$", r"u_luma_slot1_bank2\.u_macro$"),
    (r"u_luma_slot0_bank3\.u_macro$", r"u_luma_slot1_bank3\.u_macro$"),
    (r"u_chroma_bank0\.u_macro$", r"u_chroma_bank1\.u_macro$"),
    (r"u_chroma_bank2\.u_macro$", r"u_chroma_bank3\.u_macro$"),
]
FIFO_PAIRS = {
    "north": (r"^u_desc_fifo\..*u_ram_even\.u_macro$", r"^u_desc_fifo\..*u_ram_odd\.u_macro$"),
    "south": (r"^u_out_fifo\..*u_ram_even\.u_macro$", r"^u_out_fifo\..*u_ram_odd\.u_macro$"),
}
PIN_SIDES = [
    (r"^(fab_in_.*|fab_clk|fab_rst_n)$", "west"),
    (r"^fab_out_", "east"),
    (r"^(desc_|pix_|reg_|scan_)|^(clk|rst_n)$", "north"),
    (r"^smp_", "south"),
]
FENCES = {1: ("passthru_stage1", "west"), 2: ("passthru_stage2", "east")}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def find_one(block, master, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
    return found[0] if len(found) == 1 else None


def flow_setting(config_text, name):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", config_text, re.M)
    return match.group(1) if match else None


def is_flop(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def check_outline(report, block, die, core):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("die aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f} (target {ASPECT} +/- {ASPECT_TOLERANCE})")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of {core_area:.0f} um2 (target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")


def check_pair(report, block, label, west, east, master):
    if west is None or east is None:
        report.check(f"pair {label}", False, f"{master} instances not found")
        return None
    west_box = box_um(block, west.getBBox())
    east_box = box_um(block, east.getBBox())
    channel = east_box[0] - west_box[2]
    ok = (west.getOrient() == "MY" and east.getOrient() == "R0"
          and abs(west_box[1] - east_box[1]) < 1e-3
          and CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1])
    report.check(f"pair {label}", ok,
                 f"{west.getName()} {west.getOrient()}, {east.getName()} {east.getOrient()}, channel {channel:.2f} um")
    return (west_box[2], west_box[1], east_box[0], west_box[3])


def check_blockage(report, block, label, channel):
    x0, y0, x1, y1 = channel
    covered = False
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            continue
        bx0, by0, bx1, by1 = box_um(block, blockage.getBBox())
        if bx0 <= x0 + 0.06 and bx1 >= x1 - 0.06 and by0 <= y0 + 0.06 and by1 >= y1 - 0.06:
            covered = True
    report.check(f"blockage {label}", covered, f"channel {x0:.2f}..{x1:.2f} x {y0:.2f}..{y1:.2f} um")


def check_macros(report, block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    placed = [inst for inst in macros if inst.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED", "COVER")]
    inside = [inst for inst in placed
              if core[0] - 1e-3 <= box_um(block, inst.getBBox())[0]
              and box_um(block, inst.getBBox())[2] <= core[2] + 1e-3
              and core[1] - 1e-3 <= box_um(block, inst.getBBox())[1]
              and box_um(block, inst.getBBox())[3] <= core[3] + 1e-3]
    report.check("macros placed", len(macros) == 16 and len(inside) == 16,
                 f"{len(macros)} macros, {len(placed)} placed, {len(inside)} inside the core")

    # Sample row across the middle
    row = []
    for index, (west_pattern, east_pattern) in enumerate(SAMPLE_PAIRS):
        west = find_one(block, "fakeram7_256x32", west_pattern)
        east = find_one(block, "fakeram7_256x32", east_pattern)
        channel = check_pair(report, block, f"sample {index}", west, east, "fakeram7_256x32")
        if channel:
            check_blockage(report, block, f"sample {index}", channel)
            row.append(channel)
    middle = (core[1] + core[3]) / 2
    row_ok = (len(row) == len(SAMPLE_PAIRS)
              and len({round(channel[1], 3) for channel in row}) == 1
              and row[0][1] <= middle <= row[0][3])
    row_bottom = row[0][1] if row else 0.0
    row_top = row[0][3] if row else 0.0
    report.check("sample row", row_ok, f"one row at {row_bottom:.2f}..{row_top:.2f} um, core middle {middle:.2f} um")

    # FIFOs north and south of the row
    for side, (west_pattern, east_pattern) in FIFO_PAIRS.items():
        west = find_one(block, "fakeram7_128x64", west_pattern)
        east = find_one(block, "fakeram7_128x64", east_pattern)
        channel = check_pair(report, block, f"fifo {side}", west, east, "fakeram7_128x64")
        if channel:
            check_blockage(report, block, f"fifo {side}", channel)
            ok = channel[1] >= row_top if side == "north" else channel[3] <= row_bottom
            report.check(f"fifo {side} side", ok and bool(row), f"{channel[1]:.2f}..{channel[3]:.2f} um")
    return row_bottom, row_top


def pin_side(block, die, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(block, box)
            distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
            return min(distances, key=distances.get), box.getTechLayer(), (y0 + y1) / 2
    return None, None, None


def check_pins(report, block, die, tech, fence_spans):
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    wrong_side, too_high, unplaced, outside_strip, unmatched = [], [], [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer, middle = pin_side(block, die, bterm)
        if side is None:
            unplaced.append(name)
            continue
        if layer.getRoutingLevel() > top_level:
            too_high.append(f"{name} on {layer.getName()}")
        expected = next((want for pattern, want in PIN_SIDES if re.search(pattern, name)), None)
        if expected is None:
            unmatched.append(name)
        elif side != expected:
            wrong_side.append(f"{name} on {side}, expected {expected}")
        elif expected in fence_spans and not fence_spans[expected][0] <= middle <= fence_spans[expected][1]:
            outside_strip.append(f"{name} at y {middle:.2f}")
    report.check("pin sides", not (wrong_side or unplaced or unmatched),
                 "; ".join((wrong_side + [f"{n} unplaced" for n in unplaced]
                            + [f"{n} has no side" for n in unmatched])[:5]) or "every pin on its edge")
    report.check("pass-through pins", not outside_strip,
                 "; ".join(outside_strip[:5]) or "west and east pins within their strips")
    report.check("pin layers", not too_high, "; ".join(too_high[:5]) or f"no signal pin above {TOP_SIGNAL_LAYER}")


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    report.check("scan flops", bool(flops) and not plain,
                 f"{len(flops)} flops, {len(plain)} not SDFH"
                 + (f": {', '.join(i.getName() + ' ' + i.getMaster().getName() for i in plain[:3])}" if plain else ""))


def check_fences(report, block, core, row_bottom, row_top):
    spans = {}
    for stage, (name, side) in FENCES.items():
        region = block.findRegion(name)
        if region is None or not region.getBoundaries():
            report.check(f"fence stage {stage}", False, f"no region {name}")
            continue
        x0, y0, x1, y1 = box_um(block, region.getBoundaries()[0])
        spans[side] = (y0, y1)
        on_edge = abs(x0 - core[0]) < 1e-3 if side == "west" else abs(x1 - core[2]) < 1e-3
        exclusive = str(region.getRegionType()) == "EXCLUSIVE"
        members = [inst for inst in block.getInsts()
                   if re.match(rf"u_passthru\.stage{stage}_", inst.getName()) and is_flop(inst.getMaster())]
        outside = []
        for inst in members:
            group = inst.getGroup()
            ix0, iy0, ix1, iy1 = box_um(block, inst.getBBox())
            centre_x, centre_y = (ix0 + ix1) / 2, (iy0 + iy1) / 2
            if group is None or group.getRegion() is None or group.getRegion().getName() != name \
                    or not (x0 <= centre_x <= x1 and y0 <= centre_y <= y1):
                outside.append(inst.getName())
        ok = (on_edge and exclusive and y0 <= row_bottom and y1 >= row_top and members and not outside)
        report.check(f"fence stage {stage}", ok,
                     f"{side} strip {x0:.2f}..{x1:.2f} x {y0:.2f}..{y1:.2f} um, {len(members)} flops, "
                     f"{len(outside)} outside" + (f" ({', '.join(outside[:3])})" if outside else "")
                     + ("" if exclusive else ", not exclusive"))
    return spans


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit flow/check_floorplan.py DB CONFIG_MK")
        sys.exit(2)
    db_path, config_path = sys.argv[1:]

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, db_path)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"FAIL  database               cannot read {db_path}: {error}")
        sys.exit(1)
    config_text = open(config_path).read()

    report = Report()
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())

    max_layer = flow_setting(config_text, "MAX_ROUTING_LAYER")
    report.check("routing layer", max_layer == TOP_SIGNAL_LAYER,
                 f"MAX_ROUTING_LAYER = {max_layer} (target {TOP_SIGNAL_LAYER})")
    check_outline(report, block, die, core)
    row_bottom, row_top = check_macros(report, block, core)
    spans = check_fences(report, block, core, row_bottom, row_top)
    check_pins(report, block, die, db.getTech(), spans)
    check_scan(report, block)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
