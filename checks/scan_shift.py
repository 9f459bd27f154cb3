#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain, in Verilator."""

import argparse
import os
import re
import signal
import subprocess
import time

from checklib import CheckError, read_text, run

CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+(clk|aclk)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)$")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
RESULT_LINE = re.compile(r"^SCAN chain (\d+) on (clk|aclk) length (\d+) inverted ([01]): (\d+) bits checked, (\d+) mismatches$")


def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            index, domain, scan_in, scan_out, length = header.groups()
            if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]" or int(index) != len(chains):
                raise CheckError(f"{path}:{number}: chain {index} on {scan_in} and {scan_out}")
            chains.append({"domain": domain, "length": int(length), "flops": 0})
        elif chains and re.fullmatch(r"\S+", line):
            chains[-1]["flops"] += 1
        else:
            raise CheckError(f"{path}:{number}: unparsed line")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for index, chain in enumerate(chains):
        if chain["flops"] != chain["length"] or chain["length"] == 0:
            raise CheckError(f"{path}: chain {index} lists {chain['flops']} flops for a length of {chain['length']}")
    return chains


def cell_types(netlist):
    """Masters instantiated in the netlist, besides the design's own modules."""
    text = read_text(netlist)
    modules = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    if not modules:
        raise CheckError(f"{netlist} holds no module")
    used = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    return sorted(used - modules - VERILOG_WORDS)


