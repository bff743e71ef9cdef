#!/usr/bin/env python3
"""ASAP7 set-up for both levels"""

# The set-up only removes or tightens what the platform ships, never loosens
# or adds. It removes two things. The first is DFFHQx4 and DFFLQx4 (every
# corner and Vt), the only flip-flops with a Q output. The scan flops have QN
# alone, so these two have no scan twin, and a netlist that holds one cannot
# take a chain. The second is the open-gate condition on each clock gate's
# falling arc from CLK to GCLK. Where case analysis holds a gate open, as
# test_mode does in scan shift, the timer then disables the gate's rising arc
# as well, and the registers behind it are left without a clock (9,784 of the
# partition's 28,390 setup and hold checks in shift mode). Every other file
# is an exact copy, uncompressed where the platform packs it.

import gzip
import os
import re
import shutil
import sys

NO_SCAN_TWIN = ("DFFHQx4", "DFFLQx4")
CLOCK_GATE = "ICG"
GATE_OPEN = "(ENA) + (!ENA * SE)"
CORNERS = ("SS", "TT", "FF")
THRESHOLDS = ("LVT", "RVT", "SLVT")
GROUPS = (
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SIMPLE", "211120"),
    ("SEQ", "220123"),
)
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_64x21")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def cell_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    quoted = False
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def remove_cells(text, prefixes):
    """Drop every cell group whose name starts with one of the prefixes."""
    pattern = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?([A-Za-z0-9_]+)\"?[ \t]*\)", re.M)
    removed = []
    pieces = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position or not match.group(1).startswith(prefixes):
            continue
        end = cell_end(text, match.end())
        pieces.append(text[position:match.start()])
        removed.append(match.group(1))
        position = end
        if text.startswith("\n", position):
            position += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def drop_gate_fall_conditions(text):
    """Remove the open gate's condition from the falling clock arc of every clock gate."""
    pattern = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?(" + CLOCK_GATE + r"[A-Za-z0-9_]*)\"?[ \t]*\)", re.M)
    condition = re.compile(r"(timing_type : combinational_fall;\n)[ \t]*when : \"" + re.escape(GATE_OPEN) + r"\";\n")
    pieces = []
    gates = []
    position = 0
    for match in pattern.finditer(text):
        end = cell_end(text, match.end())
        cell, count = condition.subn(r"\1", text[match.start():end])
        if count != 1:
            raise ValueError(f"{match.group(1)}: {count} open-gate conditions on a falling clock arc, expected 1")
        pieces.append(text[position:match.start()])
        pieces.append(cell)
        gates.append(match.group(1))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), gates


def write_if_changed(path, text):
    """Keep the file's date when its content is the same, for make."""
    if os.path.exists(path):
        with open(path) as stream:
            if stream.read() == text:
                return
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)


