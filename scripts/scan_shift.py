#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation of the pimc netlist
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAINS = 16
THREADS = 2


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain order file {path} not found")
    chains = {}
    with open(path) as source:
        header = source.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            fail(f"{path} does not start with the chain, position, instance header")
        for line in source:
            chain, position, instance = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), instance))
    order = {}
    for chain in range(CHAINS):
        rows = sorted(chains.get(chain, []))
        if not rows:
            fail(f"chain {chain} is empty in {path}")
        if [position for position, _ in rows] != list(range(1, len(rows) + 1)):
            fail(f"chain {chain} in {path} has gaps or repeats in its positions")
        order[chain] = [instance for _, instance in rows]
    return order


# Rows of the chain table: chain, length, inversions, wire, polarity, first flop
def read_inversions(path, order):
    if not os.path.isfile(path):
        fail(f"stitch report {path} not found")
    inversions = {}
    row = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+[\d.]+\s+(inverted|true)\s")
    with open(path) as source:
        for line in source:
            match = row.match(line)
            if match:
                chain, length, count = (int(value) for value in match.groups()[:3])
                inversions[chain] = count
                if length != len(order.get(chain, [])):
                    fail(f"chain {chain}: length {length} in {path}, "
                         f"{len(order.get(chain, []))} in the chain order file")
    for chain in range(CHAINS):
        if chain not in inversions:
            fail(f"chain {chain} missing from {path}")
    return inversions


def write_netlist(database, netlist, work):
    if not os.path.isfile(database):
        fail(f"database {database} not found")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    log = os.path.join(work, "write_netlist.log")
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), script],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"write_verilog failed, see {log}")


# Module names of the model files, and whether each has ports. The files
# go through Verilator's preprocessor, because some models come from macros.
def model_ports(paths):
    result = subprocess.run(["verilator", "-E", "-P"] + paths, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the model files do not preprocess: {result.stderr.strip()[:200]}")
    text = re.sub(r"//[^\n]*", "", result.stdout)
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(\(.*?\))?\s*;", re.M | re.S)
    return {match.group(1): bool(match.group(2) and match.group(2).strip("() \n"))
            for match in header.finditer(text)}


# Every master in the netlist needs a model. Verilator would stop on the
# first missing one with a message that names a file search, so the whole
# list is given here instead. Physical cells without ports are dropped.
def check_cells(text, modelled):
    body = text[text.find(");") + 2:]
    instance = re.compile(r"^ ([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_][\w$]*) +\(", re.M)
    counts = {}
    first = {}
    for match in instance.finditer(body):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        first.setdefault(match.group(1), match.group(2).strip())
    unknown = sorted(master for master in counts if master not in modelled)
    if unknown:
        for master in unknown:
            print(f"no model: {master}, {counts[master]} in the netlist, first {first[master]}")
        fail(f"{len(unknown)} cell types of the netlist have no simulation model")
    physical = [master for master in counts if not modelled[master]]
    if physical:
        text = re.sub(r"^ (?:" + "|".join(physical) + r") +\S+ *\(\);\n", "", text, flags=re.M)
    kept = sum(counts.values()) - sum(counts[master] for master in physical)
    print(f"cells: {kept} instances of {len(counts) - len(physical)} types, "
          f"{sum(counts.values()) - kept} physical cells dropped")
    return text


# Database names escape brackets with a backslash. The netlist writes the
# plain name as an escaped identifier, which ends in a space.
def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(text, name):
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        fail(f"instance {name} not found in the netlist")
    end = text.find(");", start)
    return start, end + 2


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", block)
    if not match:
        fail(f"pin {pin} not found in {block.split('(')[0].strip()}")
    return match


# Deliberate fault for the failing run. The SI of the flop after the named
# position is taken from the QN of the flop before it, so that flop drops
# out of the chain, which becomes one shorter and changes polarity.
def skip_flop(text, order, fault):
    chain, position = (int(value) for value in fault.split(":"))
    flops = order[chain]
    if not 2 <= position <= len(flops) - 1:
        fail(f"--skip-flop needs a position from 2 to {len(flops) - 1} on chain {chain}")
    before = flops[position - 2]
    after = flops[position]

    start, end = instance_span(text, before)
    qn = pin_net(text[start:end], "QN").group(1)
    start, end = instance_span(text, after)
    block = text[start:end]
    si = pin_net(block, "SI")
    block = block[:si.start(1)] + qn + block[si.end(1):]
    print(f"fault: {flops[position - 1]} (chain {chain}, position {position}) "
          f"taken out of the chain")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the pimc netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist written by write_verilog")
    parser.add_argument("--chains", default="build/flow/reports/chains.tsv")
    parser.add_argument("--stitch-report", default="build/flow/reports/stitch.rpt")
    parser.add_argument("--work", default="build/scan-shift")
    parser.add_argument("--skip-flop", metavar="CHAIN:POSITION",
                        help="take one flop out of a chain in the simulated copy")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    # Combinational and physical cells and the plain flops come from the
    # kit, scan flops and clock gates from the testbench's own models
    cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = sorted(path for path in glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v"))
                    if "_SEQ_" not in path)
    models += [os.path.join(cells, "empty.v"), os.path.join(cells, "dff.v"), "tb/scan/scan_cells.v"]
    macros = sorted(glob.glob("tb/macros/*.sv"))
    bench = "tb/scan/scan_shift_tb.sv"
    for path in models + [bench]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if len(models) != 7 or len(macros) != 2:
        fail(f"expected five kit cell files under {cells}, the scan cell models and two macro models in tb/macros")
    modelled = model_ports(models + macros)

    order = read_chains(arguments.chains)
    inversions = read_inversions(arguments.stitch_report, order)
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    # Netlist
    netlist = arguments.netlist
    if arguments.db:
        netlist = os.path.join(arguments.work, "pimc.v")
        write_netlist(arguments.db, netlist, arguments.work)
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} not found")
    with open(netlist) as source:
        text = source.read()

    # The kit's models are RVT only. Threshold flavour does not change the
    # function, so every cell is simulated as its RVT twin.
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    text = check_cells(text, modelled)
    if arguments.skip_flop:
        text = skip_flop(text, order, arguments.skip_flop)
    simulated = os.path.join(arguments.work, "pimc_sim.v")
    with open(simulated, "w") as out:
        out.write(text)
    written = time.time()

    expected = os.path.join(arguments.work, "chains.txt")
    with open(expected, "w") as out:
        for chain in range(CHAINS):
            out.write(f"{chain} {len(order[chain])} {inversions[chain]}\n")

    # Build. The model is compiled without optimization because the compile
    # is the cost at this size, while the run takes under a second.
    build_log = os.path.join(arguments.work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "--Mdir", os.path.join(arguments.work, "obj"),
               "-o", "scan_shift", bench, simulated] + macros + models
    with open(build_log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Verilator build failed, see {build_log}")
    built = time.time()

    # Run
    binary = os.path.join(arguments.work, "obj", "scan_shift")
    run = subprocess.run([binary, f"+chains={expected}"], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("SCAN", "chain", "fault")):
            print(line)
    print(f"scan_shift: netlist {written - started:.0f} s, build {built - written:.0f} s, "
          f"run {time.time() - built:.0f} s")

    passed = run.returncode == 0 and any(line.startswith("SCAN PASS") for line in run.stdout.splitlines())
    if not passed:
        if "SCAN FAIL" not in run.stdout:
            print(f"SCAN FAIL simulation ended with code {run.returncode} and no verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
