#!/usr/bin/env python3
"""Cells and flops of the top by unit"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

# Rows in the order of rxe_top.sv, each with the instance paths it holds
ROWS = [
    ("record buffer", ["u_buffer"]),
    ("distributor", ["u_distributor"]),
    ("feed", ["u_feed"]),
    ("substitution setup", ["u_subst.u_setup"]),
    ("substitution rotators", ["u_subst.u_rotate_a", "u_subst.u_rotate_b"]),
    ("substitution packer", ["u_subst.u_pack"]),
    ("substitution control", ["u_subst"]),
    ("CSR table sequencer", ["u_csr.u_sequencer"]),
    ("CSR", ["u_csr"]),
    ("resets and test enable", ["u_core_reset_sync", "u_axil_reset_sync", "rxe_top"]),
]
SHARED = "several units"
PORTS = "ports"
BOX = "partitions"
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")


class CountError(Exception):
    pass


def say(text):
    print(f"unit-sizes: {text}", flush=True)


def output_pins(liberty_dir):
    """Output pins and buses of each cell of the slow corner"""
    paths = sorted(glob.glob(os.path.join(liberty_dir, "*_SS.lib")) + glob.glob(os.path.join(liberty_dir, "fakeram*.lib")))
    if not paths:
        raise CountError(f"no Liberty files in {liberty_dir}")
    header = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)")
    outputs = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                        outputs.setdefault(cell, set())
                    else:
                        pin = match.group(2)
                elif cell and pin and "direction" in line and "output" in line:
                    outputs[cell].add(pin)
    return outputs


def read_summary(path):
    if not os.path.exists(path):
        raise CountError(f"missing input {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                values[fields[0]] = fields[1]
    for key in ("cells", "flops"):
        if not values.get(key, "").isdigit():
            raise CountError(f"{path} has no '{key}' count")
    return int(values["cells"]), int(values["flops"])


def row_of(path):
    """Row of an instance path, by its longest listed prefix; the top's own cells go with the resets"""
    best = None
    for label, prefixes in ROWS:
        for prefix in prefixes:
            if path == prefix or path.startswith(prefix + "."):
                if best is None or len(prefix) > len(best[1]):
                    best = (label, prefix)
    if best is None:
        raise CountError(f"instance path {path} lies in no row")
    return best[0]


def owner(name):
    """Instance path that holds a named cell of the flat netlist"""
    return name.rsplit(".", 1)[0] if "." in name else "rxe_top"


