#!/usr/bin/env python3
# Power by kind of cell and by unit

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# A kind's sum and the run's power_mw may differ by this much (mW), which is
# float rounding over some 100,000 rows; a cell left out or counted twice is
# far above it.
TOLERANCE_MW = 0.001

KINDS = [
    "SRAM assumed power",
    "SRAM clock pins",
    "SRAM leakage and other pins",
    "flops",
    "clock buffers",
    "clock gates",
    "logic",
    "hold cells",
    "hardened blocks",
]

# Each kind falls in one of the run's own groups, whose figures it must match
GROUPS = {
    "sequential_power_mw": ["flops"],
    "clock_power_mw": ["clock buffers", "clock gates"],
    "combinational_power_mw": ["logic", "hold cells"],
    "macro_power_mw": ["SRAM assumed power", "SRAM clock pins", "SRAM leakage and other pins", "hardened blocks"],
}


class Failure(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if not isinstance(report.get("figures"), dict) or "power_mw" not in report["figures"]:
        raise Failure(f"{path} has no figure power_mw")
    return report


def read_config(path, root):
    """The configuration with its included files merged in."""
    path = Path(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        other = read_config(root / include, root)
        for key, value in other.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = merge(value, config[key])
            else:
                config.setdefault(key, value)
    return config


def merge(low, high):
    merged = dict(low)
    for key, value in high.items():
        merged[key] = merge(merged[key], value) if isinstance(value, dict) and isinstance(merged.get(key), dict) else value
    return merged


def read_instances(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Failure(f"{path} line {number}: {len(row)} fields, not 6 (file cut short?)")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power that is not a number")
            if not all(map(math.isfinite, values)):
                raise Failure(f"{path} line {number}: a power that is not finite")
            rows.append((row[0], row[1], *values))
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_groups(path):
    """{instance: group} from the timer's log, as the power check groups them."""
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    groups = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M))
    if not groups:
        raise Failure(f"{path} names no register or clock cell")
    return groups


def liberty_groups(text):
    """Yield (depth, kind, argument, body) for each group of a Liberty file."""
    stack = []
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}', text):
        if match.group(0) == "}":
            if stack:
                kind, argument, start, depth = stack.pop()
                yield depth, kind, argument, text[start:match.start()]
        else:
            stack.append((match[1], match[2].strip().strip('"'), match.end(), len(stack)))


def energy_unit(text, path):
    """Joules of the Liberty file's energy unit: its capacitance unit times its voltage unit squared."""
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)"?', text)
    if not capacitance or not voltage:
        raise Failure(f"{path} gives no capacitive_load_unit or voltage_unit")
    farads = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[capacitance[2].lower()]
    volts = float(voltage[1]) * (1e-3 if voltage[2] == "mV" else 1.0)
    return farads * volts * volts


def read_macro_libs(folder):
    """{cell: {pin: joules of one transition, the mean of rise and fall}}; no pin for a hardened block."""
    cells = {}
    for path in sorted(folder.glob("macro*.lib")):
        text = path.read_text()
        joules = None
        for depth, kind, argument, body in liberty_groups(text):
            if kind == "cell":
                cells.setdefault(argument, {})
            elif kind in ("pin", "bus") and "internal_power" in body:
                joules = joules or energy_unit(text, path)
                cell = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text[:text.find(body)])
                energies = []
                for edge in ("rise_power", "fall_power"):
                    tables = re.findall(edge + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', body)
                    numbers = [float(value) for table in tables for value in re.findall(r"[-+0-9.eE]+", table)]
                    energies.append(sum(numbers) / len(numbers) * len(tables) if numbers else 0.0)
                cells.setdefault(cell[-1], {})[argument] = joules * sum(energies) / 2
    return cells


def read_activity(path, prefixes):
    """{pin: transitions per second} of the pins under the given instances."""
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"the activity file {path} is missing or empty")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                continue
            pin = match[1].replace("\\[", "[").replace("\\]", "]")
            instance = pin.rpartition(".")[0]
            if instance in prefixes:
                rates[pin] = float(match[2])
    return rates


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("clkbuf"):
        return "(clock tree)"
    return "(no hierarchy)"


