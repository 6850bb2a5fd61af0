#!/usr/bin/env python3
# =============================================================================
# check_abstract.py   Abstract against the final DEF and the supply taps
# =============================================================================

import argparse
import sys
from pathlib import Path

from lef_shapes import contains, inside, microns, overlaps, read_abstract, read_def_pins, read_taps, side


def box_text(box):
    return "(" + " ".join(microns(value) for value in box) + ")"


def check_signals(lef, pins, size, faults):
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        abstract = lef["pins"][name]
        if abstract["direction"] != pin["direction"]:
            faults.append(f"{name}: direction {abstract['direction']} in the LEF, {pin['direction']} in the DEF")
        expected = sorted(pin["shapes"])
        found = sorted(abstract["shapes"])
        if [layer for layer, _ in found] != [layer for layer, _ in expected]:
            faults.append(f"{name}: layers {[layer for layer, _ in found]} in the LEF, "
                          f"{[layer for layer, _ in expected]} in the DEF")
        elif found != expected:
            faults.append(f"{name}: shapes {[box_text(box) for _, box in found]} in the LEF, "
                          f"{[box_text(box) for _, box in expected]} in the DEF")
        sides = {side(box, size) for _, box in found}
        if sides != {side(box, size) for _, box in expected} or None in sides:
            faults.append(f"{name}: on side {sorted(map(str, sides))}, not on one edge as in the DEF")
        if abstract["direction"] == "INPUT" and not abstract["gate"]:
            faults.append(f"{name}: input without ANTENNAGATEAREA")
        if abstract["direction"] == "OUTPUT" and not abstract["diff"]:
            faults.append(f"{name}: output without ANTENNADIFFAREA")


def check_supplies(lef, pins, size, taps, faults):
    width, height = size
    landings = 0
    for net in sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")):
        trunks = [(layer, box) for layer, box in pins[net]["shapes"] if box[1] <= 0 and box[3] >= height]
        shapes = lef["pins"][net]["shapes"]
        net_taps = [(layer, (x, y)) for tap_net, layer, x, y in taps if tap_net == net]
        edges = {"south": 0, "north": 0}
        for layer, box in shapes:
            where = side(box, size)
            if where not in edges:
                faults.append(f"{net}: landing {box_text(box)} is not on the north or south edge")
                continue
            edges[where] += 1
            if not any(trunk_layer == layer and contains(trunk, box) for trunk_layer, trunk in trunks):
                faults.append(f"{net}: landing {layer} {box_text(box)} lies on no trunk of the DEF")
            held = [point for tap_layer, point in net_taps if tap_layer == layer and inside(point, box)]
            if len(held) != 1:
                faults.append(f"{net}: landing {layer} {box_text(box)} holds {len(held)} taps")
        if edges != {"south": 3, "north": 3}:
            faults.append(f"{net}: {edges['south']} landings on the south edge and {edges['north']} on the north, "
                          f"not 3 and 3")
        for tap_layer, point in net_taps:
            if not any(layer == tap_layer and inside(point, box) for layer, box in shapes):
                faults.append(f"{net}: tap {tap_layer} ({microns(point[0])}, {microns(point[1])}) "
                              f"is on no landing")
        landings += len(shapes)
    return landings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off configuration with the taps")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers that the obstructions cover")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    try:
        for path in (options.lef, options.def_file, options.signoff):
            if not path.is_file():
                raise ValueError(f"{path} is missing")
        lef = read_abstract(options.lef)
        die, pins = read_def_pins(options.def_file)
        taps = read_taps(options.signoff)
    except (OSError, ValueError, KeyError, IndexError) as reason:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(f"Abstract\ncannot run: {reason}\n")
        print(f"check abstract: fail{label}, cannot run: {reason}")
        return 1

    faults = []
    size = (die[2] - die[0], die[3] - die[1])
    if die[:2] != (0, 0):
        faults.append(f"the DEF's die starts at {die[:2]}, not at the origin")
    if lef["size"] != size:
        faults.append(f"size {microns(lef['size'][0])} by {microns(lef['size'][1])} in the LEF, "
                      f"{microns(size[0])} by {microns(size[1])} in the DEF")
    for name in sorted(set(lef["pins"]) - set(pins)):
        faults.append(f"pin {name} is in the LEF only")
    for name in sorted(set(pins) - set(lef["pins"])):
        faults.append(f"pin {name} is in the DEF only")
    common = {name: pin for name, pin in pins.items() if name in lef["pins"]}
    for name, pin in sorted(common.items()):
        if lef["pins"][name]["use"] != pin["use"]:
            faults.append(f"{name}: use {lef['pins'][name]['use']} in the LEF, {pin['use']} in the DEF")

    check_signals(lef, common, size, faults)
    landings = check_supplies(lef, common, size, taps, faults)

    if list(lef["obs"]) != options.blocked:
        faults.append(f"obstructions on {list(lef['obs'])}, not on {options.blocked}")
    for name, pin in sorted(lef["pins"].items()):
        for layer, box in pin["shapes"]:
            if any(overlaps(box, blocked) for blocked in lef["obs"].get(layer, [])):
                faults.append(f"{name}: pin shape {layer} {box_text(box)} lies under an obstruction")

    signals = sum(1 for pin in common.values() if pin["use"] not in ("POWER", "GROUND"))
    lines = [f"LEF  {options.lef}", f"DEF  {options.def_file}", f"Taps {options.signoff} [power] sources", "",
             f"Size            {microns(lef['size'][0])} x {microns(lef['size'][1])} um",
             f"Signal pins     {signals}",
             f"Supply landings {landings} for {len(taps)} taps",
             f"Obstructions    {' '.join(lef['obs'])}", ""]
    lines += faults
    if faults:
        summary = f"check abstract: fail{label}, {len(faults)} faults, first: {faults[0]}"
    else:
        summary = (f"check abstract: pass{label}, size, {signals} signal pins and {landings} supply landings "
                   f"match the DEF and the {len(taps)} taps")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("Abstract\n\n" + "\n".join(lines + [summary]) + "\n")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