def attribute_flat(module, outputs):
    """Row of each cell and macro of a flat netlist, and the rule that placed it"""
    aliases = dict(module.assigns)

    def net(bit):
        for _ in range(100):
            if bit not in aliases:
                return bit
            bit = aliases[bit]
        raise CountError(f"assignments of {bit} form a loop")

    masters = {}
    pins_of = {}
    boxes = []
    drivers = {bit: PORTS for bit in module.inputs}
    loads = defaultdict(list)
    for master, name, pins in module.instances:
        if master not in outputs:
            boxes.append((name, pins))
            continue
        masters[name] = master
        pins_of[name] = pins
        for pin, bits in pins.items():
            for bit in bits:
                if bit.startswith("const:"):
                    continue
                if pin in outputs[master]:
                    if net(bit) in drivers:
                        raise CountError(f"net {bit} has two drivers")
                    drivers[net(bit)] = name
                else:
                    loads[net(bit)].append(name)
    for bit in module.outputs:
        loads[net(bit)].append(PORTS)

    # Take a partition pin as an output where nothing else drives its net
    for name, pins in boxes:
        for bits in pins.values():
            for bit in bits:
                if bit.startswith("const:"):
                    continue
                if net(bit) in drivers:
                    loads[net(bit)].append(BOX)
                else:
                    drivers[net(bit)] = BOX

    rows = {name: row_of(owner(name)) for name in masters if not name.startswith("_")}
    unnamed = [name for name in masters if name.startswith("_")]
    say(f"{len(rows)} named cells and macros, {len(unnamed)} unnamed cells, {len(boxes)} partitions")

    def inputs_of(name):
        for pin, bits in pins_of[name].items():
            if pin not in outputs[masters[name]]:
                yield from (net(bit) for bit in bits if not bit.startswith("const:"))

    def outputs_of(name):
        for pin, bits in pins_of[name].items():
            if pin in outputs[masters[name]]:
                yield from (net(bit) for bit in bits if not bit.startswith("const:"))

    # Order the unnamed cells from inputs to outputs
    fanout = defaultdict(set)
    pending = {}
    for name in unnamed:
        sources = {drivers.get(bit) for bit in inputs_of(name)}
        sources = {source for source in sources if source in masters and source.startswith("_")}
        pending[name] = len(sources)
        for source in sources:
            fanout[source].add(name)
    order = [name for name in unnamed if pending[name] == 0]
    for name in order:
        for successor in fanout[name]:
            pending[successor] -= 1
            if pending[successor] == 0:
                order.append(successor)
    if len(order) != len(unnamed):
        raise CountError(f"{len(unnamed) - len(order)} unnamed cells lie on combinational loops")

    # Rows of the named cells that each unnamed cell feeds, through unnamed cells alone
    feeds = {}
    for name in reversed(order):
        found = set()
        for bit in outputs_of(name):
            for load in loads.get(bit, []):
                if load in rows:
                    found.add(rows[load])
                elif load in feeds:
                    found |= feeds[load]
                elif load in (PORTS, BOX):
                    found.add(load)
        feeds[name] = frozenset(found)

    # and the rows of the named cells that feed it
    fed_by = {}
    for name in order:
        found = set()
        for bit in inputs_of(name):
            driver = drivers.get(bit)
            if driver in rows:
                found.add(rows[driver])
            elif driver in fed_by:
                found |= fed_by[driver]
            elif driver in (PORTS, BOX):
                found.add(driver)
        fed_by[name] = frozenset(found)

    rules = Counter()
    shared = Counter()
    for name in unnamed:
        units = feeds[name] - {PORTS, BOX}
        sources = fed_by[name] - {PORTS, BOX}
        if len(units) == 1:
            rows[name] = next(iter(units))
            rules["feeds the registers of one row"] += 1
        elif units:
            rows[name] = SHARED
            rules["feeds the registers of several rows"] += 1
            shared[" + ".join(sorted(units))] += 1
        elif len(sources) == 1:
            rows[name] = next(iter(sources))
            rules["feeds only ports or partitions, fed by one row"] += 1
        elif sources:
            rows[name] = SHARED
            rules["feeds only ports or partitions, fed by several rows"] += 1
            shared[" + ".join(sorted(sources))] += 1
        else:
            rows[name] = row_of("rxe_top")
            rules["between ports and partitions alone"] += 1
    return rows, masters, rules, shared


def attribute_kept(modules, top):
    """Row of each cell of a netlist whose units are modules of their own"""
    rows = {}
    masters = {}
    pending = [(top, "rxe_top", "")]
    while pending:
        module_name, path, prefix = pending.pop()
        for master, name, pins in modules[module_name].instances:
            if master in modules:
                child = f"{prefix}{name}"
                pending.append((master, child, child + "."))
            elif master != "rxe_engine":
                full = f"{prefix}{name}"
                rows[full] = row_of(path)
                masters[full] = master
    return rows, masters


def count(rows, masters):
    cells = Counter()
    flops = Counter()
    for name, row in rows.items():
        if MACRO.match(masters[name]):
            continue
        cells[row] += 1
        if FLOP.match(masters[name]):
            flops[row] += 1
    return cells, flops


