#!/usr/bin/env python3
"""Global-route slack against extracted slack, endpoint by endpoint"""

import argparse
import subprocess
import sys


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
            slacks[words[0]] = float(words[1])
    if not slacks:
        raise CheckError(f"no endpoints in {path}")
    return slacks


def read_margin(path, variable):
    script = f"source {{{path}}}\nputs [set {variable}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise CheckError(f"cannot read {variable} from {path}: {result.stderr.strip()}")
    return float(result.stdout.split()[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groute", required=True, help="endpoint and slack at global route")
    parser.add_argument("--extracted", required=True, help="endpoint and slack with extracted parasitics")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--margin-variable", required=True)
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--window", type=float, default=30.0, help="largest difference, ps")
    parser.add_argument("--optimism", type=float, default=10.0, help="largest optimism, ps")
    options = parser.parse_args()

    margin = read_margin(options.margins, options.margin_variable)
    say(f"{options.margin_variable} = {margin:.1f} ps from {options.margins}")
    groute = read_slacks(options.groute)
    extracted = read_slacks(options.extracted)
    worst = sorted(groute, key=groute.get)[:options.paths]
    if len(worst) < options.paths:
        say(f"note: only {len(worst)} endpoints have setup paths")

    # Compare each endpoint, counting the margin against the global-route slack
    failures = 0
    differences = []
    say(f"{'endpoint':60} {'groute':>8} {'extracted':>9} {'difference':>10}")
    for endpoint in worst:
        if endpoint not in extracted:
            raise CheckError(f"no extracted slack for {endpoint}")
        difference = groute[endpoint] - margin - extracted[endpoint]
        differences.append(difference)
        bad = abs(difference) > options.window or difference > options.optimism
        if bad or len(differences) <= 10:
            say(f"{endpoint[-60:]:60} {groute[endpoint]:8.1f} {extracted[endpoint]:9.1f} {difference:+10.1f}{'  FAIL' if bad else ''}")
        failures += bad
    say(f"{len(worst)} endpoints: difference from {min(differences):+.1f} to {max(differences):+.1f} ps, "
        f"mean {sum(differences) / len(differences):+.1f} ps")
    if failures:
        raise CheckError(f"{failures} endpoints lie outside {options.window:.0f} ps or are over "
                         f"{options.optimism:.0f} ps optimistic")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, subprocess.SubprocessError) as error:
        say(f"FAIL: {error}")
        say("CORRELATION CHECK FAIL")
        sys.exit(1)
    say("CORRELATION CHECK PASS")
