#!/usr/bin/env python3
# =============================================================================
# check_spares.py   Spare cells of a layout, their places and connections
# =============================================================================

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

SPARE = re.compile(r"^u_spare\w*\.cluster\\?\[(\d+)\\?\]\.")
SPARE_CLOCK_GATE = re.compile(r"^u_spare\w*\.u_spare_gate\.")
RESET_SOURCE = "u_core_reset_sync."
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
LOCKUP = "sg13g2_dllrq_1"
KINDS = [
    ("nand2", re.compile(r"^sg13g2_nand2_")),
    ("nor2", re.compile(r"^sg13g2_nor2_")),
    ("inverter", re.compile(r"^sg13g2_inv_")),
    ("mux2", re.compile(r"^sg13g2_mux2_")),
    ("and-or", re.compile(r"^sg13g2_a21o_")),
    ("buffer", re.compile(r"^sg13g2_buf_")),
    ("scan flop", re.compile(r"^sg13g2_sdf")),
    ("flop", re.compile(r"^sg13g2_df")),
]
FLOP_PINS = {"D": "tie", "CLK": "spare clock", "RESET_B": "reset", "SCE": "scan enable", "SCD": "scan chain"}
RECONNECT = re.compile(r"^\s*reconnect\s+\{([^{}\s]+)\}\s+(\w+)\s+\{([^{}\s]+)\}\s*(;\s*#.*)?$")
USED_SPARE = re.compile(r"^u_spare\w*\.")
SAMPLE_UM = 20.0


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Pin directions and size of every cell and macro of the LEF files."""
    directions = {}
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master, pin = words[1], None
                directions[master] = {}
            elif master and words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                directions[master][pin] = words[1]
            elif master and not pin and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words == ["END", master]:
                master = pin = None
    return directions, sizes


def statements(text, name, path):
    """The statements of one DEF section, each with its first line number."""
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path} has no {name} section")
    body = found.group(1)
    parts = body.split(";")
    if parts[-1].strip():
        raise Unreadable(f"{path}: {name} ends without a semicolon")
    line = text.count("\n", 0, found.start(1)) + 1
    for statement in parts[:-1]:
        stripped = statement.strip()
        first = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        line += statement.count("\n")
        if not stripped.startswith("- "):
            raise Unreadable(f"{path}:{first}: unparsed line in {name}: {(stripped or ';').splitlines()[0][:80]}")
        yield first, stripped


def read_def(path, directions):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))

    components = {}
    component = re.compile(r"^- (\S+) (\S+)(?:\s.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?", re.S)
    for number, statement in statements(text, "COMPONENTS", path):
        match = component.match(statement)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed component: {statement.splitlines()[0][:80]}")
        name, master, status, x, y, _ = match.groups()
        if master not in directions:
            raise Unreadable(f"{path}:{number}: the master {master} of {name} is in no LEF given")
        components[name] = {
            "master": master,
            "origin": (int(x) / scale, int(y) / scale) if status else None,
        }

    nets = {}
    for number, statement in statements(text, "NETS", path):
        words = statement.split(None, 2)
        if len(words) < 2:
            raise Unreadable(f"{path}:{number}: unparsed net: {statement[:80]}")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN" and instance not in components:
                raise Unreadable(f"{path}:{number}: net {words[1]} names the unknown instance {instance}")
            connections.append((instance, pin))
        nets[words[1]] = connections

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not pins:
        raise Unreadable(f"{path} has no PINS section")
    output_ports = set(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION OUTPUT", pins.group(1), re.M))

    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES$", text, re.M | re.S)
    for statement in (found.group(1).split(";") if found else []):
        if "PLACEMENT" in statement:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append(tuple(int(value) / scale for value in box))

    rows = {}
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.setdefault(int(y) / scale, []).append((int(x) / scale, (int(x) + int(count) * int(step)) / scale))
    if not rows:
        raise Unreadable(f"{path} has no ROW lines")
    return components, nets, output_ports, blockages, rows


def read_patch(path):
    """The spare pins that a patch script reconnects, with the net of each."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    used = {}
    lines = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.split()[:1] != ["reconnect"]:
            continue
        found = RECONNECT.match(line)
        if not found:
            raise Unreadable(f"{path}:{number}: unparsed reconnect line: {line.strip()[:80]}")
        lines += 1
        instance, pin, net = (part.replace("\\", "") for part in found.groups()[:3])
        if not USED_SPARE.match(instance):
            continue
        if used.get((instance, pin), net) != net:
            raise Unreadable(f"{path}:{number}: {instance} pin {pin} is put on two nets")
        used[(instance, pin)] = net
    if lines == 0:
        raise Unreadable(f"{path} has no reconnect lines")
    return used


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, nets, directions, output_ports):
        self.components = components
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if pin in output_ports:
                        self.loads.setdefault(net, []).append((instance, pin))
                    else:
                        self.driver[net] = (instance, pin)
                elif directions[components[instance]["master"]].get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def output_net(self, instance):
        return self.net_of.get((instance, "X"), self.net_of.get((instance, "Y")))

    def source(self, net):
        """The driver of a net, found back through buffers, inverters and delay cells."""
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not PASSING.match(self.master(driver[0])):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def sinks(self, net):
        """The loads of a net, followed through buffers, inverters and delay cells."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance != "PIN" and PASSING.match(self.master(instance)) and len(seen) < 4096:
                    frontier.append(self.output_net(instance))
                else:
                    found.append((instance, pin))
        return found

    def classify(self, net):
        """What drives a net: tie, spare clock, scan enable, scan chain, reset or functional."""
        if net is None:
            return "open"
        driver = self.driver.get(net)
        if driver and driver[0] != "PIN" and self.master(driver[0]).startswith("sg13g2_tie"):
            return "tie"
        source = self.source(net)
        if source is None:
            return "undriven"
        instance, pin = source
        if instance == "PIN":
            if pin == "scan_en":
                return "scan enable"
            if re.fullmatch(r"scan_in\[\d+\]", pin):
                return "scan chain"
            return "functional"
        master = self.master(instance)
        if SPARE_CLOCK_GATE.match(instance) and master.startswith("sg13g2_slgcp"):
            return "spare clock"
        if instance.startswith(RESET_SOURCE):
            return "reset"
        if pin == "Q" and (master.startswith("sg13g2_sdf") or master == LOCKUP):
            return "scan chain"
        return "functional"

    def scan_sink(self, instance, pin):
        if instance == "PIN":
            return re.fullmatch(r"scan_out\[\d+\]", pin) is not None
        return pin == "SCD" or (pin == "D" and self.master(instance) == LOCKUP)

    def chains(self):
        """The flops of each scan chain, traced from its scan_in port."""
        chains = {}
        for (instance, pin), net in list(self.net_of.items()):
            found = re.fullmatch(r"scan_in\[(\d+)\]", pin) if instance == "PIN" else None
            if not found:
                continue
            flops, seen = [], set()
            while net is not None:
                following = sorted({sink for sink in self.sinks(net) if self.scan_sink(*sink)})
                if len(following) != 1 or following[0][0] == "PIN" or following[0][0] in seen:
                    break
                element = following[0][0]
                seen.add(element)
                if self.master(element) != LOCKUP:
                    flops.append(element)
                net = self.net_of.get((element, "Q"))
            chains[int(found.group(1))] = flops
        return chains


# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return master


def farthest_point(centres, rows, blockages):
    """The point of the rows, placement blockages aside, farthest from every cluster."""
    heights = sorted(rows)
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    worst, where = 0.0, None
    for y in heights[::max(1, round(SAMPLE_UM / height)) if height else 1]:
        for x_min, x_max in rows[y]:
            x = x_min + SAMPLE_UM / 2
            while centres and x < x_max:
                point = (x, y + height / 2)
                if not any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in blockages):
                    distance = min(math.hypot(point[0] - cx, point[1] - cy) for cx, cy in centres)
                    if distance > worst:
                        worst, where = distance, point
                x += SAMPLE_UM
    return worst, where


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout, their places and connections")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--used-from", type=Path, help="patch script naming the used spare pins")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()

    lines = [f"check spares: {options.label or options.def_file}"]
    try:
        if not options.def_file.is_file():
            raise Unreadable(f"{options.def_file} is missing")
        directions, sizes = read_lef(options.lef)
        components, nets, output_ports, blockages, rows = read_def(options.def_file, directions)
        used = read_patch(options.used_from) if options.used_from else {}
    except Unreadable as reason:
        return finish(options.report, lines, [], f"fail, cannot run: {reason}")

    netlist = Netlist(components, nets, directions, output_ports)
    faults = []

    spares = {name: entry for name, entry in components.items() if SPARE.match(name)}
    clusters = {}
    for name in spares:
        clusters.setdefault(int(SPARE.match(name).group(1)), []).append(name)
    ties = sum(entry["master"].startswith("sg13g2_tie") for entry in spares.values())
    kinds = Counter(kind_of(entry["master"]) for entry in spares.values()
                    if not entry["master"].startswith("sg13g2_tie"))
    spare_count = sum(kinds.values())
    if spare_count == 0:
        faults.append("no spare cells found (instances named u_spare*.cluster[N].*)")

    # Pins that the patch uses, each on the net that it names
    plain = {name.replace("\\", ""): name for name in components}
    used_rows = []
    for (instance, pin), net in sorted(used.items()):
        name = plain.get(instance)
        if name is None:
            faults.append(f"{instance}, used by the patch, is not in the layout")
            continue
        found = netlist.net_of.get((name, pin))
        found_plain = found.replace("\\", "") if found else None
        if pin not in directions[components[name]["master"]]:
            faults.append(f"{instance} ({components[name]['master']}) has no pin {pin}")
        elif found_plain != net:
            faults.append(f"{instance} pin {pin} is on {found_plain or 'no net'}, not on {net} as the patch says")
        used_rows.append((instance, pin, net, "on it" if found_plain == net else "not on it"))

    # Connections of every other spare cell pin. A gate's inputs are tied and
    # its outputs open; a flop has only the tie, its clock, the reset and scan.
    for name in sorted(spares):
        master = spares[name]["master"]
        if master.startswith("sg13g2_tie"):
            continue
        if spares[name]["origin"] is None:
            faults.append(f"{name} ({master}) is not placed")
        sequential = "CLK" in directions[master]
        plain_name = name.replace("\\", "")
        for pin, direction in sorted(directions[master].items()):
            if direction not in ("INPUT", "OUTPUT") or pin in ("VDD", "VSS") or (plain_name, pin) in used:
                continue
            net = netlist.net_of.get((name, pin))
            if direction == "OUTPUT":
                loads = [sink for sink in netlist.sinks(net) if not (sequential and netlist.scan_sink(*sink))] \
                    if net else []
                if loads:
                    faults.append(f"{name} pin {pin} reaches the functional load {loads[0][0]} {loads[0][1]}")
                continue
            found = netlist.classify(net)
            expected = FLOP_PINS.get(pin, "tie") if sequential else "tie"
            if found == expected:
                continue
            if not sequential:
                faults.append(f"{name} input {pin} is not tied to a tie cell: net {net} is {found}")
            if found == "functional":
                faults.append(f"{name} pin {pin} is reached by the functional net {net}")
            elif sequential:
                faults.append(f"{name} pin {pin} is on a net of {found}, not of the {expected}")

    # Scan chains
    chains = netlist.chains()
    in_chain = {flop: chain for chain, flops in chains.items() for flop in flops}
    spare_flops = sorted(name for name, entry in spares.items() if "CLK" in directions[entry["master"]])
    for name in spare_flops:
        if name not in in_chain:
            faults.append(f"spare flop {name} ({spares[name]['master']}) is in no scan chain")
    chained = sum(name in in_chain for name in spare_flops)
    per_chain = Counter(in_chain[name] for name in spare_flops if name in in_chain)

    # Places: the box around each cluster's cells, whose centre counts for
    # the distance from the rows
    boxes = {}
    for index, names in sorted(clusters.items()):
        corners = []
        for name in names:
            if components[name]["origin"]:
                x, y = components[name]["origin"]
                width, height = sizes.get(components[name]["master"], (0.0, 0.0))
                corners += [(x, y), (x + width, y + height)]
        if corners:
            boxes[index] = (min(x for x, _ in corners), min(y for _, y in corners),
                            max(x for x, _ in corners), max(y for _, y in corners))
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    worst, where = farthest_point(centres, rows, blockages)

    lines.append(f"spare cells {spare_count} in {len(clusters)} clusters, beside {ties} tie cells")
    lines.append("  kind        count")
    for kind in [kind for kind, _ in KINDS] + sorted(set(kinds) - {kind for kind, _ in KINDS}):
        if kinds[kind]:
            lines.append(f"  {kind:10s} {kinds[kind]:6d}")
    lines.append(f"scan chains {len(chains)}, flops {[len(chains[chain]) for chain in sorted(chains)]}, "
                 f"spare flops {[per_chain[chain] for chain in sorted(chains)]}")
    if where:
        lines.append(f"farthest point of the rows, blockages aside, from a cluster: {worst:.0f} um "
                     f"at ({where[0]:.0f}, {where[1]:.0f})")
    places = ["  cluster  cells      x_um      y_um  width_um  height_um"]
    for index, box in sorted(boxes.items()):
        places.append(f"  {index:7d} {len(clusters[index]):6d} {box[0]:9.2f} {box[1]:9.2f} "
                      f"{box[2] - box[0]:9.2f} {box[3] - box[1]:10.2f}")
    if options.used_from:
        used_cells = {instance for instance, _ in used}
        used_clusters = sorted({int(found.group(1)) for found in map(SPARE.match, used_cells) if found})
        lines.append(f"used by {options.used_from}: {len(used)} pins of {len(used_cells)} spare cells "
                     f"in clusters {used_clusters}, listed in {options.report}")
        width = max([len(row[0]) for row in used_rows] + [len("used spare")])
        net_width = max([len(row[2]) for row in used_rows] + [len("net of the patch")])
        places = [f"  {'used spare':{width}s}  {'pin':4s} {'net of the patch':{net_width}s}  layout"] + \
                 [f"  {instance:{width}s}  {pin:4s} {net:{net_width}s}  {state}"
                  for instance, pin, net, state in used_rows] + places
    lines.append(f"cluster places: {len(boxes)}, listed in {options.report}")
    for fault in faults[:20]:
        lines.append(f"  {fault}")
    if len(faults) > 20:
        lines.append(f"  and {len(faults) - 20} more")

    summary = (f"{spare_count} spare cells in {len(clusters)} clusters, {chained} of {len(spare_flops)} "
               f"spare flops in scan chains, {len(faults)} faults")
    if options.used_from:
        summary += f", {len(used)} spare pins used by the patch"
    return finish(options.report, lines, faults, ("fail, " if faults else "pass, ") + summary, places)


def finish(report, lines, faults, verdict, places=()):
    """Print the summary and write it to the report with the cluster places."""
    lines.append(f"check spares: {verdict}")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines[:-1] + list(places) + lines[-1:]) + "\n")
    print("\n".join(lines))
    return 1 if faults or verdict.startswith("fail") else 0


if __name__ == "__main__":
    sys.exit(main())