def check_totals(label, cells, flops, summary_path):
    expected_cells, expected_flops = read_summary(summary_path)
    found_cells, found_flops = sum(cells.values()), sum(flops.values())
    if (found_cells, found_flops) != (expected_cells, expected_flops):
        raise CountError(f"{label}: the rows add up to {found_cells} cells and {found_flops} flops, "
                         f"{summary_path} gives {expected_cells} and {expected_flops}")
    say(f"{label}: {found_cells} cells and {found_flops} flops, equal to {summary_path}")


def register_groups(rows, masters):
    """Flops of each register of the RTL, bit indices folded"""
    groups = Counter()
    for name, row in rows.items():
        if FLOP.match(masters[name]):
            base = re.sub(r"\$_.*$", "", name)
            groups[(row, re.sub(r"\[\d+\]", "[]", base))] += 1
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist of the top")
    parser.add_argument("--summary", required=True, help="its synthesis summary")
    parser.add_argument("--kept", help="netlist of the same run with the units kept as modules")
    parser.add_argument("--kept-summary", help="its synthesis summary")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--top", default="rxe_top")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in (options.netlist, options.summary, options.kept, options.kept_summary):
        if path and not os.path.exists(path):
            raise CountError(f"missing input {path}")
    if bool(options.kept) != bool(options.kept_summary):
        raise CountError("--kept and --kept-summary go together")
    os.makedirs(options.out, exist_ok=True)

    # Attribute the flat netlist
    say(f"reading the Liberty in {options.liberty_dir}")
    outputs = output_pins(options.liberty_dir)
    say(f"reading {options.netlist}")
    modules = read_netlist([options.netlist])
    if options.top not in modules or len(modules) != 1:
        raise CountError(f"{options.netlist} is not a flat netlist of {options.top}")
    rows, masters, rules, shared = attribute_flat(modules[options.top], outputs)
    for rule, number in rules.most_common():
        say(f"{number} unnamed cells: {rule}")
    cells, flops = count(rows, masters)
    check_totals("flat netlist", cells, flops, options.summary)

    # Count the run with the units kept
    kept_cells = None
    if options.kept:
        say(f"reading {options.kept}")
        kept_modules = read_netlist([options.kept])
        if options.top not in kept_modules:
            raise CountError(f"no module {options.top} in {options.kept}")
        kept_rows, kept_masters = attribute_kept(kept_modules, options.top)
        kept_cells, kept_flops = count(kept_rows, kept_masters)
        check_totals("units kept", kept_cells, kept_flops, options.kept_summary)

    # Write the table
    labels = [label for label, _ in ROWS] + [SHARED]
    lines = [f"{'unit':32s} {'cells':>7s} {'flops':>7s}" + (f" {'kept':>7s}" if kept_cells else "")]
    for label in labels:
        line = f"{label:32s} {cells[label]:7d} {flops[label]:7d}"
        if kept_cells is not None:
            line += f" {kept_cells[label]:7d}"
        lines.append(line)
    total = f"{'total':32s} {sum(cells.values()):7d} {sum(flops.values()):7d}"
    if kept_cells is not None:
        total += f" {sum(kept_cells.values()):7d}"
    lines.append(total)
    table = os.path.join(options.out, "units.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    # Write the detail behind it
    detail = os.path.join(options.out, "detail.txt")
    with open(detail, "w") as handle:
        handle.write("unnamed cells by rule\n")
        for rule, number in rules.most_common():
            handle.write(f"  {number:7d}  {rule}\n")
        handle.write("\ncells that feed several rows, by the rows they feed\n")
        for units, number in shared.most_common():
            handle.write(f"  {number:7d}  {units}\n")
        handle.write("\nflops by register, largest first\n")
        for (row, register), number in register_groups(rows, masters).most_common():
            if number >= 16:
                handle.write(f"  {number:7d}  {row:32s} {register}\n")
    say(f"table in {table}, detail in {detail}")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (CountError, NetlistError) as error:
        print(f"unit-sizes: FAIL: {error}", flush=True)
        sys.exit(1)
