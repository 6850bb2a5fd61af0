#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py   Placed design against the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys
import tomllib

# Standard-cell area after scan of the netlist at RTL freeze, from which the
# outline was fixed (block specification, section 6). The starting
# utilization is judged on it; the placed design's is reported, since RTL
# changes after freeze fill the fixed outline further.
FROZEN_CELL_AREA = 1376937.0
UTILIZATION_TOLERANCE = 0.015

# Outline targets by level. The base keeps the requirements' outline, which
# bounds the core only. The derivative has its own (block specification,
# section 13), which also bounds the die.
LEVELS = {
    "demod": {
        "utilization":        0.53,
        "aspect":             (1.3, 1.5),
        "die_area":           None,
        "die_aspect":         False,
        "open_bank_channels": False,
    },
    "demod_compact": {
        "utilization":        0.664,
        "aspect":             (1.35, 1.45),
        "die_area":           4629279.0,
        "die_aspect":         True,
        "open_bank_channels": True,
    },
}

CHANNEL = 40.0
NARROW_CHANNEL = 100.0
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CHAINS = 8
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    (r"ing_.*", "west"),
    (r"dec_.*", "east"),
    (r"core_clk|core_rst_n", "south"),
    (r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
                masters[name] = {"size": None, "block": False}
            elif words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": None, "block": False}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def def_sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1).split(";") if found else []

    return units, die, rows, section


def parse_components(statements, units):
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    return components


def parse_pins(statements, units):
    pins = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[words[1]] = {
            "net": words[4] if len(words) > 4 and words[2:4] == ["+", "NET"] else words[1],
            "location": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return pins


def parse_nets(statements):
    nets = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\( (\S+) (\S+)", statement.split("+")[0])
    return nets


def parse_blockages(statements, units):
    blockages = []
    for statement in statements:
        if "PLACEMENT" not in statement:
            continue
        soft = "SOFT" in statement
        for match in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            blockages.append((soft, tuple(float(v) / units for v in match.groups())))
    return blockages


def parse_stripes(statements, units):
    stripes = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            width, x1, y1, x2, y2 = (float(v) / units for v in match.groups())
            if x1 == x2:
                stripes.setdefault(words[1], []).append((x1, width, min(y1, y2), max(y1, y2)))
    return stripes


def read_config(paths):
    settings = {}
    for path in paths:
        read_config_file(path, paths[0], settings)
    return settings


def read_config_file(path, design_config, settings):
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.split("#")[0]
        include = re.match(r"\s*(-?)include\s+(.+?)\s*$", line)
        if include:
            target = include.group(2).replace("$(DESIGN_CONFIG)", design_config)
            target = re.sub(r"\$\(dir ([^)]+)\)", lambda match: (os.path.dirname(match.group(1)) or ".") + "/", target)
            if "$" in target:
                raise SystemExit(f"check_floorplan: cannot follow '{line.strip()}' in {path}")
            if include.group(1) != "-" or os.path.exists(target):
                read_config_file(target, design_config, settings)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*)", line)
        if match and not (match.group(2) == "?" and match.group(1) in settings):
            settings[match.group(1)] = " ".join(match.group(3).split())


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return dx, dy


def covered(region, blockages):
    x1, y1, x2, y2 = region
    area = (x2 - x1) * (y2 - y1)
    inside = 0.0
    for soft, (bx1, by1, bx2, by2) in blockages:
        if soft:
            inside += max(0.0, min(x2, bx2) - max(x1, bx1)) * max(0.0, min(y2, by2) - max(y1, by1))
    return area > 0 and inside >= 0.9 * area


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check(arguments):
    faults = []
    masters = read_lef(arguments.lef)
    units, die, rows, section = def_sections(arguments.def_file)
    components = parse_components(section("COMPONENTS"), units)
    pins = parse_pins(section("PINS"), units)
    nets = parse_nets(section("NETS"))
    blockages = parse_blockages(section("BLOCKAGES"), units)
    settings = read_config(arguments.config)
    level = LEVELS[arguments.level]
    stripes = parse_stripes(section("SPECIALNETS"), units)

    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] + masters[r[0]]["size"][1] for r in rows))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    macros = {name: c for name, c in components.items() if masters[c["master"]]["block"]}
    boxes = {name: box_of(c, masters) for name, c in macros.items()}

    # Utilization and outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in components.values() if not masters[c["master"]]["block"])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    placed_utilization = (cell_area + macro_area) / (core_width * core_height)
    utilization = (FROZEN_CELL_AREA + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    die_aspect = die_width / die_height
    bank_width = masters[BANK]["size"][0]
    row_need = 3 * bank_width + 2 * CHANNEL
    print(f"level {arguments.level}: die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, "
          f"aspect {die_aspect:.3f}")
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, "
          f"starting utilization {100 * utilization:.2f}% (frozen cells {FROZEN_CELL_AREA:.0f} um2, "
          f"macros {macro_area:.0f} um2), placed utilization {100 * placed_utilization:.2f}% "
          f"(cells {cell_area:.0f} um2)")
    target = level["utilization"]
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * utilization:.2f}% is not {100 * target:.1f}% "
                      f"within {100 * UTILIZATION_TOLERANCE:.1f} points")
    lowest, highest = level["aspect"]
    if not lowest <= aspect <= highest:
        faults.append(f"aspect ratio {aspect:.3f} is outside {lowest} to {highest}")
    if level["die_aspect"] and not lowest <= die_aspect <= highest:
        faults.append(f"die aspect ratio {die_aspect:.3f} is outside {lowest} to {highest}")
    if level["die_area"] and die_width * die_height > level["die_area"]:
        faults.append(f"die area {die_width * die_height:.0f} um2 is above {level['die_area']:.0f} um2")
    if core_width < row_need - 0.01:
        faults.append(f"core width {core_width:.2f} um is below the {row_need:.2f} um of a bank row")

    # Macro orientation, channels and keep-outs
    for name, component in macros.items():
        if component["orient"] not in ("N", "FS"):
            faults.append(f"macro {name} has orientation {component['orient']}, not R0 (N) or MX (FS)")
        box = boxes[name]
        for edge, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                               ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if 0.01 < distance < CHANNEL - 0.01:
                faults.append(f"macro {name} is {distance:.2f} um from the {edge} core edge, "
                              f"neither flush nor {CHANNEL:.0f} um away")
        if box[3] >= core[3] - 0.01 and component["orient"] != "N":
            faults.append(f"macro {name} on the north edge does not face its pins south")
        if box[1] <= core[1] + 0.01 and component["orient"] != "FS":
            faults.append(f"macro {name} on the south edge does not face its pins north")

    # The derivative's flow may let cells into the channels between the banks
    # of a row (DEMOD_BLOCKED_CHANNEL, the widest channel that it blocks).
    bank_blocked = NARROW_CHANNEL
    if level["open_bank_channels"] and "DEMOD_BLOCKED_CHANNEL" in settings:
        try:
            bank_blocked = float(settings["DEMOD_BLOCKED_CHANNEL"])
        except ValueError:
            faults.append(f"DEMOD_BLOCKED_CHANNEL is {settings['DEMOD_BLOCKED_CHANNEL']}, not a width in um")

    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            dx, dy = gap(boxes[first], boxes[second])
            spacing = max(dx, dy)
            if spacing < CHANNEL - 0.01:
                faults.append(f"macros {first} and {second} are {spacing:.2f} um apart, "
                              f"below the {CHANNEL:.0f} um channel")
                continue
            if spacing > NARROW_CHANNEL:
                continue
            a, b = boxes[first], boxes[second]
            if dx >= dy:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                region = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                facing = False
                if macros[first]["master"] == BANK == macros[second]["master"] and spacing > bank_blocked:
                    continue
            else:
                low_name, high_name = (first, second) if a[1] < b[1] else (second, first)
                low, high = boxes[low_name], boxes[high_name]
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                facing = macros[low_name]["orient"] == "FS" or macros[high_name]["orient"] == "N"
            if not facing and region[2] > region[0] and not covered(region, blockages):
                faults.append(f"channel between {first} and {second} has no soft placement blockage")

    # Pin sides
    banks = sorted((n for n, c in macros.items() if c["master"] == BANK))
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in (None, "TopMetal1"):
                faults.append(f"supply pin {name} is on {pin['layer']}, not TopMetal1")
            continue
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}, above the signal layers")
        x, y = pin["location"]
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda item: item[1])[0]
        for pattern, wanted in PIN_SIDES:
            if re.fullmatch(pattern, name):
                if side != wanted:
                    faults.append(f"pin {name} is on the {side} edge, not the {wanted} edge")
                break
        else:
            faults.append(f"pin {name} belongs to no port group")
        if re.fullmatch(r"core_clk|core_rst_n", name) and len(banks) == 8:
            if not boxes[banks[4]][2] <= x <= boxes[banks[5]][0]:
                faults.append(f"pin {name} at x = {x:.2f} is not between {banks[4]} and {banks[5]}")

    # Supply taps: three per rail on each of the north and south edges, each on
    # its own TopMetal1 trunk that runs from edge to edge
    with open(arguments.signoff, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        trunks = {"north": set(), "south": set()}
        for layer, x, y in sources.get(net, []):
            edge = "north" if y > (die[1] + die[3]) / 2 else "south"
            on = [s for s in stripes.get(net, []) if abs(x - s[0]) <= s[1] / 2 and s[2] <= y <= s[3]]
            trunk = [s for s in on if s[2] <= die[1] + 0.01 and s[3] >= die[3] - 0.01]
            if layer != "TopMetal1" or not trunk:
                faults.append(f"{net} source ({x}, {y}) on {layer} lies on no {net} TopMetal1 trunk")
                continue
            trunks[edge].add(trunk[0][0])
        for edge, found in trunks.items():
            if len(found) != 3:
                faults.append(f"{net} has taps on {len(found)} trunks at the {edge} edge, not 3")

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not a signal layer")

    # Scan chains, traced from scan_in through scan data pins, lockup latches
    # and the buffers and inverters that placement and repair put on a chain
    def is_passing(instance):
        master = components[instance]["master"]
        return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) or master == "sg13g2_dllrq_1"

    loads = {}
    output_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append((instance, pin))
            elif pin in ("Q", "X", "Y"):
                output_net[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    def next_scan_sink(net, chain):
        # Breadth first through buffers to the scan data pins that the net
        # reaches. A register with a wide fanout reaches its successor only
        # through a buffer tree of several hundred nets.
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append("PIN")
                elif pin == "SCD" or (pin == "D" and components[instance]["master"] == "sg13g2_dllrq_1"):
                    found.append(instance)
                elif pin == "A" and is_passing(instance) and len(visited) < 4096:
                    frontier.append(output_net.get(instance))
        return sorted(set(found))

    lengths = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in pins:
            faults.append(f"port {port} is missing")
            continue
        net, length, last, seen, reached = pins[port]["net"], 0, None, set(), False
        while net is not None:
            sinks = next_scan_sink(net, chain)
            if sinks == ["PIN"]:
                reached = True
                break
            if len(sinks) != 1 or sinks[0] in seen:
                break
            instance = sinks[0]
            seen.add(instance)
            if components[instance]["master"] != "sg13g2_dllrq_1":
                length += 1
                last = instance
            net = output_net.get(instance)
        if not reached:
            faults.append(f"scan chain {chain} does not reach scan_out[{chain}]")
        if last and re.search(r"sync_stage(0|\\?\[0\\?\])", last):
            faults.append(f"scan chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    print(f"scan chains: {lengths}")
    if lengths and (len(lengths) != CHAINS or max(lengths) - min(lengths) > CHAIN_SPREAD or min(lengths) == 0):
        faults.append(f"scan chains are not {CHAINS} balanced chains: lengths {lengths}")

    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings, read in order with their includes")
    parser.add_argument("--level", choices=sorted(LEVELS), default="demod")
    parser.add_argument("--signoff", required=True)
    faults = check(parser.parse_args())
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