def analyse(run, config_path, blocks, root=Path(".")):
    """{"kinds": {kind: mW}, "units": {unit: {kind: mW}}, ...} of one sign-off run folder."""
    run = Path(run)
    report = read_report(run / "report.json")
    figures = report["figures"]
    rows = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    libs = read_macro_libs(run / "power")
    config = read_config(config_path, root)
    assumed = dict(config.get("power", {}).get("macro_mw", {}))
    for name, value in blocks.items():
        assumed[name] = value

    macros = {cell for cell in libs if any(row[1] == cell for row in rows)}
    srams = {cell for cell in macros if libs[cell]}
    hardened = macros - srams
    for cell in sorted(macros):
        if cell not in assumed and cell in hardened:
            raise Failure(f"no figure for the hardened block {cell}: give --block {cell}=MW or its report")
    activity = read_activity(run / "activity" / "activity.tcl", {row[0] for row in rows if row[1] in srams})

    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for instance, cell, internal, switching, leakage, total in rows:
        unit = instance if cell in macros and "." not in instance else unit_of(instance)
        milliwatts = total * 1e3
        group = groups.get(instance, "combinational")
        if cell in srams:
            # The clock pin's share of the macro's internal power: its energy
            # a transition times its transitions a second. The split is
            # absolute, since the timer does not count the bus pins' energy
            # as their Liberty tables would give it.
            clock_pins = [pin for pin in libs[cell] if re.fullmatch(r"(clk|clock|CLK)\w*", pin)]
            if not clock_pins:
                raise Failure(f"{cell} has no clock pin with internal power in {run / 'power'}")
            clock = 0.0
            for pin in clock_pins:
                if f"{instance}.{pin}" not in activity:
                    raise Failure(f"the activity file gives no rate for {instance}.{pin}")
                clock += libs[cell][pin] * activity[f"{instance}.{pin}"]
            if clock > internal * (1 + 1e-6) + 1e-12:
                raise Failure(f"{instance}: its clock pin alone ({clock * 1e3:.4f} mW) is more than its internal power "
                              f"({internal * 1e3:.4f} mW)")
            units[unit]["SRAM clock pins"] += clock * 1e3
            units[unit]["SRAM leakage and other pins"] += milliwatts - clock * 1e3
            units[unit]["SRAM assumed power"] += assumed.get(cell, 0.0)
            counts["SRAM"] += 1
        elif cell in hardened:
            units[unit]["hardened blocks"] += milliwatts + assumed[cell]
            counts["hardened blocks"] += 1
        elif group == "sequential":
            units[unit]["flops"] += milliwatts
            counts["flops"] += 1
        elif group == "clock":
            kind = "clock gates" if cell.startswith("ICG") else "clock buffers"
            units[unit][kind] += milliwatts
            counts[kind] += 1
        elif cell.startswith("HB"):
            units[unit]["hold cells"] += milliwatts
            counts["hold cells"] += 1
        else:
            units[unit]["logic"] += milliwatts
            if total > 0:
                counts["logic"] += 1

    kinds = {kind: sum(unit.get(kind, 0.0) for unit in units.values()) for kind in KINDS}
    total = sum(kinds.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the kinds add up to {total:.4f} mW, but {run / 'report.json'} gives power_mw {figures['power_mw']:.4f} "
                      f"(tolerance {TOLERANCE_MW} mW)")
    for figure, members in GROUPS.items():
        if figure in figures and abs(sum(kinds[kind] for kind in members) - figures[figure]) > TOLERANCE_MW:
            raise Failure(f"{', '.join(members)} add up to {sum(kinds[kind] for kind in members):.4f} mW, "
                          f"but the run gives {figure} {figures[figure]:.4f}")
    return {"run": str(run), "kinds": kinds, "units": units, "counts": dict(counts), "total": total,
            "power_mw": figures["power_mw"], "workload_ns": figures.get("workload_ns")}


def show(table, title):
    print(f"{title}: {table['run']}")
    print(f"  {'kind':<30} {'mW':>9} {'share':>7}")
    for kind in KINDS:
        value = table["kinds"][kind]
        if value or kind in ("SRAM assumed power", "flops", "logic"):
            print(f"  {kind:<30} {value:9.3f} {100 * value / table['total']:6.1f}%")
    print(f"  {'total':<30} {table['total']:9.3f}   (power_mw {table['power_mw']:.3f})")
    if table["kinds"]["hardened blocks"]:
        own = table["total"] - table["kinds"]["hardened blocks"]
        print(f"  {'own, without hardened blocks':<30} {own:9.3f}")
    print(f"  {'unit':<30} {'mW':>9} {'SRAMs':>9} {'flops':>9}")
    ordered = sorted(table["units"].items(), key=lambda item: -sum(item[1].values()))
    for unit, kinds in ordered:
        srams = sum(kinds.get(kind, 0.0) for kind in KINDS[:3])
        print(f"  {unit:<30} {sum(kinds.values()):9.3f} {srams:9.3f} {kinds.get('flops', 0.0):9.3f}")


def write_csv(table, path):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", *KINDS, "total"])
        for unit, kinds in sorted(table["units"].items()):
            writer.writerow([unit, *(f"{kinds.get(kind, 0.0):.6f}" for kind in KINDS), f"{sum(kinds.values()):.6f}"])
        writer.writerow(["total", *(f"{table['kinds'][kind]:.6f}" for kind in KINDS), f"{table['total']:.6f}"])
    print(f"power_by_kind: wrote {path}")


def block_figures(texts):
    blocks = {}
    for text in texts:
        name, _, given = text.partition("=")
        if not name or not given:
            raise Failure(f"--block {text}: give NAME=MW or NAME=REPORT")
        try:
            blocks[name] = float(given)
        except ValueError:
            blocks[name] = read_report(given)["figures"]["power_mw"]
    return blocks


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by kind of cell and by unit")
    parser.add_argument("run", type=Path, help="the run's folder, with report.json, power/ and activity/")
    parser.add_argument("--config", type=Path, required=True, help="the run's configuration, for the SRAMs' assumed power")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root that the configuration's includes are relative to")
    parser.add_argument("--block", action="append", default=[], help="NAME=MW or NAME=REPORT: what a hardened block counts with")
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--title", default="power by kind")
    args = parser.parse_args()
    try:
        print(f"power_by_kind: reading {args.run}")
        table = analyse(args.run, args.config, block_figures(args.block), args.root)
        show(table, args.title)
        if args.csv:
            write_csv(table, args.csv)
    except Failure as error:
        print(f"power_by_kind: FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
