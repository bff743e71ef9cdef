#!/usr/bin/env python3
"""A level's hand-off SDCs, each timed alone, against its sign-off slack"""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def read_slacks(path, flagged):
    """Worst slack of each side, and each endpoint's slack; flagged rows also tell whether the path meets a partition"""
    worst = {}
    slacks = {}
    partition = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "worst" and len(words) == 3:
                    worst[words[1]] = float(words[2]) * 1000.0
                elif words[0] == "slack" and len(words) == 7 + flagged:
                    key = (words[1], words[2], words[5])
                    slacks[key] = min(float(words[4]) * 1000.0, slacks.get(key, float("inf")))
                    if flagged and words[7] == "1":
                        partition.add(key)
                    elif flagged and words[7] != "0":
                        raise ValueError
                elif words[0] in ("worst", "slack"):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
    if set(worst) != {"max", "min"} or not slacks:
        raise CheckError(f"no worst slack or no endpoint in {path}")
    return worst, slacks, partition


def run_session(options, mode, corner):
    """One timer session on the hand-off views alone, with its log beside its table"""
    name = f"{options.level}_{corner}.{mode}"
    out = os.path.join(options.out, f"{name}.txt")
    log = os.path.join(options.out, f"{name}.log")
    inputs = {
        "NETLIST": os.path.join(options.views, f"{options.level}.v"),
        "SPEF": os.path.join(options.views, f"{options.level}_{corner}.spef"),
        "SDC": os.path.join(options.sdc_dir or options.views, f"{name}.sdc"),
    }
    libs = [item.replace("CORNER", corner) for item in options.libs.split()]
    for path in list(inputs.values()) + libs:
        if not os.path.exists(path):
            raise CheckError(f"missing input {path}")
    environment = dict(os.environ, KIT_TCL=options.kit_tcl, CORNER=corner, TOP=options.level,
                       LIBS=" ".join(libs), OUT=out, **inputs)
    command = shlex.split(options.sta) + ["-threads", "1", "-no_splash", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")]
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} timed out after {options.timeout} s, see {log}")
    with open(log) as handle:
        failures = [line.rstrip() for line in handle if line.startswith("FAIL")]
    if result.returncode != 0 or failures or not os.path.exists(out):
        raise CheckError(f"{name} session failed (exit {result.returncode}), see {log}: {' '.join(failures)}")
    return read_slacks(out, True)


def compare(options, mode, corner, figures, signoff, alone):
    """Count the differences over the limit: worst slack, then every endpoint off the partitions"""
    failures = 0
    limit = options.limit
    _, signoff_slacks, _ = signoff
    worst, slacks, meets_partition = alone
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise CheckError(f"no figure {key} in the sign-off report")
        reference = figures[key] * 1000.0
        difference = worst[side] - reference
        verdict = "FAIL" if abs(difference) > limit else "    "
        failures += abs(difference) > limit
        say(f"  {verdict} {mode:5} {corner} {check:5} sign-off {reference:+8.1f}  alone {worst[side]:+8.1f}"
            f"  difference {difference:+5.1f} ps")

    # Judge every endpoint whose path meets no partition pin, since sign-off
    # timed the partitions by the flow's own views
    judged = []
    partition = []
    missing = []
    for key in sorted(set(signoff_slacks) | set(slacks)):
        if key not in slacks or key not in signoff_slacks:
            missing.append(key)
            continue
        difference = slacks[key] - signoff_slacks[key]
        if key in meets_partition:
            partition.append((abs(difference), difference, key))
        else:
            judged.append((abs(difference), difference, key))
    judged.sort(reverse=True)
    partition.sort(reverse=True)
    over = [item for item in judged if item[0] > limit]
    failures += len(over) + len(missing)
    for key in missing[:10]:
        side = "sign-off" if key in signoff_slacks else "the hand-off session"
        say(f"  FAIL {mode:5} {corner} {key[0]} {key[1]} at {key[2]} is timed only in {side}")
    for size, difference, (side, role, pin) in over[:10]:
        say(f"  FAIL {mode:5} {corner} {side} {role} at {pin}: {signoff_slacks[(side, role, pin)]:.1f} ps in sign-off,"
            f" {slacks[(side, role, pin)]:.1f} ps alone")
    largest = judged[0][0] if judged else 0.0
    say(f"  {mode:5} {corner}: {len(judged)} endpoint checks, largest difference {largest:.2f} ps, {len(over)} over"
        f" {limit:.1f} ps, {len(missing)} timed on one side only")
    if partition:
        size, difference, (side, role, pin) = partition[0]
        say(f"  {mode:5} {corner}: {len(partition)} endpoint checks whose path meets a partition pin not judged, largest difference"
            f" {difference:+.1f} ps ({side} {role} at {pin})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder: LEVEL.v, LEVEL_CORNER.spef and the SDCs")
    parser.add_argument("--sdc-dir", default="", help="take LEVEL_CORNER.MODE.sdc from here instead")
    parser.add_argument("--libs", default="", help="partition views with CORNER in their names")
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json and timing/")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--kit-tcl", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference, ps")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    failures = 0
    try:
        report = os.path.join(options.signoff, "report.json")
        for path in (report, options.kit_tcl, options.views):
            if not os.path.exists(path):
                raise CheckError(f"missing input {path}")
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        say(f"{options.level}: hand-off SDCs from {options.sdc_dir or options.views}, sign-off figures from {report}")

        sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
        signoff = {}
        for mode, corner in sessions:
            table = os.path.join(options.signoff, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(table):
                raise CheckError(f"missing input {table}")
            signoff[(mode, corner)] = read_slacks(table, False)

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            running = {pool.submit(run_session, options, mode, corner): (mode, corner) for mode, corner in sessions}
            alone = {}
            for done in concurrent.futures.as_completed(running):
                mode, corner = running[done]
                try:
                    alone[(mode, corner)] = done.result()
                    say(f"timed {options.level}_{corner}.{mode}.sdc")
                except CheckError as error:
                    say(f"FAIL: {error}")
                    failures += 1
        for mode, corner in sessions:
            if (mode, corner) in alone:
                failures += compare(options, mode, corner, figures, signoff[(mode, corner)], alone[(mode, corner)])
    except CheckError as error:
        say(f"FAIL: {error}")
        say("HANDOFF SDC CHECK FAIL")
        return 1
    if failures:
        say(f"FAIL: {failures} failed sessions, slacks more than {options.limit:.1f} ps from sign-off's,"
            f" or checks timed on one side only")
        say("HANDOFF SDC CHECK FAIL")
        return 1
    say("HANDOFF SDC CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
