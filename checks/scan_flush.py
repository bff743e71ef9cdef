#!/usr/bin/env python3
"""Scan chain flush of a level's netlist"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


class Level:
    """Connectivity of one module, by net bit"""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.alias = {}
        self.outputs = set(module.outputs)
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    bit = len(bits) - 1 - position
                    pin_bit = f"{pin}[{bit}]" if len(bits) > 1 or (child and f"{pin}[0]" in child.inputs) else pin
                    if child is not None:
                        if pin_bit not in child.inputs:
                            continue
                    elif pin in OUTPUT_PINS:
                        continue
                    self.loads.setdefault(net, []).append((cell, name, pin, pin_bit, pins))
        for left, right in module.assigns:
            self.alias.setdefault(right, []).append(left)

    def next_hops(self, net):
        """Return the scan hops reached from a net through buffers, inverters and assigns"""
        hops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            # A functional output on the chain's net is a load of the flop, not a hop
            if current in self.outputs and current.startswith("scan_out["):
                hops.append(("port", current, None, parity))
            for left in self.alias.get(current, []):
                pending.append((left, parity))
            for cell, name, pin, pin_bit, pins in self.loads.get(current, []):
                if cell in self.modules:
                    if pin == "scan_in":
                        hops.append(("block", name, (cell, pin_bit, pins), parity))
                    continue
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = pins.get("Y", [])
                    if len(output) == 1:
                        pending.append((output[0], parity ^ (1 if INVERTER.match(cell) else 0)))
                    continue
                if pin == "SI" and SCAN_FLOP.match(cell):
                    hops.append(("flop", name, pins, parity))
                elif pin == "SI":
                    raise CheckError(f"{name} ({cell}) has a scan input but is not an SDFH flop")
        return hops


def trace_chain(levels, module_name, chain, cache, members):
    """Return flops and inversions from scan_in[chain] to scan_out[chain] of a module, and note its flops in members"""
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    level = levels[module_name]
    start = f"scan_in[{chain}]"
    if start not in level.module.inputs:
        raise CheckError(f"{module_name} has no port {start}")
    net = start
    flops = 0
    inversions = 0
    visited = set()
    while True:
        hops = level.next_hops(net)
        if not hops:
            raise CheckError(f"{module_name} chain {chain} ends after {flops} flops at net {net}")
        if len(hops) > 1:
            names = ", ".join(hop[1] for hop in hops[:4])
            raise CheckError(f"{module_name} chain {chain} forks after {flops} flops at net {net} ({names})")
        kind, name, detail, parity = hops[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"{module_name} chain {chain} reaches {name}")
            break
        if name in visited:
            raise CheckError(f"{module_name} chain {chain} meets {name} twice")
        visited.add(name)
        if kind == "flop":
            members.setdefault(module_name, set()).add(name)
            flops += 1
            inversions += 1
            output = detail.get("QN", [])
            if len(output) != 1:
                raise CheckError(f"{name} has an open QN")
            net = output[0]
            continue
        cell, pin_bit, pins = detail
        inner = int(re.search(r"\[(\d+)\]", pin_bit).group(1))
        inner_flops, inner_inversions = trace_chain(levels, cell, inner, cache, members)
        flops += inner_flops
        inversions += inner_inversions
        outputs = pins.get("scan_out", [])
        if len(outputs) <= inner:
            raise CheckError(f"{name} has no connection on scan_out[{inner}]")
        net = outputs[len(outputs) - 1 - inner]
    cache[key] = (flops, inversions % 2)
    return cache[key]


def count_chains(module):
    return len([port for port in module.inputs if port.startswith("scan_in[")])


def netlist_from_def(options, def_path, folder):
    netlist = os.path.join(folder, os.path.basename(def_path).replace(".def", ".v"))
    say(f"writing a netlist from {def_path}")
    environment = dict(os.environ, DEF=os.path.abspath(def_path), NETLIST=netlist,
                       KIT_TCL=os.path.abspath(options.kit_tcl), BLOCK_LEFS=" ".join(options.block_lef))
    command = shlex.split(options.openroad) + ["-exit", "-no_splash", os.path.join(os.path.dirname(__file__), "def_netlist.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise CheckError(f"could not write a netlist from {def_path}")
    return netlist


def cell_models(options, masters, folder):
    """Write behavioural models of the kit's cells from its Liberty, and the clock gates that it leaves out"""
    models = os.path.join(folder, "cells.v")
    libraries = []
    for group in LIBRARY_GROUPS:
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(options.liberty_dir, f"asap7sc7p5t_{group}_{vt}_SS_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} SS Liberty in {options.liberty_dir}")
            libraries.append(found[0])
    plain = []
    for library in libraries:
        target = os.path.join(folder, os.path.basename(library).replace(".gz", ""))
        subprocess.run(f"zcat -f {shlex.quote(library)} > {shlex.quote(target)}", shell=True, check=True)
        plain.append(target)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    script += f"write_verilog -noattr {models}"
    say("writing cell models from the SS Liberty")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise CheckError("yosys could not read the Liberty files")
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master};\nendmodule\n")
        elif not master.startswith("fakeram"):
            raise CheckError(f"no model for cell {master}")
    with open(models, "a") as handle:
        handle.write("\n".join(extra))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="rxe_engine or rxe_top")
    parser.add_argument("--netlist", required=True, help="the level's netlist (.v), or its DEF")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's netlist (.v) or DEF")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block, for a DEF")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--bench", required=True, nargs="+")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--kit-tcl", default="build/kit/kit.tcl")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    inputs = [options.netlist] + options.block
    for path in inputs + options.bench + options.macros:
        if not os.path.exists(path):
            raise CheckError(f"missing input {path}")
    inputs = [netlist_from_def(options, path, options.out) if path.endswith(".def") else path for path in inputs]

    # Trace each chain through the netlist
    say(f"reading {', '.join(inputs)}")
    modules = read_netlist(inputs)
    if options.level not in modules:
        raise CheckError(f"no module {options.level} in the netlist")
    top = modules[options.level]
    found = count_chains(top)
    if found != options.chains:
        raise CheckError(f"{options.level} has {found} scan inputs, expected {options.chains}")
    levels = {name: Level(module, modules) for name, module in modules.items()}
    cache = {}
    members = {}
    table = os.path.join(options.out, "chains.txt")
    with open(table, "w") as handle:
        for chain in range(options.chains):
            flops, inversion = trace_chain(levels, options.level, chain, cache, members)
            if flops == 0:
                raise CheckError(f"chain {chain} holds no flop")
            say(f"chain {chain}: {flops} flops, {'inverting' if inversion else 'not inverting'}")
            handle.write(f"{chain} {flops} {inversion}\n")

    # Find scan flops that no chain reaches, such as a loop that two swapped links close off
    for module_name in sorted({key[0] for key in cache}):
        flops = {name for cell, name, _ in modules[module_name].instances if SCAN_FLOP.match(cell)}
        missing = sorted(flops - members.get(module_name, set()))
        if missing:
            raise CheckError(f"{len(missing)} of {len(flops)} scan flops of {module_name} are on no chain, "
                             f"such as {', '.join(missing[:3])}")
        say(f"{module_name}: all {len(flops)} scan flops are on the chains")

    # Build the bench with the netlist and the cell models
    masters = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    models = cell_models(options, masters, options.out)
    bench_top = os.path.splitext(os.path.basename(options.bench[-1]))[0]
    build = os.path.join(options.out, "obj")
    command = shlex.split(options.verilator) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench_top,
        "-j", str(options.threads), "--Mdir", build, "-o", "scan_bench",
    ] + [os.path.abspath(path) for path in options.bench + [models] + options.macros + inputs]
    say(f"building the bench {bench_top}")
    with open(os.path.join(options.out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    if result.returncode != 0:
        with open(os.path.join(options.out, "build.log")) as log:
            sys.stdout.write("".join(log.readlines()[-30:]))
        raise CheckError("the bench did not build")

    # Flush every chain
    say("shifting")
    result = subprocess.run([os.path.join(build, "scan_bench"), "+verilator+rand+reset+2", "+verilator+quiet", f"+chains={table}"],
                            capture_output=True, text=True, timeout=options.timeout)
    lines = result.stdout.splitlines()
    for line in lines:
        say(line)
    if result.stderr:
        say(result.stderr[-2000:])
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        raise CheckError("the flush did not pass")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, NetlistError, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL: {error}")
        say("SCAN CHECK FAIL")
        sys.exit(1)
    say("SCAN CHECK PASS")