def copy_if_changed(source, target):
    write_if_changed(target, read_text(source))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: build_kit.py PLATFORM_DIR OUT_DIR")
    platform, out = sys.argv[1:]
    libs_in = os.path.join(platform, "lib", "NLDM")
    lefs_in = os.path.join(platform, "lef")
    libs_out = os.path.join(out, "lib")
    lefs_out = os.path.join(out, "lef")
    os.makedirs(libs_out, exist_ok=True)
    os.makedirs(lefs_out, exist_ok=True)

    # Copy the cell Liberty, dropping the flops without a scan twin and the
    # clock gates' arc condition
    cell_libs = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for vt in THRESHOLDS:
            for group, date in GROUPS:
                stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
                source = os.path.join(libs_in, stem)
                if not os.path.exists(source):
                    source += ".gz"
                target = os.path.join(libs_out, f"asap7sc7p5t_{group}_{vt}_{corner}.lib")
                text = read_text(source)
                if group == "SEQ":
                    text, removed = remove_cells(text, NO_SCAN_TWIN)
                    if len(removed) != len(NO_SCAN_TWIN):
                        sys.exit(f"{source}: expected {NO_SCAN_TWIN}, removed {removed}")
                    try:
                        text, gates = drop_gate_fall_conditions(text)
                    except ValueError as error:
                        sys.exit(f"{source}: {error}")
                    if not gates:
                        sys.exit(f"{source}: no clock gate")
                    print(f"kit: {os.path.basename(target)} without {' '.join(removed)},"
                          f" {len(gates)} clock gates with an unconditional falling arc")
                write_if_changed(target, text)
                cell_libs[corner].append(target)

    # Copy the SRAM views, which have one timing view for all corners
    macro_libs = []
    macro_lefs = []
    for macro in MACROS:
        macro_libs.append(os.path.join(libs_out, macro + ".lib"))
        copy_if_changed(os.path.join(libs_in, macro + ".lib"), macro_libs[-1])
        macro_lefs.append(os.path.join(lefs_out, macro + ".lef"))
        copy_if_changed(os.path.join(lefs_in, macro + ".lef"), macro_lefs[-1])

    # Copy the technology and cell LEF, and the platform's wire and track set-up
    tech_lef = os.path.join(lefs_out, "asap7_tech.lef")
    copy_if_changed(os.path.join(lefs_in, TECH_LEF), tech_lef)
    cell_lefs = []
    for vt in THRESHOLDS:
        tag = CELL_LEFS[vt]
        cell_lefs.append(os.path.join(lefs_out, f"asap7sc7p5t_28_{tag}.lef"))
        copy_if_changed(os.path.join(lefs_in, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"), cell_lefs[-1])
    rc_tcl = os.path.join(out, "set_rc.tcl")
    copy_if_changed(os.path.join(platform, "setRC.tcl"), rc_tcl)
    tracks_tcl = os.path.join(out, "make_tracks.tcl")
    copy_if_changed(os.path.join(platform, "openRoad", "make_tracks.tcl"), tracks_tcl)

    # Write the file lists for Tcl, cells by corner with LVT first and SRAMs last
    absolute = os.path.abspath
    lines = [
        "# ASAP7 set-up, written by flow/kit/build_kit.py",
        f"set kit_tech_lef {absolute(tech_lef)}",
        "set kit_cell_lefs [list " + " ".join(map(absolute, cell_lefs)) + "]",
        "set kit_macro_lefs [list " + " ".join(map(absolute, macro_lefs)) + "]",
        "set kit_macro_libs [list " + " ".join(map(absolute, macro_libs)) + "]",
    ]
    for corner in CORNERS:
        lines.append(f"set kit_cell_libs({corner}) [list " + " ".join(map(absolute, cell_libs[corner])) + "]")
        lines.append(f"set kit_libs({corner}) [concat $kit_cell_libs({corner}) $kit_macro_libs]")
    lines.append(f"set kit_rc_tcl {absolute(rc_tcl)}")
    lines.append(f"set kit_tracks_tcl {absolute(tracks_tcl)}")

    # Point at the extraction rules, the layer map and the cells' layouts in place
    lines.append(f"set kit_rcx_rules {os.path.join(platform, 'rcx_patterns.rules')}")
    lines.append(f"set kit_layer_map {os.path.join(platform, 'KLayout', 'asap7.lyt')}")
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{CELL_LEFS[vt]}_220121a.gds") for vt in THRESHOLDS]
    lines.append("set kit_cell_gds [list " + " ".join(cell_gds) + "]")
    # The SRAMs have no layout in the platform, so they stay black boxes in the GDS
    lines.append("set kit_macro_gds {}")
    write_if_changed(os.path.join(out, "kit.tcl"), "\n".join(lines) + "\n")
    print(f"kit: {sum(map(len, cell_libs.values())) + len(macro_libs)} Liberty files, "
          f"{len(cell_lefs) + len(macro_lefs) + 1} LEF files in {out}")


if __name__ == "__main__":
    main()
