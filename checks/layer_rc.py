"""Estimated against extracted unit R and C by layer"""

# Run inside openroad -python. Every wire shape is extracted as its own
# segment (-max_res 0), and coupling is grounded at each segment's node (a
# coupling threshold far above any value), so each segment's resistance and
# whole capacitance (Miller factor 1) belong to the layer of that one shape.
# The extractor adds a via's resistance to the wire segment beside it, so the
# cut layers carry none here: the estimates price vias apart (set_layer_rc
# -via), and the extraction must not read the values under test.

import os
import re
import sys

import odb
from openroad import Design, Tech

LAYERS = ["M2", "M3", "M4", "M5", "M6"]
LIMIT_PCT = float(os.environ.get("RC_LIMIT_PCT", "5"))
TOTAL_LIMIT_PCT = float(os.environ.get("RC_TOTAL_LIMIT_PCT", "2"))
MIN_LENGTH_UM = float(os.environ.get("RC_MIN_LENGTH_UM", "50"))


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def need(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError(f"{name} is not set")
    return value


def need_file(name):
    path = need(name)
    if not os.path.exists(path):
        raise CheckError(f"missing input {path} ({name})")
    return path


def spef_total_capacitance(path):
    """Return the total of every net's capacitance in a SPEF, in fF"""
    scale = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise CheckError(f"unparsed line in {path}: {line.strip()}")
                total += float(words[2]) * scale
                nets += 1
    if nets == 0:
        raise CheckError(f"no nets in {path}")
    return total, nets


def main():
    def_path = need_file("DEF")
    spef_path = need_file("SPEF")
    rules = need_file("RCX_RULES")
    kit = need_file("KIT_TCL")

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {kit}")
    design.evalTclString("read_lef $kit_tech_lef")
    design.evalTclString("foreach lef [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }")
    design.evalTclString("foreach lib $kit_libs(SS) { read_liberty $lib }")
    say(f"reading {def_path}")
    design.evalTclString(f"read_def {def_path}")

    # Check the estimate files before the long extraction
    rc_files = need("RC_SETTINGS").split()
    for path in rc_files:
        if not os.path.exists(path):
            raise CheckError(f"missing input {path}")

    # Extract every shape as a segment of its own, with no via resistance
    db_tech = design.getTech().getDB().getTech()
    for layer in db_tech.getLayers():
        if layer.getType() == "CUT":
            layer.setResistance(0.0)
    say(f"extracting with {rules}")
    design.evalTclString(f"extract_parasitics -ext_model_file {rules} -max_res 0 -coupling_threshold 1e6")

    # Read the estimate values as the flow sets them
    for path in rc_files:
        say(f"estimate values from {path}")
        design.evalTclString(f"source {path}")
    estimate = {}
    for name in LAYERS:
        layer = db_tech.findLayer(name)
        if layer is None:
            raise CheckError(f"no layer {name}")
        ohm_per_m = float(design.evalTclString(
            f"est::layer_resistance [[[ord::get_db] getTech] findLayer {name}] [lindex [sta::scenes] 0]"))
        farad_per_m = float(design.evalTclString(
            f"est::layer_capacitance [[[ord::get_db] getTech] findLayer {name}] [lindex [sta::scenes] 0]"))
        if ohm_per_m <= 0 or farad_per_m <= 0:
            raise CheckError(f"no set_layer_rc value for {name}")
        estimate[name] = (ohm_per_m * 1e-6, farad_per_m * 1e9)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    sums = {}
    total_capacitance = 0.0
    unattributed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        for segment in net.getRSegs():
            total_capacitance += segment.getCapacitance(0, 1.0)
        if wire is None:
            continue
        for segment in net.getRSegs():
            shape = odb.dbShape()
            wire.getShape(segment.getShapeId(), shape)
            if shape.isVia():
                continue
            if shape.getTechLayer() is None:
                unattributed += 1
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            length = (max(shape.getDX(), shape.getDY()) - width) / dbu
            capacitance = segment.getCapacitance(0, 1.0)
            entry = sums.setdefault(layer, [0.0, 0.0, 0.0, 0])
            entry[0] += length
            entry[1] += segment.getResistance(0)
            entry[2] += capacitance
            entry[3] += 1
    if unattributed:
        raise CheckError(f"{unattributed} segments have no wire shape")

    # Tie this extraction to the SPEF of sign-off or the flow
    spef_capacitance, spef_nets = spef_total_capacitance(spef_path)
    difference = 100.0 * (total_capacitance - spef_capacitance) / spef_capacitance
    say(f"total capacitance {total_capacitance:.1f} fF here, {spef_capacitance:.1f} fF on {spef_nets} nets in {spef_path} ({difference:+.1f}%)")
    failures = 0
    if abs(difference) > TOTAL_LIMIT_PCT:
        say(f"FAIL: this extraction differs from {spef_path} by more than {TOTAL_LIMIT_PCT}%")
        failures += 1

    # Compare unit values layer by layer
    say(f"{'layer':6} {'length um':>10} {'R ohm/um':>9} {'est':>7} {'diff':>7} {'C fF/um':>8} {'est':>7} {'diff':>7}")
    for name in LAYERS:
        length, resistance, capacitance, count = sums.get(name, [0.0, 0.0, 0.0, 0])
        if length < MIN_LENGTH_UM:
            say(f"FAIL: {name} has {length:.1f} um of wire, too little to compare")
            failures += 1
            continue
        unit_r = resistance / length
        unit_c = capacitance / length
        est_r, est_c = estimate[name]
        diff_r = 100.0 * (est_r - unit_r) / unit_r
        diff_c = 100.0 * (est_c - unit_c) / unit_c
        say(f"{name:6} {length:10.1f} {unit_r:9.2f} {est_r:7.2f} {diff_r:+6.1f}% {unit_c:8.4f} {est_c:7.4f} {diff_c:+6.1f}%")
        if abs(diff_r) > LIMIT_PCT or abs(diff_c) > LIMIT_PCT:
            say(f"FAIL: {name} estimate is more than {LIMIT_PCT}% from the extracted average")
            failures += 1
    if failures:
        raise CheckError(f"{failures} failures")


try:
    main()
except Exception as error:  # noqa: BLE001, a crash is a failure too
    say(f"FAIL: {error}")
    say("RC CHECK FAIL")
    sys.exit(1)
say("RC CHECK PASS")
sys.exit(0)
