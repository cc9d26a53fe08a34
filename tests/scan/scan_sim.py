#!/usr/bin/env python3
# ==============================================================================
# scan_sim.py : scan shift simulation of the built netlist
# ==============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
STDCELL_DIR = os.path.join(PLATFORM, "verilog", "stdcell")
STDCELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SRAM_LEFS = ["fakeram7_256x32.lef", "fakeram7_128x64.lef"]
FLAVORS = ["R", "L", "SL"]
CLOCKS = ["clk", "fab_clk", "reg_clk"]
CHAINS = 17
PERIOD_PS = 10000
CLOCK_TO_Q_PS = 20


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def cell_models(out_path):
    """Kit models in every Vt, with the setup-hold wires tied and a clock-to-Q delay."""
    primitives, modules = [], []
    for name in STDCELL_FILES:
        text = open(os.path.join(STDCELL_DIR, name)).read()
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", text)
        primitives += re.findall(r"^primitive.*?^endprimitive", text, re.M | re.S)
        for module in re.findall(r"^module.*?^endmodule", text, re.M | re.S):
            if re.match(r"module (ICG|DFF|DLL|DHL)", module):
                continue
            module = re.sub(r"specify.*?endspecify", "", module, flags=re.S)

            # The kit drives delayed_* only from timing checks, which are gone
            delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)\b(?!__bar)", module)))
            ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed if not pin.endswith("__bar"))
            module = module.replace("endmodule", ties + "endmodule")

            # Flops switch a little after the edge, so that clock-tree depth in
            # a zero-delay netlist cannot let a value race through two stages
            if module.startswith("module SDFH"):
                module = re.sub(r"buf \(QN, int_fwire_IQN\)", f"buf #({CLOCK_TO_Q_PS}) (QN, int_fwire_IQN)", module)
            modules.append(module)

    with open(out_path, "w") as out:
        out.write("`timescale 1ps/1ps\n\n")
        out.write("\n\n".join(primitives) + "\n\n")
        for flavor in FLAVORS:
            for module in modules:
                out.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") + "\n\n")
            for drive in ["1", "2", "2p67DC", "3", "4", "4DC", "5", "5p33DC", "6p67DC", "8DC"]:
                out.write(icg_model(f"ICGx{drive}_ASAP7_75t_{flavor}"))
            for name in ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                         "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
                out.write(f"module {name}_ASAP7_75t_{flavor} ();\nendmodule\n\n")
        for lef in SRAM_LEFS:
            out.write(sram_stub(os.path.join(PLATFORM, "lef", lef)))


def icg_model(name):
    return f"""module {name} (GCLK, CLK, ENA, SE);
\toutput GCLK;
\tinput CLK, ENA, SE;
\treg enabled;
\talways @(CLK or ENA or SE)
\t\tif (!CLK) enabled = ENA | SE;
\tassign GCLK = CLK & enabled;
endmodule

"""


