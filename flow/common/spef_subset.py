#!/usr/bin/env python3
"""Copy the listed nets of a SPEF into a new SPEF"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    if not wanted:
        sys.exit(f"spef_subset: no nets in {options.nets}")

    # Keep the header and name map, then only the wanted nets
    names = {}
    kept = 0
    section = "header"
    with open(options.spef) as source, open(options.out, "w") as out:
        keep = True
        for line in source:
            if section != "nets" and line.startswith("*D_NET"):
                section = "nets"
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                out.write(line)
                continue
            if section == "map":
                words = line.split(None, 1)
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip().replace("\\", "")
                out.write(line)
                continue
            if line.startswith("*D_NET"):
                name = line.split()[1]
                keep = names.get(name, name).replace("\\", "") in wanted
                kept += keep
            if keep:
                out.write(line)
    if kept == 0:
        sys.exit(f"spef_subset: none of the {len(wanted)} nets is in {options.spef}")
    print(f"spef_subset: {kept} of {len(wanted)} nets copied to {options.out}")


if __name__ == "__main__":
    main()