def liberty_cells(paths):
    """{cell: body} of every cell in the Liberty files, found by brace matching."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 1
            position = match.end()
            while depth and position < len(text):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            if depth:
                raise CheckError(f"{path}: cell {match.group(1)} is not closed")
            cells[match.group(1)] = text[match.end():position - 1]
    return cells


def verilog_expression(expression, where):
    """A Liberty function in Verilog: ! is ~, * and & are &, + and | are |."""
    converted = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"\w\s+\w|[^\w\s~&|^()]", converted):
        raise CheckError(f"{where}: unread function {expression}")
    return converted


def flop_model(name, body):
    """A flop of the Liberty view with a non-blocking update, so that the
    clock tree's zero-delay buffers cannot let data race through a stage."""
    if re.search(r"\b(latch|statetable)\s*\(", body):
        raise CheckError(f"{name} is a latch or a state table, and has no model")
    pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
    flops = re.findall(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if len(flops) != 1:
        raise CheckError(f"{name} has {len(flops)} ff groups")
    state, inverse, group = flops[0]
    if re.search(r"\b(clear|preset)\s*:", group):
        raise CheckError(f"{name} has a set or reset, and has no model")
    clock = re.search(r'clocked_on\s*:\s*"(!?)(\w+)"', group)
    following = re.search(r'next_state\s*:\s*"([^"]+)"', group)
    if not clock or not following:
        raise CheckError(f"{name}: unread ff group")

    ports, declarations, outputs = [], [], []
    for pin, pin_body in pins:
        direction = re.search(r"\bdirection\s*:\s*(input|output)\s*;", pin_body)
        if not direction:
            raise CheckError(f"{name}/{pin} has no direction")
        ports.append(pin)
        declarations.append(f"  {direction.group(1)} {pin};")
        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
        if direction.group(1) == "output":
            if not function:
                raise CheckError(f"{name}/{pin} has no function")
            outputs.append(f"  assign {pin} = {verilog_expression(function.group(1), name)};")
    edge = "negedge" if clock.group(1) else "posedge"
    lines = declarations + [f"  reg {state};", f"  wire {inverse} = ~{state};"] + outputs
    lines.append(f"  always @({edge} {clock.group(2)}) {state} <= {verilog_expression(following.group(1), name)};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule"


def write_cell_models(kit_folder, liberty, types, own_models, path):
    """Flops from their Liberty view and the kit's RVT models of the other
    cells in use, renamed for the other flavours, which have the same
    functions. The kit's flop models are left out: their UDPs update at once,
    so a flop whose clock comes through more buffers sees the new data of
    the one before it."""
    modules = {}
    for name in KIT_FILES:
        text = read_text(os.path.join(kit_folder, name))
        for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    views = liberty_cells(liberty)

    own = set()
    for model in own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", read_text(model), re.M))

    parts = ["`timescale 1ns / 10ps"]
    missing = []
    flops = 0
    for cell in types:
        if cell in own:
            continue
        if cell in views and re.search(r"\b(ff|latch|statetable)\s*\(", views[cell]):
            parts.append(flop_model(cell, views[cell]))
            flops += 1
            continue
        flavour = re.match(r"^(\w+_ASAP7_75t_)(R|L|SL)$", cell)
        source = flavour and f"{flavour.group(1)}R"
        if source not in modules or re.search(r"\baltos_", modules[source]):
            missing.append(cell)
            continue
        parts.append(re.sub(rf"\bmodule\s+{source}\b", f"module {cell}", modules[source], count=1))
    if missing:
        raise CheckError(f"no model of {', '.join(missing[:5])}")
    if flops == 0:
        raise CheckError("the netlist uses no flop that the Liberty views describe")
    with open(path, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")


def write_chain_header(chains, path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    fabric = ", ".join("1" if chain["domain"] == "aclk" else "0" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n"
                     f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
                     f"localparam bit CHAIN_ON_FABRIC [CHAIN_COUNT] = '{{{fabric}}};\n")


def call(command, log_path, timeout, what):
    """Run a command in a process group of its own, so that a time-out also
    ends the compiler jobs that it started."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{what}: {error.strerror}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} ran past {timeout} s, see {log_path}")
    if status != 0:
        raise CheckError(f"{what} ended with exit {status}, see {log_path}")


def judge(chains, log_path):
    seen = {}
    verdict = None
    for number, line in enumerate(read_text(log_path).splitlines(), 1):
        if not line.startswith("SCAN"):
            continue
        result = RESULT_LINE.match(line)
        if result:
            index, domain, length, inverted, checked, mismatches = result.groups()
            seen[int(index)] = (domain, int(length), int(checked), int(mismatches))
        elif line in ("SCAN PASS", "SCAN FAIL"):
            verdict = line
        elif not re.match(r"^SCAN chain \d+ (mismatch at shift|gives every bit inverted)", line):
            raise CheckError(f"{log_path}:{number}: unparsed line")
    if verdict is None:
        raise CheckError(f"the simulation printed no verdict, see {log_path}")

    failing = []
    bits = 0
    for index, chain in enumerate(chains):
        if index not in seen:
            raise CheckError(f"the simulation reported nothing of chain {index}")
        domain, length, checked, mismatches = seen[index]
        if domain != chain["domain"] or length != chain["length"]:
            raise CheckError(f"the simulation ran chain {index} as {length} flops on {domain}")
        bits += checked
        if mismatches or checked <= length:
            failing.append(f"chain {index} {mismatches} of {checked} bits wrong")
    if len(seen) != len(chains):
        raise CheckError(f"the simulation reported {len(seen)} chains of {len(chains)}")
    return bits, failing, verdict


def measure(arguments):
    chains = read_chains(arguments.chains)
    own_models = sorted(arguments.model)
    types = cell_types(arguments.netlist)
    os.makedirs(arguments.work, exist_ok=True)
    cells_path = os.path.join(arguments.work, "cells.v")
    write_cell_models(arguments.kit_models, arguments.liberty, types, own_models, cells_path)
    write_chain_header(chains, os.path.join(arguments.work, "scan_chains.svh"))

    build_folder = os.path.join(arguments.work, "obj")
    simulator = os.path.join(build_folder, "fbcd_scan_sim")
    if os.path.exists(simulator):
        os.remove(simulator)
    started = time.monotonic()
    call(["verilator", "--binary", "--timing", "-j", str(arguments.threads),
          "--top-module", "fbcd_scan_tb", "--x-initial", "unique", "--x-assign", "unique",
          "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
          "-CFLAGS", "-O1", f"-I{arguments.work}", "--Mdir", build_folder, "-o", "fbcd_scan_sim",
          arguments.testbench, arguments.netlist, cells_path, *own_models],
         os.path.join(arguments.work, "build.log"), arguments.timeout, "the Verilator build")
    built = time.monotonic()
    log_path = os.path.join(arguments.work, "sim.log")
    call([simulator, "+verilator+rand+reset+2", "+verilator+seed+7"],
         log_path, arguments.timeout, "the simulation")

    bits, failing, verdict = judge(chains, log_path)
    lengths = "/".join(str(chain["length"]) for chain in chains)
    figure = (f"{len(chains)} chains ({lengths} flops), {bits} bits checked at scan_out, "
              f"{len(failing)} chains failing" + (f" ({'; '.join(failing[:3])})" if failing else "")
              + f", {os.path.basename(arguments.netlist)} from {arguments.database or 'a database'}, "
              f"build {built - started:.0f} s")
    return figure, not failing and verdict == "SCAN PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", help="the database that the netlist was written from, for the result line")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="sequential cells' views")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--result")
    arguments = parser.parse_args()
    run("scan_shift", arguments.result, lambda: measure(arguments))


if __name__ == "__main__":
    main()