def sram_stub(lef_path):
    """An SRAM that drives its outputs low; no chain passes through one."""
    text = open(lef_path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    widths, directions = {}, {}
    for pin, direction in re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", text, re.M):
        base, index = re.match(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
        widths[base] = max(widths.get(base, -1), int(index) if index else -1)
        directions[base] = direction.lower()
    lines = [f"module {name} ({', '.join(widths)});"]
    for base, top in widths.items():
        kind = "output" if directions[base] == "output" else "input"
        lines.append(f"\t{kind} {f'[{top}:0] ' if top >= 0 else ''}{base};")
        if kind == "output":
            lines.append(f"\tassign {base} = 0;")
    return "\n".join(lines) + "\nendmodule\n\n"


# ------------------------------------------------------------------------------
# Netlist and chains
# ------------------------------------------------------------------------------
def find_netlist(work, out_dir, variant):
    results = os.path.join(work, "results", "asap7", "spr", variant)
    final = os.path.join(results, "6_final.v")
    if os.path.exists(final):
        return final, "routed"
    for stage in ["5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"]:
        database = os.path.join(results, stage)
        if os.path.exists(database):
            netlist = os.path.join(out_dir, stage.replace(".odb", ".v"))
            script = os.path.join(out_dir, "write_netlist.tcl")
            with open(script, "w") as out:
                out.write(f"read_db {database}\nwrite_verilog {netlist}\n")
            subprocess.run(["openroad", "-exit", "-no_init", script], check=True,
                           stdout=subprocess.DEVNULL)
            return netlist, stage.replace(".odb", "")
    fail(f"no netlist or database under {results}")


def chain_lengths(work, variant):
    path = os.path.join(work, "reports", "asap7", "spr", variant, "scan_chains.rpt")
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    lengths = {}
    for port, clock, count in re.findall(r"^scan_in\[(\d+)\]\s+(\S+)\s+(\d+)", open(path).read(), re.M):
        lengths[int(port)] = (clock, int(count))
    if not lengths:
        fail(f"no chains in {path}")
    return lengths


def break_chain(netlist, out_dir):
    """Copy of the netlist whose first scan flop reads its own QN on SI."""
    text = open(netlist).read()
    match = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not match:
        fail("no scan flop to break in the netlist")
    name, body = match.group(1), match.group(2)
    own_q = re.search(r"\.QN\(([^()]*)\)", body).group(1)
    new_body = re.sub(r"\.SI\([^()]*\)", f".SI({own_q})", body)
    broken = os.path.join(out_dir, "broken.v")
    with open(broken, "w") as out:
        out.write(text[:match.start(2)] + new_body + text[match.end(2):])
    print(f"broken netlist: SI of {name} reconnected to its own QN ({own_q.strip()})")
    return broken


def top_ports(netlist):
    text = open(netlist).read()
    header = re.search(r"^module spr\b.*?;(.*?)^\s*(?:wire|assign|\w+_ASAP7)", text, re.M | re.S).group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        for port in names.split(","):
            ports.append((direction, width or "", port.strip()))
    return ports


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def testbench(ports, lengths, cycles, out_path):
    rng = random.Random(1)
    lines = ["`timescale 1ps/1ps", "module scan_tb;"]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"  reg {width} {name} = 0;")
        else:
            lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  spr dut ({', '.join(connections)});")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{CHAINS - 1}];")
    lines.append(f"  integer length [0:{CHAINS - 1}];")
    lines.append(f"  integer errors [0:{CHAINS - 1}];")
    lines.append("  integer cycle, chain, expected;")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        length = lengths.get(chain, ("none", 0))[1]
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits[::-1]};")
        lines.append(f"    length[{chain}] = {length};")
        lines.append(f"    errors[{chain}] = 0;")
    lines.append("    scan_en = 1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append(f"      #{PERIOD_PS // 2 - 100};")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append("        if (length[chain] > 0 && cycle >= length[chain]) begin")
    lines.append("          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            if (errors[chain] == 0)")
    lines.append("              $display(\"chain %0d: first mismatch at cycle %0d (got %b, expected %b)\","
                 " chain, cycle, scan_out[chain], expected[0]);")
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      #100;")
    for clock in CLOCKS:
        lines.append(f"      {clock} = 1;")
    lines.append(f"      #{PERIOD_PS // 2};")
    for clock in CLOCKS:
        lines.append(f"      {clock} = 0;")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append("      $display(\"chain %0d length %0d: %0d of %0d checked bits wrong\", chain, length[chain],"
                 f" errors[chain], {cycles} - length[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--work", required=True, help="ORFS work area")
    parser.add_argument("--out", required=True, help="folder for models, bench and log")
    parser.add_argument("--netlist", help="netlist to shift instead of the work area's newest")
    parser.add_argument("--variant", default="base", help="flow variant: base (1.0) or latency (the ECO)")
    parser.add_argument("--break-chain", action="store_true", help="reconnect one SI first; the run must fail")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lengths = chain_lengths(args.work, args.variant)
    if args.netlist:
        netlist, stage = args.netlist, "given"
    else:
        netlist, stage = find_netlist(args.work, args.out, args.variant)
    if args.break_chain:
        netlist = break_chain(netlist, args.out)
    print(f"netlist: {netlist} ({stage})")

    models = os.path.join(args.out, "cells.v")
    bench = os.path.join(args.out, "scan_tb.v")
    binary = os.path.join(args.out, "scan_tb.vvp")
    cycles = 2 * max(count for _, count in lengths.values())
    cell_models(models)
    testbench(top_ports(netlist), lengths, cycles, bench)

    compile_run = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "scan_tb", bench, models, netlist],
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        fail("iverilog could not build the bench")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(args.out, "scan_sim.log"), "w") as out:
        out.write(log)
    print(log.rstrip())

    results = re.findall(r"^chain (\d+) length (\d+): (\d+) of (\d+) checked bits wrong", log, re.M)
    if len(results) != CHAINS:
        fail(f"{len(results)} of {CHAINS} chains reported")
    failed = [chain for chain, length, wrong, _ in results if int(wrong) > 0 or int(length) == 0]
    if failed:
        fail(f"chains {', '.join(failed)} did not shift")
    print(f"PASS  {CHAINS} chains shifted {cycles} cycles with the expected inversion")


main()
