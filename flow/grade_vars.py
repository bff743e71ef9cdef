#!/usr/bin/env python3
"""Print a speed grade's clock periods and port budgets for the flow.

The constraints read each grade's periods and budgets from the function
mode's vars of the sign-off configurations, so that they are written in one
place. This script reads those vars from the configurations of both levels
and prints them as NAME=VALUE words for make, which passes them on to every
tool in its environment.

It fails, and prints nothing on standard output, when a configuration has no
function mode or no vars, when the two levels give one name different
values, when a value is not a whole number of picoseconds, or when a clock
period in a level's design file (which the bench and the power run read)
differs from the period that the constraints use.
"""

import json
import pathlib
import sys
import tomllib

# Design-file clock ports and the vars that give their periods
CLOCK_VARS = {"clk": "CORE_PERIOD_PS", "axil_aclk": "AXIL_PERIOD_PS"}


def fail(message):
    print(f"grade_vars: {message}", file=sys.stderr)
    sys.exit(1)


def mode_vars(config_path):
    config = tomllib.loads(config_path.read_text())
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        fail(f"{config_path}: expected one mode named func, found {len(modes)}")
    values = modes[0].get("vars")
    if not values:
        fail(f"{config_path}: the func mode has no vars")
    for name, value in values.items():
        if not isinstance(value, str) or not value.isdigit():
            fail(f"{config_path}: {name} = {value!r} is not a whole number of picoseconds")
    return config, values


def check_design(config_path, config, values):
    design_path = pathlib.Path(config.get("design", "design.json"))
    if not design_path.is_file():
        fail(f"{config_path}: design file {design_path} not found")
    design = json.loads(design_path.read_text())
    for clock in design.get("clocks", []):
        name = CLOCK_VARS.get(clock.get("port"))
        if name is None:
            fail(f"{design_path}: clock port {clock.get('port')} has no period var")
        if name not in values:
            fail(f"{config_path}: {name} is not among the func mode's vars, but {design_path} has {clock['port']}")
        period_ps = round(float(clock["period_ns"]) * 1000.0, 3)
        if period_ps != float(values[name]):
            fail(f"{design_path}: {clock['port']} period {clock['period_ns']} ns differs from "
                 f"{name} = {values[name]} ps of {config_path}")


def main():
    if len(sys.argv) < 2:
        fail("usage: grade_vars.py CONFIG...")
    merged = {}
    for argument in sys.argv[1:]:
        config_path = pathlib.Path(argument)
        if not config_path.is_file():
            fail(f"{config_path} not found")
        config, values = mode_vars(config_path)
        check_design(config_path, config, values)
        for name, value in values.items():
            if name in merged and merged[name][0] != value:
                fail(f"{name} is {merged[name][0]} in {merged[name][1]} and {value} in {config_path}")
            merged[name] = (value, config_path)
    print(" ".join(f"{name}={value}" for name, (value, _) in sorted(merged.items())))


if __name__ == "__main__":
    main()
