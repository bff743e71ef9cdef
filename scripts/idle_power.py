#!/usr/bin/env python3
# Idle power of one level

import argparse
import hashlib
import json
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_by_kind  # noqa: E402

# Each level's idle bench, after the harness that it instantiates
BENCHES = {
    "rxe_engine": ["tb/rxe_engine_harness.sv", "tb/rxe_engine_idle_tb.sv"],
    "rxe_top": ["tb/rxe_top_harness.sv", "tb/rxe_top_idle_tb.sv"],
}
IDLE_RUN = "+test=idle"
CASES = Path("tests/cases/workload")


class Failure(Exception):
    pass


def say(text):
    print(f"idle_power: {text}", flush=True)


def locate(path, source, build):
    """A configuration's path: build/ goes to the build tree, the rest to the source tree."""
    text = str(path)
    if text.startswith("$") or Path(text).is_absolute():
        return text
    if text == "build" or text.startswith("build/"):
        return str(build / text[len("build/"):]) if text != "build" else str(build)
    return str(source / text)


def locate_all(value, source, build):
    if isinstance(value, str):
        return locate(value, source, build)
    if isinstance(value, list):
        return [locate_all(item, source, build) for item in value]
    if isinstance(value, dict):
        return {key: locate_all(item, source, build) for key, item in value.items()}
    return value


# TOML writer for the derived configuration (tomllib only reads)
def toml_key(key):
    return key if key.replace("_", "").replace("-", "").isalnum() else json.dumps(key)


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{toml_key(k)} = {toml_value(v)}" for k, v in value.items()) + " }"
    raise Failure(f"cannot write {value!r} to TOML")


def is_table_list(value):
    return isinstance(value, list) and value and all(isinstance(item, dict) for item in value)


def write_toml(config):
    lines = []
    for key, value in config.items():
        if not isinstance(value, dict) and not is_table_list(value):
            lines.append(f"{toml_key(key)} = {toml_value(value)}")
    for key, value in config.items():
        if isinstance(value, dict):
            lines += ["", f"[{toml_key(key)}]"]
            lines += [f"{toml_key(k)} = {toml_value(v)}" for k, v in value.items()]
        elif is_table_list(value):
            for item in value:
                lines += ["", f"[[{toml_key(key)}]]"]
                lines += [f"{toml_key(k)} = {toml_value(v)}" for k, v in item.items()]
    return "\n".join(lines) + "\n"


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def level_of(design):
    top = design.get("top")
    if top not in BENCHES:
        raise Failure(f"no idle bench for the top {top!r}; the benches are for {', '.join(BENCHES)}")
    return top


def block_figure(text):
    """NAME=MW, or NAME=REPORT with the block's own idle run, as (name, mW)."""
    name, _, given = text.partition("=")
    if not name or not given:
        raise Failure(f"--block {text}: give NAME=MW or NAME=REPORT")
    try:
        return name, float(given)
    except ValueError:
        pass
    report = power_by_kind.read_report(Path(given))
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise Failure(f"--block {text}: the power check of that run did not pass")
    return name, report["figures"]["power_mw"]


