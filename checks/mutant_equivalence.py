#!/usr/bin/env python3
# Equivalence proof of a surviving mutant

import argparse
import os
import subprocess
import sys

# A mutant is one edit of one RTL line, proved against the unit that holds it
MUTANTS = {
    "fill_low": {
        "top": "rxe_subst",
        "file": "rtl/rxe_subst.sv",
        "original": "(reach_a >= 5'd16) || last_plan_a",
        "mutant": "({reach_a[4:2], 1'b0, reach_a[0]} >= 5'd16) || last_plan_a",
        "sources": ["rtl/rxe_clock_gate.sv", "rtl/rxe_sram_64x256.sv",
                    "rtl/rxe_subst_rotate.sv", "rtl/rxe_subst_setup.sv",
                    "rtl/rxe_subst_pack.sv", "rtl/rxe_subst.sv"],
        "blackboxes": ["sim/cells/ICGx1_ASAP7_75t_L.v",
                       "sim/macros/fakeram7_64x256.v"],
    },
}


def read_design(name, sources, blackboxes, top):
    lines = ["read_verilog -sv -lib %s" % path for path in blackboxes]
    lines.append("read_slang --ignore-assertions %s --top %s" %
                 (" ".join(sources), top))
    lines.append("hierarchy -top %s" % top)
    lines.append("proc; flatten; memory -nomap; memory_map; opt_clean")
    lines.append("rename %s %s" % (top, name))
    lines.append("design -stash %s" % name)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--mutant", help="replacement text instead of the listed one")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spec = MUTANTS[args.name]
    mutant_text = args.mutant or spec["mutant"]
    os.makedirs(args.out, exist_ok=True)

    # Write the mutated copy of the one file
    with open(spec["file"]) as handle:
        text = handle.read()
    count = text.count(spec["original"])
    if count != 1:
        print("FAIL: %s holds the original text %d times, not once" % (spec["file"], count))
        print("MUTANT PROOF FAIL")
        return 1
    mutated = os.path.join(args.out, os.path.basename(spec["file"]))
    with open(mutated, "w") as handle:
        handle.write(text.replace(spec["original"], mutant_text))
    print("mutant %s: %s, '%s' becomes '%s'" % (args.name, spec["file"], spec["original"], mutant_text))

    # Prove every register input and output of the unit equal, step by step
    gate_sources = [mutated if path == spec["file"] else path for path in spec["sources"]]
    status = os.path.join(args.out, "status.txt")
    script = read_design("gold", spec["sources"], spec["blackboxes"], spec["top"])
    script += read_design("gate", gate_sources, spec["blackboxes"], spec["top"])
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2 -ignore-unknown-cells",
        "tee -o %s equiv_status" % status,
    ]
    script_path = os.path.join(args.out, "proof.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    if os.path.exists(status):
        os.remove(status)

    log_path = os.path.join(args.out, "proof.log")
    print("proving %s against its mutant, log in %s" % (spec["top"], log_path))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([args.yosys, "-q", "-s", script_path], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print("FAIL: no answer within %d s" % args.timeout)
            print("MUTANT PROOF FAIL")
            return 1
        except OSError as error:
            print("FAIL: %s" % error)
            print("MUTANT PROOF FAIL")
            return 1
    report = open(status).read() if os.path.exists(status) else ""
    for line in report.splitlines():
        if "$equiv cells" in line or "proven" in line:
            print(line.strip())
    if result.returncode != 0 or "Equivalence successfully proven!" not in report:
        print("FAIL: the unit and its mutant are not proved equal")
        print("MUTANT PROOF FAIL")
        return 1
    print("MUTANT PROOF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
