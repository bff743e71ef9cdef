#!/usr/bin/env python3
# Equivalence proof of a surviving mutant

import argparse
import os
import shlex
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
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--mutant", help="replacement text instead of the listed one")
    parser.add_argument("--prover", required=True,
                        help="command of the equivalence checker, given top, folder, original and mutated files")
    parser.add_argument("--timeout", type=int, default=1500)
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
    print("mutant %s: %s, '%s' becomes '%s'" % (args.name, spec["file"], spec["original"], mutant_text),
          flush=True)

    # Prove the unit and its mutant equal
    prover = shlex.split(args.prover)
    if not prover:
        print("FAIL: no equivalence checker is set")
        print("MUTANT PROOF FAIL")
        return 1
    mutant_sources = [mutated if path == spec["file"] else path for path in spec["sources"]]
    command = prover + [spec["top"], args.out, " ".join(spec["sources"]), " ".join(mutant_sources)]
    print("proving %s against its mutant in %s" % (spec["top"], args.out), flush=True)
    try:
        result = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("FAIL: no answer within %d s" % args.timeout)
        print("MUTANT PROOF FAIL")
        return 1
    except OSError as error:
        print("FAIL: %s" % error)
        print("MUTANT PROOF FAIL")
        return 1

    # Pass on a proof of equality alone, because a difference, no answer and a
    # refusal all end with other codes
    if result.returncode != 0:
        print("FAIL: the unit and its mutant are not proved equal (exit %d)" % result.returncode)
        print("MUTANT PROOF FAIL")
        return 1
    print("MUTANT PROOF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
