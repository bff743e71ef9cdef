#!/usr/bin/env python3
"""SLVT share of a placed or routed level"""

import argparse
import re
import sys

# Cells that carry no logic, left out of both counts
EXCLUDED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL: {message}")
    print("SLVT CHECK FAIL")
    sys.exit(1)


def count_components(path):
    counts = {}
    declared = None
    seen = 0
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_components:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"unparsed component statement in {path}: {' '.join(words)[:120]}")
            seen += 1
            counts[words[2]] = counts.get(words[2], 0) + 1
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if seen != declared:
        fail(f"{path} declares {declared} components and lists {seen}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
    options = parser.parse_args()

    failures = 0
    for item in options.defs:
        level, _, path = item.partition("=")
        if not path:
            fail(f"argument {item} is not LEVEL=DEF")
        try:
            counts = count_components(path)
        except OSError as error:
            fail(f"missing input for {level}: {error}")

        # Split the cells by threshold voltage
        by_vt = {}
        unknown = []
        excluded = 0
        macros = 0
        for master, count in counts.items():
            if EXCLUDED.match(master):
                excluded += count
                continue
            match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
            if match is None:
                if master.startswith("fakeram") or master == "rxe_engine":
                    macros += count
                    continue
                unknown.append(master)
                continue
            by_vt[match.group(1)] = by_vt.get(match.group(1), 0) + count
        if unknown:
            fail(f"{level}: masters of no known threshold voltage: {', '.join(sorted(unknown)[:10])}")
        total = sum(by_vt.values())
        if total == 0:
            fail(f"{level}: no standard cells in {path}")
        share = 100.0 * by_vt.get("SL", 0) / total
        print(f"{level}: {path}")
        print(f"{level}: {total} cells, {excluded} tap, fill and decap cells and {macros} macros left out")
        for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
            if vt in by_vt:
                print(f"{level}: {label} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)")
        if share > options.limit:
            print(f"FAIL: {level} SLVT share {share:.1f}% is over {options.limit:.1f}%")
            failures += 1
        else:
            print(f"{level}: SLVT share {share:.1f}% within {options.limit:.1f}%")

    if failures:
        print("SLVT CHECK FAIL")
        sys.exit(1)
    print("SLVT CHECK PASS")


if __name__ == "__main__":
    main()
