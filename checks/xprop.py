#!/usr/bin/env python3
"""Unknown-start reset runs of a level in the four-state simulator"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def gate_models(model_dir, folder):
    """Return the kit's cell models for every threshold voltage, made from its RVT files"""
    sources = sorted(path for path in glob.glob(os.path.join(model_dir, "*.v"))
                     if os.path.basename(path) != "dff.v")
    if not sources:
        raise CheckError(f"missing input: no cell models in {model_dir}")
    models = []
    for vt in ("R", "L", "SL"):
        target = os.path.join(folder, f"cells_{vt}.v")
        with open(target, "w") as out:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                if vt != "R":
                    # Keep one copy of the shared primitives
                    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n")
        models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="the four-state simulator's command")
    parser.add_argument("--design", help="JSON design description whose files are the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="a synthesized netlist, in place of the RTL")
    parser.add_argument("--gate-flags", default="", help="simulator options for a netlist with the kit's cell models")
    parser.add_argument("--cell-models", default="", help="folder of the kit's cell models")
    parser.add_argument("--extra", nargs="*", default=[], help="models of macros and cells")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--case", action="append", default=[], help="a plusarg for one run, or none")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    if not options.sim.strip():
        raise CheckError("no simulator command: SIM4 must come from the tool settings")

    # Gather the sources
    flags = []
    if options.netlist:
        for path in options.netlist:
            if not os.path.exists(path):
                raise CheckError(f"missing input {path}")
        defined = set()
        sources = []
        for path in options.netlist:
            with open(path) as handle:
                names = set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(#;]", handle.read(), flags=re.M))
            if names & defined:
                say(f"{path}: {', '.join(sorted(names & defined))} already defined, file left out")
                continue
            defined |= names
            sources.append(path)
        sources += gate_models(options.cell_models, options.out)
        flags = shlex.split(options.gate_flags)
        extras = [path for path in options.extra if not path.startswith("sim/cells/")]
    else:
        if not options.design or not os.path.exists(options.design):
            raise CheckError(f"missing input {options.design}")
        with open(options.design) as handle:
            sources = json.load(handle)["files"]
        extras = options.extra
    sources = sources + extras + [options.bench]
    for path in sources:
        if not os.path.exists(path):
            raise CheckError(f"missing input {path}")
    top = os.path.splitext(os.path.basename(options.bench))[0]

    failures = 0
    for case in options.case or [""]:
        label = case or "reset"
        command = shlex.split(options.sim) + flags + sources + ["--top", top] + ([case] if case else [])
        say(f"running {top} {case}".rstrip())
        log_path = os.path.join(options.out, f"{top}{case.replace('+', '_').replace('=', '_')}.log")
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            say(f"FAIL: {label} ran past {options.timeout} s")
            failures += 1
            continue
        with open(log_path, "w") as log:
            log.write(result.stdout + result.stderr)
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "no time unit" not in line]
        shown = lines if len(lines) <= 60 else lines[:40] + [f"... {len(lines) - 50} lines in {log_path}"] + lines[-10:]
        for line in shown:
            say(f"  {line}")
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        if not verdicts or verdicts[-1] != "BENCH PASS" or result.returncode != 0:
            say(f"FAIL: {label} (exit {result.returncode}, log {log_path})")
            failures += 1
        else:
            say(f"{label}: no unknown control output")
    if failures:
        raise CheckError(f"{failures} runs failed")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        say("XPROP CHECK FAIL")
        sys.exit(1)
    say("XPROP CHECK PASS")
