#!/usr/bin/env python3
"""A level's Liberty model against its routed netlist, port by port"""

import argparse
import os
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def read_ports(netlist, top):
    """Port declarations of the top module, in order"""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {top} ") or line.startswith(f"module {top}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    ports.append((direction, name, None if high is None else (int(high), int(low))))
    if not ports:
        raise CheckError(f"no ports of module {top} in {netlist}")
    return ports


def write_harness(ports, top, path):
    """A netlist holding one instance of the model, each pin on a port of its own name"""
    lines = [f"module {top}_model_harness ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        span = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {span}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} u_model (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_model_sdc(sdc, path):
    """The constraints without set_driving_cell, as the models are written from them"""
    kept = []
    dropped = 0
    command = []
    with open(sdc) as handle:
        for line in handle:
            command.append(line)
            if line.rstrip("\n").endswith("\\"):
                continue
            if re.match(r"\s*set_driving_cell\b", command[0]):
                dropped += 1
            else:
                kept.extend(command)
            command = []
    kept.extend(command)
    with open(path, "w") as handle:
        handle.write("".join(kept))
    return dropped


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
            slacks[tuple(words[:4])] = float(words[4])
    if not slacks:
        raise CheckError(f"no port slacks in {path}")
    return slacks


def read_caps(path):
    caps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
            caps[words[0]] = float(words[1])
    if not caps:
        raise CheckError(f"no input capacitances in {path}")
    return caps


def run_session(options, corner, role, netlist, top, libs, spef, sdc, out, caps=""):
    """One timer session, with its log beside its table; the input loads too when caps names a file"""
    log = out[:-len(".txt")] + ".log"
    environment = dict(os.environ, KIT_TCL=options.kit_tcl, CORNER=corner, TOP=top, NETLIST=netlist,
                       LIBS=" ".join(libs), SPEF=spef, SDC=sdc, OUT=out, CAPS=caps)
    command = [options.sta, "-threads", str(options.threads), "-no_splash", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_timing.tcl")]
    inputs = [netlist] + libs + ([spef] if spef else []) + [sdc]
    say(f"{role} at {corner}: {' '.join(os.path.basename(item) for item in inputs)}")
    for path in (out, caps):
        if path and os.path.exists(path):
            os.remove(path)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{role} session at {corner} timed out after {options.timeout} s, see {log}")
    with open(log) as handle:
        for line in handle:
            if line.startswith(("FAIL", "corner", "not against")):
                say(f"  {line.rstrip()}")
    if result.returncode != 0 or not os.path.exists(out) or (caps and not os.path.exists(caps)):
        raise CheckError(f"{role} session at {corner} failed (exit {result.returncode}), see {log}")
    if caps:
        return read_slacks(out), read_caps(caps)
    return read_slacks(out)


def compare(corner, flat, model, limit, shown, judged=True):
    """Count the port slacks that differ by more than the limit or stand on one side only"""
    mark = "FAIL" if judged else "over"
    failures = 0
    differences = []
    for key in sorted(set(flat) | set(model)):
        check, port, launch, capture = key
        if key not in model:
            failures += 1
            say(f"  {mark} {corner} {check} {port} {launch}->{capture}: {flat[key]:.1f} ps in the netlist, no arc in the model")
            continue
        if key not in flat:
            failures += 1
            say(f"  {mark} {corner} {check} {port} {launch}->{capture}: {model[key]:.1f} ps in the model, no path in the netlist")
            continue
        differences.append((abs(model[key] - flat[key]), model[key] - flat[key], key))
    differences.sort(reverse=True)
    over = [item for item in differences if item[0] > limit]
    failures += len(over)
    listed = max(shown, len(over)) if judged else shown
    for size, difference, (check, port, launch, capture) in differences[:listed]:
        verdict = mark if size > limit else "    "
        say(f"  {verdict} {corner} {check:5} {port:28} {launch}->{capture:9} netlist {flat[(check, port, launch, capture)]:8.1f}"
            f"  model {model[(check, port, launch, capture)]:8.1f}  difference {difference:+6.1f} ps")
    for check in ("setup", "hold"):
        sizes = [size for size, _, key in differences if key[0] == check]
        if sizes:
            say(f"{corner} {check}: {len(sizes)} port slacks, largest difference {max(sizes):.1f} ps, "
                f"{sum(size > limit for size in sizes)} over {limit:.1f} ps")
    if not judged:
        say(f"{corner}: reported only, not judged")
    return failures


def compare_caps(corner, flat, model, limit, shown):
    """Count the input pins whose capacitance differs by more than the limit or stands on one side only"""
    failures = 0
    differences = []
    for port in sorted(set(flat) | set(model)):
        if port not in model or port not in flat:
            failures += 1
            side = "the netlist" if port in flat else "the model"
            say(f"  FAIL {corner} capacitance {port}: only in {side}")
            continue
        differences.append((abs(model[port] - flat[port]), model[port] - flat[port], port))
    differences.sort(reverse=True)
    over = [item for item in differences if item[0] > limit]
    failures += len(over)
    for size, difference, port in differences[:max(shown, len(over))]:
        verdict = "FAIL" if size > limit else "    "
        say(f"  {verdict} {corner} capacitance {port:28} netlist {flat[port]:8.4f}  model {model[port]:8.4f}"
            f"  difference {difference:+7.4f} fF")
    if differences:
        say(f"{corner} capacitance: {len(differences)} input pins, largest difference {differences[0][0]:.4f} fF, "
            f"{len(over)} over {limit:.2f} fF")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist without physical-only cells")
    parser.add_argument("--model", required=True, help="model file with CORNER in its name")
    parser.add_argument("--spef", required=True, help="extracted parasitics with CORNER in the name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", default="", help="further Liberty files with CORNER in their names")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--kit-tcl", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference, ps")
    parser.add_argument("--cap-limit", type=float, help="largest difference of an input pin's capacitance, fF")
    parser.add_argument("--shown", type=int, default=5, help="largest differences printed per corner")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--driven", action="store_true", help="also report the slacks with the SDC's driving cells")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    failures = 0
    try:
        for path in (options.netlist, options.sdc, options.kit_tcl):
            if not os.path.exists(path):
                raise CheckError(f"missing input {path}")
        harness = os.path.join(options.out, f"{options.top}_model_harness.v")
        write_harness(read_ports(options.netlist, options.top), options.top, harness)
        model_sdc = os.path.join(options.out, os.path.basename(options.sdc).replace(".sdc", ".nodrive.sdc"))
        dropped = write_model_sdc(options.sdc, model_sdc)
        say(f"{os.path.basename(model_sdc)}: {options.sdc} without its {dropped} set_driving_cell commands")
        for corner in options.corners:
            model = options.model.replace("CORNER", corner)
            spef = options.spef.replace("CORNER", corner)
            libs = [item.replace("CORNER", corner) for item in options.libs.split()]
            for path in [model, spef] + libs:
                if not os.path.exists(path):
                    raise CheckError(f"missing input {path}")

            # Judge the model in the constraints that it was written from
            judge_caps = options.cap_limit is not None
            flat = run_session(options, corner, "netlist", options.netlist, options.top, libs, spef, model_sdc,
                               os.path.join(options.out, f"netlist_{corner}.txt"),
                               os.path.join(options.out, f"netlist_caps_{corner}.txt") if judge_caps else "")
            modelled = run_session(options, corner, "model", harness, f"{options.top}_model_harness",
                                   libs + [model], "", model_sdc, os.path.join(options.out, f"model_{corner}.txt"),
                                   os.path.join(options.out, f"model_caps_{corner}.txt") if judge_caps else "")
            if judge_caps:
                (flat, flat_caps), (modelled, model_caps) = flat, modelled
                failures += compare_caps(corner, flat_caps, model_caps, options.cap_limit, options.shown)
            failures += compare(corner, flat, modelled, options.limit, options.shown)

            # Report, and do not judge, the same with the SDC's driving cells on the ports
            if options.driven:
                flat = run_session(options, corner, "netlist, driven", options.netlist, options.top, libs, spef,
                                   options.sdc, os.path.join(options.out, f"netlist_driven_{corner}.txt"))
                modelled = run_session(options, corner, "model, driven", harness, f"{options.top}_model_harness",
                                       libs + [model], "", options.sdc,
                                       os.path.join(options.out, f"model_driven_{corner}.txt"))
                compare(f"{corner} driven", flat, modelled, options.limit, options.shown, judged=False)
    except CheckError as error:
        say(f"FAIL: {error}")
        say("MODEL CHECK FAIL")
        return 1
    if failures:
        say(f"FAIL: {failures} port slacks or input capacitances differ by more than the limits or have no counterpart")
        say("MODEL CHECK FAIL")
        return 1
    say("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
