#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py : functional patch of a routed database as Tcl
# ==============================================================================
import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
LIBRARY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def read_library():
    cells = {}
    names = []
    for kind in ("AO", "OA", "INVBUF", "SIMPLE"):
        for vt in ("L", "R", "SL"):
            tag = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt]
            stamp = "220122" if kind == "INVBUF" else "211120"
            names.append(f"{LIBRARY_DIR}/asap7sc7p5t_{kind}_{tag}_TT_nldm_{stamp}.lib.gz")
    for tag in ("LVT", "RVT", "SLVT"):
        names.append(f"{LIBRARY_DIR}/asap7sc7p5t_SEQ_{tag}_TT_nldm_220123.lib")
    for path in names:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cells[cell]["inputs"].append(pin)
                    else:
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cells[cell]["sequential"] = True
    return cells


def compile_function(text, inputs):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "M", code)
    return eval(f"lambda M, {', '.join(inputs)}: ({code}) & M")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\s+\[", "[", name)
    return name.replace("\\", "").strip()


def register_base(name):
    return clean(name).split("$")[0]


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.raw_name = {}
        self.inputs = set()
        self.outputs = set()
        self.port_net = {}
        self.location = {}

    def is_output(self, cell_type, pin):
        if cell_type.startswith("fakeram"):
            return pin.startswith("rd_out")
        entry = self.library.get(cell_type)
        return entry is not None and pin in entry["outputs"]

    def kind(self, name):
        cell_type = self.cells[name][0]
        if cell_type.startswith("fakeram"):
            return "macro"
        if cell_type.startswith(("SDFH", "DFF")):
            return "flop"
        if cell_type.startswith("ICG"):
            return "gate"
        if cell_type.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "physical"
        if cell_type.startswith("TIE"):
            return "tie"
        return "logic"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell_type, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.flops = {register_base(name): name for name in self.cells if self.kind(name) == "flop"}
        self.input_nets = {net: port for port, net in self.port_net.items() if port in self.inputs}


def read_verilog(path, library):
    netlist = Netlist(library)
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        target = netlist.inputs if match.group(1) == "input" else netlist.outputs
        name = clean(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                target.add(f"{name}[{bit}]")
        else:
            target.add(name)
    cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in cell_pattern.finditer(text):
        cell_type, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(,|$)", body, re.S):
            pin, value = pin_match.group(1), pin_match.group(2)
            if value.startswith("{"):
                bits = [clean(token) for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", value[1:-1])]
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            elif value:
                pins[pin] = clean(value)
        netlist.cells[name] = (cell_type, pins)
        netlist.raw_name[name] = name
    for port in netlist.inputs | netlist.outputs:
        netlist.port_net[port] = port
    netlist.index()
    return netlist


def read_dump(path, library):
    netlist = Netlist(library)
    data = json.load(open(path))
    netlist.raw_net = {}
    for raw, entry in data["instances"].items():
        name = clean(raw)
        pins = {}
        for pin, net in entry["pins"].items():
            pins[pin] = clean(net)
            netlist.raw_net[clean(net)] = net
        netlist.cells[name] = (entry["master"], pins)
        netlist.raw_name[name] = raw
        netlist.location[name] = (entry["x"] + entry["width"] // 2, entry["y"] + entry["height"] // 2,
                                  entry["status"], entry["width"])
    for raw, entry in data["ports"].items():
        name = clean(raw)
        if entry["direction"] == "INPUT":
            netlist.inputs.add(name)
        else:
            netlist.outputs.add(name)
        if entry["net"]:
            netlist.port_net[name] = clean(entry["net"])
            netlist.raw_net[clean(entry["net"])] = entry["net"]
    netlist.core = data["core"]
    netlist.index()
    return netlist


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------
# Each block of 1024 patterns draws its bits with another bias, so that wide
# AND and OR terms also toggle. Two nets are taken as equal when they agree on
# every pattern. The final netlist is proved equal by eco_equiv.ys.
BLOCK = 1024
BIASES = [(1, "and"), (1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


class Patterns:
    def __init__(self):
        self.values = {}

    def get(self, key):
        if key not in self.values:
            generator = random.Random(key)
            value = 0
            for position, (depth, mode) in enumerate(BIASES):
                block = generator.getrandbits(BLOCK)
                for _ in range(depth - 1):
                    other = generator.getrandbits(BLOCK)
                    block = block & other if mode == "and" else block | other
                value |= block << (position * BLOCK)
            self.values[key] = value
        return self.values[key]


class Simulator:
    def __init__(self, netlist, patterns, register_key):
        self.netlist = netlist
        self.patterns = patterns
        self.register_key = register_key
        self.values = {}
        self.functions = {}

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            entry = self.netlist.library[cell_type]
            self.functions[key] = (compile_function(entry["outputs"][pin], entry["inputs"]), entry["inputs"])
        return self.functions[key]

    def source(self, net):
        netlist = self.netlist
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return MASK
        if net not in netlist.driver:
            if net in netlist.input_nets:
                return self.patterns.get("I:" + netlist.input_nets[net])
            return self.patterns.get("U:" + net)
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "flop":
            state = self.patterns.get("S:" + self.register_key(name))
            return state ^ MASK if pin == "QN" else state
        if kind == "macro":
            return self.patterns.get(f"M:{name}:{pin}")
        if kind == "gate":
            return self.patterns.get("G:" + name)
        if kind == "tie":
            return MASK if pin == "H" else 0
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            start = self.source(current)
            if start is not None:
                self.values[current] = start
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell_type, pins = self.netlist.cells[name]
            function, inputs = self.function(cell_type, pin)
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[p]] if p in pins else self.patterns.get(f"U:{name}/{p}") for p in inputs]
            self.values[current] = function(MASK, *arguments)
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------------------
# Proof of equal nets
# ------------------------------------------------------------------------------
# Random patterns miss conditions that need many bits at once (count_b of the
# sequencer looked unchanged), so every pair that the patch relies on is
# proved. Both netlists are cut at registers, macros and clock gates, written
# as one BLIF miter with an XOR output for each pair, and swept by ABC's fraig.
class Prover:
    def __init__(self, simulators, work):
        self.simulators = simulators
        self.work = work
        self.covers = {}
        self.rounds = 0

    def cover(self, simulator, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.covers:
            function, inputs = simulator.function(cell_type, pin)
            rows = []
            for minterm in range(1 << len(inputs)):
                bits = [(minterm >> i) & 1 for i in range(len(inputs))]
                if function(1, *bits) & 1:
                    rows.append("".join(str(b) for b in bits) + " 1")
            self.covers[key] = (inputs, rows)
        return self.covers[key]

    def prove(self, pairs):
        """pairs: list of (net in netlist 0, net in netlist 1); returns the proved indices"""
        self.rounds += 1
        lines = []
        names = {}
        variables = {}

        def variable(key):
            if key not in variables:
                variables[key] = f"v{len(variables)}"
            return variables[key]

        def name(side, net):
            key = (side, net)
            if key not in names:
                names[key] = f"n{side}_{len(names)}"
                pending.append(key)
            return names[key]

        pending = []
        outputs = []
        for index, (left, right) in enumerate(pairs):
            output = f"o{index}"
            lines.append(f".names {name(0, left)} {name(1, right)} {output}\n10 1\n01 1")
            outputs.append(output)
        while pending:
            side, net = pending.pop()
            simulator = self.simulators[side]
            netlist = simulator.netlist
            target = names[(side, net)]
            if net in ("1'h0", "1'b0"):
                lines.append(f".names {target}")
                continue
            if net in ("1'h1", "1'b1"):
                lines.append(f".names {target}\n1")
                continue
            if net not in netlist.driver:
                key = "I:" + netlist.input_nets[net] if net in netlist.input_nets else "U:" + net
                lines.append(f".names {variable(key)} {target}\n1 1")
                continue
            cell, pin = netlist.driver[net]
            kind = netlist.kind(cell)
            if kind == "flop":
                state = variable("S:" + simulator.register_key(cell))
                lines.append(f".names {state} {target}\n{'0' if pin == 'QN' else '1'} 1")
            elif kind == "macro":
                lines.append(f".names {variable(f'M:{cell}:{pin}')} {target}\n1 1")
            elif kind == "gate":
                lines.append(f".names {variable('G:' + cell)} {target}\n1 1")
            elif kind == "tie":
                lines.append(f".names {target}" + ("\n1" if pin == "H" else ""))
            else:
                cell_type, pins = netlist.cells[cell]
                inputs, rows = self.cover(simulator, cell_type, pin)
                fanin = [name(side, pins[p]) if p in pins else variable(f"U:{cell}/{p}") for p in inputs]
                lines.append(f".names {' '.join(fanin)} {target}" + "".join("\n" + row for row in rows))
        path = f"{self.work}/miter_{self.rounds}.blif"
        with open(path, "w") as blif:
            blif.write(".model miter\n.inputs " + " ".join(variables.values()) + "\n")
            blif.write(".outputs " + " ".join(outputs) + "\n")
            blif.write("\n".join(lines) + "\n.end\n")
        result = path.replace(".blif", "_swept.blif")
        subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; fraig -C 20000; write_blif {result}"],
                       check=True, stdout=subprocess.DEVNULL)
        text = open(result).read()
        proved = set()
        for match in re.finditer(r"^\.names (o\d+)\n(?: 0\n|(?=\.))", text, re.M):
            proved.add(int(match.group(1)[1:]))
        return proved


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
def endpoints(netlist, register_key, skip_ports):
    points = {}
    for name, (cell_type, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "flop" and "D" in pins:
            points["D:" + register_key(name)] = (name, "D", pins["D"])
        elif kind in ("macro", "gate"):
            for pin, net in pins.items():
                if pin not in ("clk", "CLK") and not netlist.is_output(cell_type, pin):
                    points[f"P:{name}:{pin}"] = (name, pin, net)
    for port in netlist.outputs:
        if port in netlist.port_net and not any(port.startswith(prefix) for prefix in skip_ports):
            points["O:" + port] = (None, port, netlist.port_net[port])
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    log = open(arguments.report, "w")

    def say(text):
        print(text)
        log.write(text + "\n")

    library = read_library()
    layout = read_dump(arguments.dump, library)
    release = read_verilog(arguments.release, library)
    patched = read_verilog(arguments.patched, library)
    say(f"cells: layout {len(layout.cells)}, release {len(release.cells)}, patched {len(patched.cells)}")

    # --------------------------------------------------------------------------
    # Register correspondence
    # --------------------------------------------------------------------------
    # The patch narrows each chroma queue entry from 42 to 10 bits. Bank and
    # address keep their meaning but move from bits 41:32 to 9:0, so those
    # flops are kept and renamed, and the 32 data bits of each entry go.
    def moved_register(base):
        match = re.match(r"^u_staging\.queue_entry\[(\d+)\]\[(\d+)\]$", base)
        if match and int(match.group(2)) < 10:
            return f"u_staging.queue_entry[{match.group(1)}][{int(match.group(2)) + 32}]"
        return base

    patched_to_layout = {}
    for base in patched.flops:
        target = moved_register(base)
        if target in layout.flops:
            patched_to_layout[base] = target
    unmatched_patched = sorted(set(patched.flops) - set(patched_to_layout))
    unmatched_layout = sorted(set(layout.flops) - set(patched_to_layout.values()))

    # Registers merged by synthesis, and registers without a name, are paired
    # by the macro pins and named registers that their outputs reach.
    def reach(netlist, name, key):
        seen = set()
        found = set()
        stack = [netlist.cells[name][1].get("QN") or netlist.cells[name][1].get("Q")]
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                kind = netlist.kind(load)
                if kind == "logic":
                    for out_pin, out_net in netlist.cells[load][1].items():
                        if netlist.is_output(netlist.cells[load][0], out_pin):
                            stack.append(out_net)
                elif kind == "flop" and pin == "D":
                    found.add("D:" + key(load))
                elif kind in ("macro", "gate"):
                    found.add(f"P:{load}:{pin}")
            for port, port_net in netlist.port_net.items():
                if port_net == net and port in netlist.outputs:
                    found.add("O:" + port)
        return found

    layout_reach = {base: reach(layout, layout.flops[base], lambda n: register_base(n)) for base in unmatched_layout}
    for base in unmatched_patched:
        mine = reach(patched, patched.flops[base], lambda n: moved_register(register_base(n)))
        best, best_score = None, 0.0
        for other, theirs in layout_reach.items():
            if other in patched_to_layout.values() or not mine or not theirs:
                continue
            score = len(mine & theirs) / len(mine | theirs)
            if score > best_score:
                best, best_score = other, score
        if best and best_score >= 0.5:
            patched_to_layout[base] = best
            say(f"register {base} paired with {best} (reach overlap {best_score:.2f})")

    # The rest are paired by the function of their D input
    for _ in range(4):
        loose_patched = sorted(set(patched.flops) - set(patched_to_layout))
        loose_layout = sorted(set(layout.flops) - set(patched_to_layout.values()))
        if not loose_patched:
            break
        probe_patterns = Patterns()
        probe_patched = Simulator(patched, probe_patterns,
                                  lambda n: patched_to_layout.get(register_base(n), "patched " + n))
        probe_layout = Simulator(layout, probe_patterns, lambda n: register_base(n))
        by_input = defaultdict(list)
        for base in loose_layout:
            by_input[probe_layout.value(layout.cells[layout.flops[base]][1]["D"])].append(base)
        progress = False
        for base in loose_patched:
            partners = by_input.get(probe_patched.value(patched.cells[patched.flops[base]][1]["D"]), [])
            if len(partners) == 1:
                patched_to_layout[base] = partners[0]
                say(f"register {base} paired with {partners[0]} (same D function)")
                progress = True
        if not progress:
            break
    removed_registers = sorted(set(layout.flops) - set(patched_to_layout.values()))
    say(f"registers: patched {len(patched.flops)}, paired {len(patched_to_layout)}, "
        f"removed from layout {len(removed_registers)}")
    # A patched register without a layout flop is a new flop. It takes the
    # master, clock net and scan enable of the first flop (by name) whose D
    # input it reaches, so that it hangs on a clock-tree leaf that already
    # serves its neighbours, and it joins that flop's scan chain just ahead
    # of it: the new flop takes the neighbour's scan input, and the
    # neighbour's scan input takes the new flop's output.
    new_flops = {}
    for base in sorted(set(patched.flops) - set(patched_to_layout)):
        name = patched.flops[base]
        neighbours = sorted(key[2:] for key in reach(patched, name, lambda n: register_base(n))
                            if key.startswith("D:") and key[2:] in patched_to_layout)
        if not neighbours:
            say(f"error: new register {base} reaches no paired register")
            sys.exit(1)
        neighbour = layout.flops[patched_to_layout[neighbours[0]]]
        master, neighbour_pins = layout.cells[neighbour]
        output = "eco_net_" + re.sub(r"\W", "_", base) + "_QN"
        pins = {"CLK": neighbour_pins["CLK"], "SE": neighbour_pins["SE"], "SI": neighbour_pins["SI"],
                "D": "eco_unconnected_" + re.sub(r"\W", "_", base), "QN": output}
        layout.cells[name] = (master, pins)
        layout.raw_name[name] = name
        layout.raw_net[output] = output
        layout.location[name] = layout.location[neighbour]
        new_flops[name] = (master, neighbour, dict(pins))
        patched_to_layout[base] = base
        say(f"new register {base}: {master} beside {layout.raw_name[neighbour]}, "
            f"clock net {neighbour_pins['CLK']}, scan ahead of it")
    if new_flops:
        layout.index()

    # --------------------------------------------------------------------------
    # Signatures
    # --------------------------------------------------------------------------
    patterns = Patterns()
    layout_sim = Simulator(layout, patterns, lambda n: register_base(n))
    release_sim = Simulator(release, patterns, lambda n: register_base(n))
    patched_sim = Simulator(patched, patterns, lambda n: patched_to_layout[register_base(n)])

    skip_ports = ("scan_out",)
    layout_points = endpoints(layout, lambda n: register_base(n), skip_ports)
    release_points = endpoints(release, lambda n: register_base(n), skip_ports)
    patched_points = endpoints(patched, lambda n: patched_to_layout[register_base(n)], skip_ports)

    # Layout against release: the model of the database must agree everywhere
    disagree = [key for key, point in release_points.items()
                if key in layout_points and release_sim.value(point[2]) != layout_sim.value(layout_points[key][2])]
    say(f"release against layout: {len(release_points)} endpoints, {len(disagree)} disagree {disagree[:5]}")

    changed = []
    alike = []
    for key, point in sorted(patched_points.items()):
        if key not in layout_points:
            say(f"error: patched endpoint {key} has no layout endpoint")
            sys.exit(1)
        if patched_sim.value(point[2]) != layout_sim.value(layout_points[key][2]):
            changed.append(key)
        else:
            alike.append(key)
    simulated = len(changed)
    prover = Prover([layout_sim, patched_sim], arguments.work)
    proved = prover.prove([(layout_points[key][2], patched_points[key][2]) for key in alike])
    changed += [key for index, key in enumerate(alike) if index not in proved]
    changed.sort()
    say(f"changed endpoints: {len(changed)} of {len(patched_points)} "
        f"({simulated} by simulation, {len(changed) - simulated} more by proof)")
    groups = defaultdict(int)
    for key in changed:
        groups[re.sub(r"\[\d+\]", "[]", key)] += 1
    for key, count in sorted(groups.items()):
        say(f"  {count:4d} {key}")

    # --------------------------------------------------------------------------
    # Existing nets by function
    # --------------------------------------------------------------------------
    def rank(net):
        if net in layout.driver:
            name, _ = layout.driver[net]
            cell_type = layout.cells[name][0]
            kind = layout.kind(name)
            if kind in ("flop", "macro", "gate"):
                return 0
            if kind == "logic" and not cell_type.startswith(("BUF", "HB")):
                return 0
            if name.startswith(("hold", "clkbuf", "clkload", "delaybuf")):
                return 3
            return 1
        return 2

    clock_like = set()
    for name, (cell_type, pins) in layout.cells.items():
        if layout.kind(name) in ("flop", "gate", "macro"):
            for pin in ("CLK", "clk"):
                if pin in pins:
                    clock_like.add(pins[pin])

    by_signature = defaultdict(list)
    for net in set(layout.driver) | set(layout.port_net.values()):
        if net in clock_like:
            continue
        by_signature[layout_sim.value(net)].append((rank(net), len(layout.loads.get(net, [])), net))
    for entries in by_signature.values():
        entries.sort()

    # Registers, macros, clock gates and ports are taken by name
    def source_net(net):
        if net in patched.input_nets:
            port_net = layout.port_net[patched.input_nets[net]]
            loads = layout.loads.get(port_net, [])
            if len(loads) == 1 and layout.cells[loads[0][0]][0].startswith("BUF"):
                return layout.cells[loads[0][0]][1]["Y"]
            return port_net
        cell, pin = patched.driver[net]
        kind = patched.kind(cell)
        if kind == "flop":
            return layout.cells[layout.flops[patched_to_layout[register_base(cell)]]][1][pin]
        if kind in ("macro", "gate"):
            return layout.cells[cell][1][pin]
        raise RuntimeError(f"no layout net for source {net}")

    def driver_cell(net):
        return layout.driver.get(net, (None, None))[0]

    def reusable(value):
        ones = bin(value).count("1")
        return min(ones, WIDTH - ones) >= 32

    # --------------------------------------------------------------------------
    # New cones
    # --------------------------------------------------------------------------
    refused = set()
    refusals = defaultdict(int)

    # Among equal nets (a net and its buffered copies) the one driven
    # nearest to the endpoint is taken. Hold and clock buffers and port nets
    # are taken last.
    def nearest(value, net, anchor):
        best = None
        for net_rank, loads, target in by_signature.get(value, []):
            if (net, target) in refused:
                continue
            driver = driver_cell(target)
            where = layout.location.get(driver, anchor)[:2] if driver else anchor
            distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            key = (net_rank >= 2, distance + 500 * loads)
            if best is None or key < best[0]:
                best = (key, target)
        return best[1] if best else None

    def realize(net, anchor):
        if net in realized:
            return realized[net]
        value = patched_sim.value(net)
        target = None
        if net not in patched.driver or patched.kind(patched.driver[net][0]) != "logic":
            if refusals[net] < 2:
                target = nearest(value, net, anchor)
            target = target or source_net(net)
        elif reusable(value) and refusals[net] < 2:
            target = nearest(value, net, anchor)
        if target is not None:
            reused[net] = target
            realized[net] = target
            return target
        name, pin = patched.driver[net]
        cell_type, pins = patched.cells[name]
        new_name = "eco_" + name.strip("_")
        new_net = "eco_net_" + net.strip("_").replace("\\", "")
        realized[net] = new_net
        connections = {pin: new_net}
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                connections[input_pin] = realize(input_net, anchor)
        created[new_name] = (cell_type, connections)
        new_nets[new_net] = new_name
        owner[new_name] = anchor_key
        return new_net

    # Reuse is proved, and a refused net is built anew, until every reused
    # net is proved
    confirmed = set()
    owner = {}
    for attempt in range(12):
        created = {}
        new_nets = {}
        reused = {}
        realized = {}
        layout_edits = []
        for key in changed:
            patched_name, pin, net = patched_points[key]
            layout_name, layout_pin, layout_net = layout_points[key]
            anchor_cell = layout_name or driver_cell(layout_net)
            anchor_key = re.sub(r"\[\d+\]", "[]", key)
            root = realize(net, layout.location[anchor_cell][:2])
            layout_edits.append((key, layout_name, layout_pin, layout_net, root))
        open_pairs = [(target, net) for net, target in reused.items() if (target, net) not in confirmed]
        if not open_pairs:
            break
        proved = prover.prove(open_pairs)
        for index, (target, net) in enumerate(open_pairs):
            if index in proved:
                confirmed.add((target, net))
            else:
                refused.add((net, target))
                refusals[net] += 1
                if attempt >= 6:
                    say(f"  refused {net} -> {target}")
        say(f"reuse round {attempt + 1}: {len(open_pairs)} pairs, {len(open_pairs) - len(proved)} refused")
    else:
        say("error: reuse did not settle")
        sys.exit(1)
    by_owner = defaultdict(int)
    for name in created:
        by_owner[owner[name]] += 1
    for key, count in sorted(by_owner.items(), key=lambda item: -item[1]):
        say(f"  {count:5d} new cells first needed by {key}")
    logic_reused = {target for target in reused.values()
                    if driver_cell(target) and layout.kind(driver_cell(target)) == "logic"}
    say(f"new cells {len(created)}, reused nets {len(set(reused.values()))} "
        f"(for {len(reused)} patched nets), {len(logic_reused)} of them driven by logic or buffers")

    # --------------------------------------------------------------------------
    # Edits on the layout model
    # --------------------------------------------------------------------------
    pins_of = {name: dict(pins) for name, (cell_type, pins) in layout.cells.items()}
    removed = set()
    reconnects = []
    lost_load = set()

    def driver_cell(net):
        return layout.driver.get(net, (None, None))[0]

    # Output ports keep their port buffer, whose input takes the new cone
    for key, layout_name, layout_pin, layout_net, root in layout_edits:
        if layout_name is not None:
            lost_load.add(layout_net)
            reconnects.append((layout_name, layout_pin, root))
            pins_of[layout_name][layout_pin] = root
            continue
        buffer = driver_cell(layout_net)
        if buffer is None or not layout.cells[buffer][0].startswith("BUF"):
            raise RuntimeError(f"port {layout_pin} has no port buffer")
        lost_load.add(pins_of[buffer]["A"])
        reconnects.append((buffer, "A", root))
        pins_of[buffer]["A"] = root

    # Scan chains: each removed flop's successor takes the flop's own SI net
    loads_now = defaultdict(set)
    for name, pins in pins_of.items():
        cell_type = layout.cells[name][0]
        for pin, net in pins.items():
            if not layout.is_output(cell_type, pin):
                loads_now[net].add((name, pin))
    for cell_name, (cell_type, connections) in created.items():
        for pin, net in connections.items():
            if not layout.is_output(cell_type, pin):
                loads_now[net].add((cell_name, pin))

    def connect(name, pin, net):
        old = pins_of[name].get(pin)
        if old is not None:
            loads_now[old].discard((name, pin))
            lost_load.add(old)
        pins_of[name][pin] = net
        loads_now[net].add((name, pin))
        reconnects.append((name, pin, net))

    chain_edits = 0
    for name, (master, neighbour, pins) in new_flops.items():
        connect(neighbour, "SI", pins["QN"])
        chain_edits += 1
    for base in removed_registers:
        name = layout.flops[base]
        scan_input = pins_of[name]["SI"]
        output = pins_of[name]["QN"]
        stack = [output]
        successors = []
        while stack:
            net = stack.pop()
            for load, pin in list(loads_now[net]):
                load_type = layout.cells[load][0]
                if pin == "SI" or (load.startswith("scan_out_buffer") and pin == "A"):
                    successors.append((load, pin))
                elif load_type.startswith(("BUF", "HB")) and load not in removed:
                    stack.append(pins_of[load]["Y"])
        for load, pin in successors:
            connect(load, pin, scan_input)
            chain_edits += 1
        removed.add(name)
        for pin, net in pins_of[name].items():
            loads_now[net].discard((name, pin))
            lost_load.add(net)

    # Sweep logic that drives nothing
    output_ports = {net for port, net in layout.port_net.items() if port in layout.outputs}
    work = [driver_cell(net) for net in lost_load]
    while work:
        name = work.pop()
        if name is None or name in removed or layout.kind(name) != "logic":
            continue
        cell_type = layout.cells[name][0]
        pins = pins_of[name]
        outputs = [net for pin, net in pins.items() if layout.is_output(cell_type, pin)]
        if outputs and not any(loads_now[net] or net in output_ports for net in outputs):
            removed.add(name)
            for pin, net in pins.items():
                loads_now[net].discard((name, pin))
                if not layout.is_output(cell_type, pin):
                    work.append(driver_cell(net))
    for base in removed_registers:
        output = pins_of[layout.flops[base]]["QN"]
        if loads_now[output]:
            say(f"error: removed register {base} still drives {sorted(loads_now[output])[:3]}")

    categories = defaultdict(int)
    for name in removed:
        if layout.kind(name) == "flop":
            categories["flops"] += 1
        else:
            prefix = re.match(r"^([a-z_]+?)(_?\d|$)", name)
            label = prefix.group(1) if prefix and not name.startswith("_") else "synthesis logic"
            categories[label] += 1
    say(f"removed cells {len(removed)}: " + ", ".join(f"{k} {v}" for k, v in sorted(categories.items())))
    say(f"scan links rewired {chain_edits}")

    # Nets left without pins
    empty_nets = set()
    for name in removed:
        for net in layout.cells[name][1].values():
            if not loads_now[net] and (driver_cell(net) in removed or driver_cell(net) is None) \
                    and net not in layout.port_net.values():
                empty_nets.add(net)

    # --------------------------------------------------------------------------
    # Placement beside fan-in and fan-out
    # --------------------------------------------------------------------------
    fixed = {}
    for name, (cell_type, connections) in created.items():
        points = []
        for pin, net in connections.items():
            if layout.is_output(cell_type, pin):
                for load, _ in loads_now[net]:
                    if load in layout.location:
                        points.append(layout.location[load][:2])
            elif net in layout.driver and driver_cell(net) in layout.location:
                points.append(layout.location[driver_cell(net)][:2])
        fixed[name] = points

    net_loads_new = defaultdict(list)
    for name, (cell_type, connections) in created.items():
        for pin, net in connections.items():
            if not layout.is_output(cell_type, pin) and net in new_nets:
                net_loads_new[net].append(name)
    current = {}
    for name, points in fixed.items():
        if points:
            current[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(30):
        for name, (cell_type, connections) in created.items():
            points = list(fixed[name])
            for pin, net in connections.items():
                if layout.is_output(cell_type, pin):
                    points += [current[load] for load in net_loads_new.get(net, []) if load in current]
                elif net in new_nets and new_nets[net] in current:
                    points.append(current[new_nets[net]])
            if points:
                current[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    core = layout.core
    unplaced = [name for name in created if name not in current]
    if unplaced:
        say(f"error: {len(unplaced)} new cells without a neighbour")

    # --------------------------------------------------------------------------
    # Tcl
    # --------------------------------------------------------------------------
    def quoted(text):
        return "{" + text + "}"

    raw_net = layout.raw_net
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco_plan.py\n")
        tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        tcl.write("proc eco_net {name} {\n  set net [$::block findNet $name]\n"
                  "  if { $net == \"NULL\" } {\n    set net [odb::dbNet_create $::block $name]\n  }\n"
                  "  return $net\n}\n\n")
        tcl.write("proc eco_connect {inst_name pin net_name} {\n"
                  "  set iterm [[$::block findInst $inst_name] findITerm $pin]\n"
                  "  if { [$iterm getNet] != \"NULL\" } {\n    $iterm disconnect\n  }\n"
                  "  $iterm connect [eco_net $net_name]\n}\n\n")

        tcl.write("# removed cells\n")
        for name in sorted(removed):
            tcl.write(f"odb::dbInst_destroy [$block findInst {quoted(layout.raw_name[name])}]\n")

        tcl.write("\n# new cells\n")
        for name, (cell_type, connections) in sorted(created.items()):
            x, y = current.get(name, ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2))
            x = int(min(max(x, core[0]), core[2] - 2000))
            y = int(min(max(y, core[1]), core[3] - 300))
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {cell_type}] {quoted(name)}]\n")
            tcl.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
            for pin, net in sorted(connections.items()):
                tcl.write(f"[$inst findITerm {pin}] connect [eco_net {quoted(raw_net.get(net, net))}]\n")

        tcl.write("\n# new flops (D is joined with the endpoints)\nset eco_new_flops {}\n")
        for name, (master, neighbour, pins) in sorted(new_flops.items()):
            x, y = layout.location[neighbour][:2]
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {quoted(name)}]\n")
            tcl.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\nlappend eco_new_flops {quoted(name)}\n")
            for pin in ("CLK", "SE", "SI", "QN"):
                tcl.write(f"[$inst findITerm {pin}] connect [eco_net {quoted(raw_net.get(pins[pin], pins[pin]))}]\n")

        tcl.write("\n# endpoints and scan links\n")
        for name, pin, net in reconnects:
            if name in removed:
                continue
            tcl.write(f"eco_connect {quoted(layout.raw_name[name])} {pin} {quoted(raw_net.get(net, net))}\n")

        tcl.write("\n# renamed registers\nset eco_renamed [dict create]\n")
        for base, target in sorted(patched_to_layout.items()):
            if moved_register(base) != base:
                new_full = patched.flops[base].replace("[", "\\[").replace("]", "\\]")
                tcl.write(f"[$block findInst {quoted(layout.raw_name[layout.flops[target]])}] rename {quoted(new_full)}\n")
                tcl.write(f"dict set eco_renamed {quoted(new_full)} {quoted(layout.raw_name[layout.flops[target]])}\n")

        tcl.write("\n# empty nets\n")
        for net in sorted(empty_nets):
            tcl.write(f"set net [$block findNet {quoted(raw_net.get(net, net))}]\n"
                      "if { $net != \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {\n"
                      "  odb::dbNet_destroy $net\n}\n")

    touched = set()
    for name, pin, net in reconnects:
        touched.add(net)
    for key, layout_name, layout_pin, layout_net, root in layout_edits:
        touched.add(layout_net)
    for name in removed:
        touched.update(net for net in layout.cells[name][1].values() if net not in empty_nets)
    for cell_type, connections in created.values():
        touched.update(connections.values())
    for master, neighbour, pins in new_flops.values():
        touched.update(net for pin, net in pins.items() if pin != "D")
    with open(arguments.tcl.replace(".tcl", ".touched"), "w") as stream:
        for net in sorted(touched):
            stream.write(raw_net.get(net, net) + "\n")
    say(f"nets touched {len(touched)}")
    renamed = {layout.flops[t]: patched.flops[b] for b, t in patched_to_layout.items() if moved_register(b) != b}
    with open(arguments.tcl.replace(".tcl", ".endpoints"), "w") as stream:
        for key, layout_name, layout_pin, layout_net, root in layout_edits:
            if layout_name is None:
                continue
            name = renamed.get(layout_name)
            name = name.replace("[", "\\[").replace("]", "\\]") if name else layout.raw_name[layout_name]
            stream.write(f"{name}/{layout_pin}\n")

    json.dump({"created": sorted(created), "removed": sorted(layout.raw_name[n] for n in removed),
               "changed": changed, "reused": sorted(set(reused.values())),
               "endpoints": [(key, layout.raw_name.get(name) if name else None, pin)
                             for key, name, pin, _, _ in layout_edits],
               "renamed": {layout.raw_name[layout.flops[t]]: patched.flops[b]
                           for b, t in patched_to_layout.items() if moved_register(b) != b},
               "paired": {patched.flops[b]: layout.raw_name[layout.flops[t]]
                          for b, t in patched_to_layout.items() if b != t},
               "new_flops": {name: {"master": master, "neighbour": layout.raw_name[neighbour],
                                    "clock": pins["CLK"]}
                             for name, (master, neighbour, pins) in new_flops.items()},
               "removed_registers": [layout.raw_name[layout.flops[b]] for b in removed_registers]},
              open(arguments.tcl.replace(".tcl", ".json"), "w"), indent=1)
    say(f"written {arguments.tcl}")


if __name__ == "__main__":
    main()
