#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : gate-level scan shift through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]
MACRO_MODELS = [
    "tests/core/fakeram7_256x256.sv",
    "tests/core/fakeram7_256x32.sv",
    "tests/core/fakeram7_64x21.sv",
]
CLOCK_TO_OUTPUT_NS = 0.02
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist for Icarus
# ----------------------------------------------------------------------------
# OpenROAD can give a buffer and its output net one name, which Verilog
# forbids in one scope. Such instances are renamed in the simulation copy.
def prepare_netlist(netlist, work):
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    with open(netlist) as source:
        lines = source.readlines()

    nets = set()
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] in ("wire", "input", "output"):
            nets.add(words[-1].rstrip(";"))

    renamed = 0
    cells = {}
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            continue
        token = match.group(2)
        name = token.strip()
        if name in nets:
            name = name + "_cell"
            lines[number] = line[:match.start(2)] + name + token[len(token.rstrip()):] + line[match.end(2):]
            renamed += 1
        cells[name.lstrip("\\")] = match.group(1)

    with open(os.path.join(work, "netlist.v"), "w") as target:
        target.writelines(lines)
    if renamed:
        print(f"note: {renamed} instances share their name with a net, renamed in the simulation copy")
    return cells


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only, so every module is repeated for the LVT and
# SLVT names. Flip-flops and latches get 20 ps from clock to output through a
# wrapper, because with zero-delay models a flop behind a deeper clock branch
# can sample its neighbour's new value in the same time step. A netlist after
# clock tree synthesis (14,765 flops) also shifted cleanly without the wrapper.
def prepare_cells(work):
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    primitives = {}
    modules = []
    for name in CELL_FILES:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            raise Failure(f"no cell models {path}")
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+).*?^endmodule\n", text, re.M | re.S):
            modules.append((match.group(1), match.group(0)))

    output = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    for flavor in FLAVORS:
        for name, body in modules:
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body)
            name = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavor}", name)
            if not SEQUENTIAL.match(name):
                output.append(body)
                continue

            # Kit model under a new name, and the delaying wrapper
            header = re.match(r"module \w+ \(([^)]*)\);", body)
            ports = [port.strip() for port in header.group(1).split(",")]
            outputs = re.findall(r"^\s*output\s+([\w, ]+);", body, re.M)
            outputs = [port.strip() for group in outputs for port in group.split(",")]
            inputs = [port for port in ports if port not in outputs]
            output.append(body.replace(f"module {name} (", f"module {name}_kit (", 1))
            wrapper = [f"module {name} ({', '.join(ports)});\n",
                       f"  output {', '.join(outputs)};\n",
                       f"  input {', '.join(inputs)};\n"]
            for port in outputs:
                wrapper.append(f"  wire {port}_kit;\n")
            connections = [f".{port}({port}_kit)" if port in outputs else f".{port}({port})" for port in ports]
            wrapper.append(f"  {name}_kit kit ({', '.join(connections)});\n")
            for port in outputs:
                wrapper.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_kit;\n")
            wrapper.append("endmodule\n")
            output.append("".join(wrapper))

    with open(os.path.join(work, "cells.v"), "w") as target:
        target.write("// Generated by scripts/scan_flush.py from the kit's cell models\n")
        target.writelines(output)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain file {path}")
    chains = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                index, scan_in, scan_out, clock, count = int(words[1]), words[2], words[3], words[4], int(words[5])
                if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
                    raise Failure(f"chain {index} uses {scan_in} and {scan_out}")
                if clock not in ("core_clk", "cfg_clk"):
                    raise Failure(f"chain {index} is on clock {clock}")
                chains.append({"index": index, "clock": clock, "count": count, "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                raise Failure(f"{path} does not start with a chain line")
    if [chain["index"] for chain in chains] != list(range(8)):
        raise Failure(f"{path} lists chains {[chain['index'] for chain in chains]}, not 0 to 7")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise Failure(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header {chain['count']}")
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------
def write_include(chains, cells, work):
    reference = {}
    for chain in chains:
        for flop in chain["flops"]:
            name = flop if flop in cells else flop + "_cell"
            if name not in cells:
                raise Failure(f"chain {chain['index']} names {flop}, which the netlist lacks")
            if not cells[name].startswith("SDFH"):
                raise Failure(f"chain {chain['index']} names {flop}, a {cells[name]}")
            reference[flop] = verilog_name(name)

    longest = max(chain["count"] for chain in chains)
    text = ["// Generated by scripts/scan_flush.py from the chain file\n\n",
            f"localparam int LONGEST = {longest};\n\n",
            "function automatic int chain_length(input int chain);\n",
            "  case (chain)\n"]
    for chain in chains:
        text.append(f"    {chain['index']}: chain_length = {chain['count']};\n")
    text += ["    default: chain_length = 0;\n", "  endcase\n", "endfunction\n\n",
             "function automatic bit chain_on_cfg(input int chain);\n",
             "  case (chain)\n"]
    for chain in chains:
        text.append(f"    {chain['index']}: chain_on_cfg = {int(chain['clock'] == 'cfg_clk')};\n")
    text += ["    default: chain_on_cfg = 0;\n", "  endcase\n", "endfunction\n\n"]
    for chain in chains:
        text.append(f"task automatic peek_chain_{chain['index']}(output logic [LONGEST-1:0] state);\n")
        text.append("  state = '0;\n")
        for position, flop in enumerate(chain["flops"]):
            text.append(f"  state[{position}] = dut.{reference[flop]}.QN;\n")
        text.append("endtask\n\n")
    text += ["task automatic peek_chain(input int chain, output logic [LONGEST-1:0] state);\n",
             "  case (chain)\n"]
    for chain in chains:
        text.append(f"    {chain['index']}: peek_chain_{chain['index']}(state);\n")
    text += ["    default: state = 'x;\n", "  endcase\n", "endtask\n"]

    with open(os.path.join(work, "rnc_scan_chains.svh"), "w") as target:
        target.writelines(text)


# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
def run(command, log, timeout):
    with open(log, "w") as target:
        try:
            result = subprocess.run(command, stdout=target, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the rnc netlist in Icarus")
    parser.add_argument("netlist")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gatesim", "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    parser.add_argument("--prepare-only", action="store_true",
                        help="write the simulation netlist and cell models, and stop")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()

    if not arguments.prepare_only:
        if not arguments.chains:
            raise Failure("no chain file given")
        chains = read_chains(arguments.chains)
    cells = prepare_netlist(arguments.netlist, arguments.work)
    prepare_cells(arguments.work)
    if arguments.prepare_only:
        return 0

    write_include(chains, cells, arguments.work)
    flops = sum(chain["count"] for chain in chains)

    # Compile
    for model in MACRO_MODELS:
        if not os.path.isfile(os.path.join(ROOT, model)):
            raise Failure(f"no macro model {model}")
    simulation = os.path.join(arguments.work, "rnc_scan_tb.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", simulation, "-I", arguments.work, "-s", "rnc_scan_tb",
               os.path.join(ROOT, "tb", "rnc_scan_tb.sv"),
               os.path.join(arguments.work, "netlist.v"),
               os.path.join(arguments.work, "cells.v")] + [os.path.join(ROOT, model) for model in MACRO_MODELS]
    if run(command, compile_log, arguments.timeout) != 0:
        raise Failure(f"compile failed (log {compile_log})")
    compiled = time.time()

    # Shift
    run_log = os.path.join(arguments.work, "run.log")
    status = run(["vvp", "-n", simulation, f"+seed={arguments.seed}"], run_log, arguments.timeout)
    with open(run_log) as source:
        lines = source.read().splitlines()
    names = {chain["index"]: chain["flops"] for chain in chains}
    for line in lines:
        match = re.match(r"MISMATCH chain (\d+) position (\d+) flop", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            print(f"{line} ({names[chain][position]})")
        elif line.startswith(("SCAN ", "chain ", "MISMATCH ")):
            print(line)
    finished = time.time()
    timing = f"compile {compiled - start:.0f} s, shift {finished - compiled:.0f} s"

    if status != 0 or not any(line.startswith("SCAN PASS") for line in lines) or "SCAN FAIL" in "\n".join(lines):
        print(f"FAIL scan flush: {len(chains)} chains, {flops} flops, {timing} (log {run_log})")
        return 1
    print(f"PASS scan flush: {len(chains)} chains, {flops} flops, {timing}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL scan flush: {failure}")
        sys.exit(1)
