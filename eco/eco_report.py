# ==============================================================================
# eco_report.py : cells, nets and scan chains of the ECO database
# ==============================================================================
# Run by run_eco.sh (report step) with openroad -python. It compares the 1.0
# final database (--start) with the ECO's final database (--final), by
# instance name, and writes:
#   --out     counts of added, removed, resized and moved cells (filler, tap
#             and decap cells left out), nets whose wire length changed,
#             and the chain lengths
#   --chains  the scan chain list, in the format of the flow's
#             scan_chains.rpt, traced from each scan_in port through
#             buffers and SI pins to its scan_out port
#   --except  the [frozen] except list of the ECO's sign-off configuration:
#             every start cell that the ECO removed or moved (a cell resized
#             in place is no placement change, and the sign-off command
#             fails an except name that matches no change)
# It exits with an error when a chain does not end on its scan_out port or
# passes more than 500 flops.
import argparse
import json
import os
import re
import sys

import odb

MAX_CHAIN = 500
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def logical(inst):
    return not inst.getMaster().getName().startswith(PHYSICAL)


def chain_successor(net, index):
    """The next SI pin or the scan_out port from a chain net, through buffers.

    Repair may put a buffer between a flop and the next flop's SI, on a net
    that also feeds logic, so every buffer is followed. Returns ("flop",
    inst), ("port", None), or ("error", text) when none or several are found.
    """
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(term.getName() == f"scan_out[{index}]" for term in current.getBTerms()):
            found.append(("port", None))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                frontier.append(inst.findITerm("Y").getNet())
    if len(found) != 1:
        names = [inst.getName() if inst else "scan_out" for _, inst in found]
        return ("error", f"{len(found)} successors {names[:4]}")
    return found[0]


def trace_chains(block):
    """Flops of each chain, from scan_in[i] to scan_out[i]."""
    chains = {}
    for bterm in block.getBTerms():
        match = re.match(r"^scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        flops = []
        net = bterm.getNet()
        end = None
        while end is None:
            kind, item = chain_successor(net, index)
            if kind == "flop":
                if item in flops:
                    end = "loop"
                    break
                flops.append(item)
                net = item.findITerm("QN").getNet()
            elif kind == "port":
                end = "port"
            else:
                end = item
        chains[index] = (flops, end)
    return chains


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clocks", required=True, help="the 1.0 scan_chains.rpt, for each chain's clock name")
    parser.add_argument("--except-out", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", default=os.path.join(os.environ.get("ECO_WORK", "."), "eco_latency", "patch.json"),
                        help="eco_plan.py's patch.json, for the flops that the plan renamed or added")
    arguments = parser.parse_args()
    plan = json.load(open(arguments.plan))
    renamed = set(plan["renamed"].values())

    start = read(arguments.start)
    final = read(arguments.final)
    before = {inst.getName(): inst for inst in start.getInsts() if logical(inst)}
    after = {inst.getName(): inst for inst in final.getInsts() if logical(inst)}

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized, moved = [], []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old.getMaster().getName() != new.getMaster().getName():
            resized.append(name)
        if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
            moved.append(name)

    old_nets = {net.getName(): net for net in start.getNets() if not net.isSpecial()}
    rerouted = 0
    new_nets = 0
    for net in final.getNets():
        if net.isSpecial():
            continue
        old = old_nets.get(net.getName())
        if old is None:
            new_nets += 1
            continue
        old_wire, new_wire = old.getWire(), net.getWire()
        old_length = old_wire.getLength() if old_wire is not None else -1
        new_length = new_wire.getLength() if new_wire is not None else -1
        if old_length != new_length:
            rerouted += 1

    clocks = {}
    for port, clock in re.findall(r"^scan_in\[(\d+)\]\s+(\S+)", open(arguments.clocks).read(), re.M):
        clocks[int(port)] = clock
    chains = trace_chains(final)
    errors = []
    with open(arguments.chains, "w") as stream:
        stream.write(f"{'port':<12} {'clock':<9} {'flops':>5}  {'first':<40} last\n")
        for index in sorted(chains):
            flops, end = chains[index]
            if end != "port":
                errors.append(f"chain {index} does not reach scan_out[{index}] after {len(flops)} flops: {end}")
            if len(flops) > MAX_CHAIN:
                errors.append(f"chain {index} has {len(flops)} flops, over {MAX_CHAIN}")
            first = flops[0].getName() if flops else "-"
            last = flops[-1].getName() if flops else "-"
            stream.write(f"{'scan_in[%d]' % index:<12} {clocks.get(index, 'none'):<9} {len(flops):>5}  {first:<40} {last}\n")
    chained = sum(len(flops) for flops, _ in chains.values())
    flops_total = sum(1 for inst in final.getInsts() if inst.getMaster().getName().startswith("SDFH"))

    with open(arguments.except_out, "w") as stream:
        stream.write("# Generated by eco/eco_report.py from the ECO database: the start cells\n")
        stream.write("# that the latency ECO removed or moved. Do not edit by hand.\n")
        stream.write("[frozen]\nexcept = [\n")
        for name in sorted(set(removed) | set(moved)):
            stream.write(f"  {toml_string(name)},\n")
        stream.write("]\n")

    with open(arguments.out, "w") as stream:
        stream.write(f"start {arguments.start}\nfinal {arguments.final}\n")
        stream.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} "
                     f"(filler, tap and decap cells left out)\n")
        kinds = {}
        for name in added:
            master = after[name].getMaster().getName()
            kind = "flop" if master.startswith("SDFH") else ("buffer" if master.startswith(("BUF", "HB")) else "logic")
            kinds[kind] = kinds.get(kind, 0) + 1
        stream.write("added by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + "\n")
        stream.write(f"nets: {new_nets} new, {rerouted} kept nets with another wire length\n")
        stream.write(f"scan: {len(chains)} chains, {chained} of {flops_total} flops chained, longest "
                     f"{max((len(f) for f, _ in chains.values()), default=0)}\n")
        plain = lambda name: name.replace("\\", "")
        for name in added:
            if after[name].getMaster().getName().startswith("SDFH") and plain(name) not in renamed:
                stream.write(f"new flop {name}: {after[name].getMaster().getName()}, clock net {clock_of(after[name])}\n")
        stream.write(f"flops renamed by the plan: {len(renamed)} (a renamed flop counts as removed and added "
                     f"where its new name is new, and as moved where it takes a removed flop's name)\n")
        for error in errors:
            stream.write(f"error: {error}\n")
    print(open(arguments.out).read())
    if errors or chained != flops_total:
        if chained != flops_total:
            print(f"error: {flops_total - chained} flops on no chain")
        sys.exit(1)


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


if __name__ == "__main__":
    main()
