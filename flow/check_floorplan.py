# ==============================================================================
# check_floorplan.py : placed database held to the floorplan and scan targets
# ==============================================================================
# Run as: openroad -python -exit flow/check_floorplan.py DB CONFIG_MK

import os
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
SCAN_PORTS = 17
CHAIN_LIMIT = 500
SHIFT_SDC = "constraints/spr_shift.sdc"
SDC_GROUPS = {"core": "clk", "fabric": "fab_clk", "register": "reg_clk"}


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


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


def root_clock(net):
    for _ in range(64):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        source = single_input(inst)
        net = source.getNet() if source else None
    return None


def sdc_scan_clocks(path):
    # Each scan port's clock, from the chain lists of the shift SDC
    clocks = {}
    text = open(path).read()
    for group, clock in SDC_GROUPS.items():
        lists = re.findall(rf"^set {group}_(?:scan_in|scan_out|inputs|outputs)\s+(.*?)(?=^\S|\Z)",
                           text, re.M | re.S)
        for body in lists:
            for direction, index in re.findall(r"scan_(in|out)\[(\d+)\]", body):
                clocks[(direction, int(index))] = clock
    return clocks


def scan_successor(net, depth=0):
    """The next SI pin or scan_out port behind a net, through buffers only."""
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return bterm
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
            return iterm
    if depth >= 16:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
            outputs = [o for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
            found = scan_successor(outputs[0].getNet(), depth + 1) if outputs else None
            if found is not None:
                return found
    return None


def follow_chain(block, start_net):
    """Flops from a scan_in net to the scan_out port, through buffers."""
    flops, net, seen = [], start_net, set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        found = scan_successor(net)
        if found is None:
            return flops, None
        if isinstance(found, odb.dbBTerm):
            return flops, found.getName()
        inst = found.getInst()
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
    return flops, None


def check_chains(report, block, sdc_path):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    try:
        port_clocks = sdc_scan_clocks(sdc_path)
    except OSError as error:
        report.check("scan SDC", False, f"cannot read {sdc_path}: {error}")
        return

    chained = {}
    for index in range(SCAN_PORTS):
        name = f"scan_in[{index}]"
        bterm = block.findBTerm(name)
        members, end = follow_chain(block, bterm.getNet() if bterm else None)
        for inst in members:
            chained[inst.getName()] = chained.get(inst.getName(), 0) + 1
        roots = sorted({root_clock(inst.findITerm("CLK").getNet()) or "?" for inst in members})
        problems = []
        if end != f"scan_out[{index}]":
            problems.append(f"ends on {end or 'no port'}")
        if len(members) > CHAIN_LIMIT:
            problems.append(f"{len(members)} flops, above {CHAIN_LIMIT}")
        if len(roots) != 1:
            problems.append(f"clocks {', '.join(roots)}")
        if members and re.search(r"_sync\.stage1", members[-1].getName()):
            problems.append(f"ends on synchronizer stage {members[-1].getName()}")
        expected = {port_clocks.get(("in", index)), port_clocks.get(("out", index))}
        if roots and expected != {roots[0]}:
            problems.append(f"SDC puts the ports on {', '.join(sorted(str(c) for c in expected))}")
        report.check(f"scan chain {index}", members and not problems,
                     f"{len(members)} flops on {roots[0] if len(roots) == 1 else '?'}"
                     + (f"; {'; '.join(problems)}" if problems else ""))

    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    repeated = [name for name, count in chained.items() if count > 1]
    report.check("scan coverage", flops and not missing and not repeated,
                 f"{len(flops) - len(missing)} of {len(flops)} flops chained"
                 + (f", missing {', '.join(missing[:3])}" if missing else "")
                 + (f", repeated {', '.join(repeated[:3])}" if repeated else ""))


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
    check_chains(report, block, os.path.join(os.path.dirname(os.path.abspath(config_path)), "..", SHIFT_SDC))

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