def derive(args, root):
    """Write the idle configuration and design, and return (config path, config, design)."""
    source, build = args.source.resolve(), args.build.resolve()
    config_path = source / args.config
    config = read_toml(config_path)
    name = config.get("name") or config_path.stem

    # Paths of the configuration
    for key in ("include", "design"):
        if key in config:
            config[key] = locate_all(config[key], source, build)
    for key in ("files", "platform"):
        if key in config:
            config[key] = locate_all(config[key], source, build)
    for mode in config.get("mode", []):
        if "sdc" in mode:
            mode["sdc"] = locate_all(mode["sdc"], source, build)
    for macro in config.get("macro", []):
        for key in ("model", "lef", "gds", "lib", "netlist", "report"):
            if key in macro:
                macro[key] = locate_all(macro[key], source, build)
    if "start" in config.get("frozen", {}):
        config["frozen"]["start"] = locate(config["frozen"]["start"], source, build)
    if "models" in config.get("sim", {}):
        config["sim"]["models"] = locate_all(config["sim"]["models"], source, build)

    # Design, with the idle bench in place of the level's own
    design_path = Path(config.get("design") or source / "design.json")
    try:
        design = json.loads(design_path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the design {design_path}: {error}")
    level = level_of(design)
    for key in ("files", "inc", "verilog", "spec", "model"):
        if design.get(key):
            design[key] = locate_all(design[key], source, build)
    if isinstance(design.get("flow"), dict):
        design["flow"] = {key: locate_all(value, source, build) if value else value for key, value in design["flow"].items()}
    bench = [root / name for name in BENCHES[level]]
    if missing := [str(path) for path in bench if not path.is_file()]:
        raise Failure(f"the idle bench's {', '.join(missing)} is missing")
    # The bench reads its case from the root that signoff runs in, so that
    # case must be the measured tree's own
    for case_file in sorted((source / CASES).glob("*")):
        if (root / CASES / case_file.name).read_bytes() != case_file.read_bytes():
            raise Failure(f"{root / CASES / case_file.name} differs from the measured tree's {case_file}")
    design["bench"] = {
        "top": bench[-1].stem,
        "files": [str(path) for path in bench],
        "inc": [],
        "data": [str(CASES)],
        "seconds": 10,
        "plusargs": [f"{IDLE_RUN} +idle_cycles={args.cycles}"],
        "timescale": "1ns/1ps",
    }

    # The idle run and its window; a hardened block counts with its idle figure
    config.pop("extra_bench", None)
    config.pop("goal", None)
    power = config.setdefault("power", {})
    power["workload"] = design["bench"]["plusargs"][0]
    power["from_ns"] = "idle_start_ns"
    power["to_ns"] = "idle_end_ns"
    blocks = dict(block_figure(text) for text in args.block)
    hardened = [macro["name"] for macro in config.get("macro", []) if macro.get("lef") and macro.get("gds")]
    if missing := [block for block in hardened if block not in blocks]:
        raise Failure(f"give the idle figure of each hardened block with --block: {', '.join(missing)}")
    if blocks:
        power["macro_mw"] = power.get("macro_mw", {}) | blocks
    config["name"] = f"{name}_idle"

    folder = root / args.work / name
    folder.mkdir(parents=True, exist_ok=True)
    derived_design = folder / f"{name}_idle.json"
    derived_design.write_text(json.dumps(design, indent=2) + "\n")
    config["design"] = str(derived_design)
    derived = folder / f"{name}_idle.toml"
    derived.write_text("# GENERATED by scripts/idle_power.py from " + str(config_path) + "\n" + write_toml(config))
    return name, derived, config, folder


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def same_layout(config, reference, source, build):
    """The layout files agree with those of the level's workload run."""
    inputs = power_by_kind.read_report(reference)["inputs"]
    layout = [config["files"][key] for key in ("def", "odb", "gds") if key in config.get("files", {})]
    for macro in config.get("macro", []):
        layout += [macro[key] for key in ("lef", "gds") if key in macro]
    checked = 0
    for given, sha in inputs.items():
        path = locate(given, source, build)
        if path in layout:
            if digest(path) != sha:
                raise Failure(f"{path} differs from the file that {reference} was run on")
            checked += 1
    if checked == 0:
        raise Failure(f"{reference} names none of the layout files {', '.join(layout)}")
    say(f"{checked} layout files equal those of {reference}")


def check_run(out):
    """The idle run's report, with every section that the figures come from."""
    activity = out / "activity" / "activity.tcl"
    if not activity.is_file() or activity.stat().st_size == 0:
        raise Failure(f"the activity file {activity} is missing or empty")
    report = power_by_kind.read_report(out / "report.json")
    for key in ("verdict", "checks", "figures", "inputs"):
        if key not in report:
            raise Failure(f"{out / 'report.json'} has no {key}")
    check = report["checks"].get("power")
    if not isinstance(check, dict):
        raise Failure(f"{out / 'report.json'} has no power check")
    for key in ("status", "items", "figures", "notes"):
        if key not in check:
            raise Failure(f"{out / 'report.json'}: the power check has no {key}")
    if check["status"] != "pass":
        failed = [f"{item['name']}: {item['text']}" for item in check["items"] if item.get("status") != "pass"]
        raise Failure(f"the power check says {check['status']}: {'; '.join(failed) or check.get('text', '')}")
    window = [note for note in check["notes"] if note.startswith("activity is counted from")]
    if not window:
        raise Failure("the power check names no window, so the idle window was not applied")
    for key in ("power_mw", "workload_ns"):
        if key not in report["figures"]:
            raise Failure(f"{out / 'report.json'} has no figure {key}")
    return report, window[0]


def main():
    parser = argparse.ArgumentParser(description="power of a level at idle: tables loaded, clocks running, no traffic")
    parser.add_argument("config", type=Path, help="the level's configuration, relative to --source")
    parser.add_argument("--source", type=Path, default=Path("."), help="project tree whose configuration, RTL and cases are measured")
    parser.add_argument("--build", type=Path, default=Path("build"), help="its build tree, which build/ in the configuration names")
    parser.add_argument("--block", action="append", default=[], help="NAME=MW or NAME=REPORT: a hardened block's idle figure")
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles of the idle window")
    parser.add_argument("--work", type=Path, default=Path("build/power/idle"), help="folder of the derived configurations and runs")
    parser.add_argument("--reference", type=Path, help="the level's workload report; default: its sign-off run in the build tree")
    parser.add_argument("--jobs", "-j", type=int, default=2)
    parser.add_argument("--report-only", action="store_true", help="read an earlier idle run, and run nothing")
    parser.add_argument("--csv", type=Path, help="power by kind and by unit as CSV")
    parser.add_argument("--max-mw", type=float, help="the idle target: fail above it")
    args = parser.parse_args()
    root = Path.cwd()

    try:
        # Write the derived configuration
        name, derived, config, folder = derive(args, root)
        say(f"derived configuration {derived.relative_to(root)}")
        out = folder / "run"

        # Check that the idle run stands on the workload run's layout
        source, build = args.source.resolve(), args.build.resolve()
        reference = args.reference or Path(locate(f"build/signoff/{name}/report.json", source, build))
        same_layout(config, reference, source, build)

        # Run the power check on the idle bench
        if not args.report_only:
            subprocess.run(["signoff", "validate", str(derived)], check=True)
            command = ["signoff", "run", str(derived), "--only", "power", "-j", str(args.jobs), "--out", str(out)]
            say("running " + " ".join(command))
            start = time.time()
            result = subprocess.run(command)
            say(f"signoff exited {result.returncode} after {time.time() - start:.0f} s")
            if result.returncode != 0:
                raise Failure(f"signoff exited {result.returncode}; see {out}")

        # Read the result and split it by kind
        report, window = check_run(out)
        say(window)
        table = power_by_kind.analyse(out, derived, blocks={})
        power_by_kind.show(table, f"{name} at idle")
        if args.csv:
            power_by_kind.write_csv(table, args.csv)
        idle_mw = report['figures']['power_mw']
        print(f"IDLE {name} {idle_mw:.3f} mW over {report['figures']['workload_ns']:.1f} ns")

        # Hold the figure to the idle target
        if args.max_mw is not None:
            if idle_mw > args.max_mw:
                raise Failure(f"{name} draws {idle_mw:.2f} mW at idle, over its target of {args.max_mw:.2f} mW")
            say(f"{name} at idle: {idle_mw:.2f} mW, within its target of {args.max_mw:.2f} mW")
    except (Failure, power_by_kind.Failure, subprocess.CalledProcessError) as error:
        print(f"idle_power: FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
