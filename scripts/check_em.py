#!/usr/bin/env python3
# =============================================================================
# check_em.py   Supply grid current density against the DC limits
# =============================================================================

import argparse
import collections
import csv
import math
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002

# The solver puts a via's nodes on the wires beside it, not always on its
# cuts, so a via element belongs to the nearest via of its cut layer within
# this distance of one of its ends.
VIA_REACH_UM = 1.0
SLANT_POINTS = 16


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology limits
# -----------------------------------------------------------------------------

def read_limits(lef_path):
    """Layers in stack order, with their type and DC limit in mA per um or per cut."""
    if not lef_path.is_file():
        raise CannotRun(f"technology LEF {lef_path} is missing")
    layers = []
    current = None
    for number, line in enumerate(lef_path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None, "line": number}
        elif current is None:
            continue
        elif words[:2] == ["END", current["name"]]:
            layers.append(current)
            current = None
        elif words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CannotRun(f"{lef_path}:{number}: DCCURRENTDENSITY of {current['name']} is not a single "
                                f"average value: {line.strip()}")
            current["limit"] = float(words[2])
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not stack:
        raise CannotRun(f"{lef_path} has no routing or cut layers")
    return stack


def cut_between(stack):
    """The cut layer between each two adjacent routing layers."""
    cuts = {}
    for index, layer in enumerate(stack[1:-1], 1):
        below, above = stack[index - 1], stack[index + 1]
        if layer["type"] == "CUT" and below["type"] == above["type"] == "ROUTING":
            cuts[frozenset((below["name"], above["name"]))] = layer["name"]
    return cuts


# -----------------------------------------------------------------------------
# Supply shapes from the database
# -----------------------------------------------------------------------------

def bucket_range(low, high):
    return range(math.floor(low / BUCKET_UM), math.floor(high / BUCKET_UM) + 1)


class Shapes:
    def __init__(self, path):
        if not path.is_file():
            raise CannotRun(f"supply shapes {path} are missing")
        self.wires = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(lambda: collections.defaultdict(list))
        self.cell_pins = collections.defaultdict(lambda: collections.defaultdict(list))
        self.nets = set()
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] in ("wire", "cellpin") and len(fields) == 7:
                        box = tuple(float(value) for value in fields[3:7])
                        index = self.wires if fields[0] == "wire" else self.cell_pins
                        self.add(index[fields[1], fields[2]], box, box)
                    elif fields[0] == "via" and len(fields) == 16:
                        box = tuple(float(value) for value in fields[4:8])
                        reach = (box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM,
                                 box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM)
                        self.add(self.vias[fields[1], fields[2]], reach, (box, int(fields[3])))
                    else:
                        raise ValueError
                except ValueError:
                    raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
                self.nets.add(fields[1])

    @staticmethod
    def add(index, box, entry):
        for column in bucket_range(box[0], box[2]):
            for row in bucket_range(box[1], box[3]):
                index[column, row].append(entry)

    @staticmethod
    def near(index, x1, y1, x2, y2):
        found = {}
        for column in bucket_range(min(x1, x2), max(x1, x2)):
            for row in bucket_range(min(y1, y2), max(y1, y2)):
                for entry in index.get((column, row), ()):
                    found[id(entry)] = entry
        return found.values()


def distance(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def inside(x, y, box):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def wire_width(shapes, net, layer, x1, y1, x2, y2):
    """The narrowest width along a wire piece, where at each point the widest
    shape across it counts, or None where no shape covers it."""
    if abs(y1 - y2) <= TOLERANCE_UM:
        axis, across, low, high = 0, y1, min(x1, x2), max(x1, x2)
    elif abs(x1 - x2) <= TOLERANCE_UM:
        axis, across, low, high = 1, x1, min(y1, y2), max(y1, y2)
    else:
        return slanted_width(shapes, net, layer, x1, y1, x2, y2)
    spans = []
    for box in Shapes.near(shapes.wires[net, layer], x1, y1, x2, y2):
        lower, upper = box[1 - axis], box[3 - axis]
        if not lower - TOLERANCE_UM <= across <= upper + TOLERANCE_UM:
            continue
        start, end = box[axis], box[axis + 2]
        if end < low - TOLERANCE_UM or start > high + TOLERANCE_UM:
            continue
        spans.append((start, end, upper - lower, min(upper - lower, end - start)))
    if not spans:
        return None
    if high - low <= TOLERANCE_UM:
        return max(smaller for _, _, _, smaller in spans)
    points = sorted({low, high, *(value for start, end, _, _ in spans for value in (start, end) if low < value < high)})
    narrowest = None
    for left, right in zip(points, points[1:]):
        middle = (left + right) / 2
        covering = [width for start, end, width, _ in spans if start - TOLERANCE_UM <= middle <= end + TOLERANCE_UM]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


def slanted_width(shapes, net, layer, x1, y1, x2, y2):
    """A slanted piece joins two nodes inside one merged shape. Its width is
    taken at points along it as the smaller side of the widest box there."""
    boxes = list(Shapes.near(shapes.wires[net, layer], x1, y1, x2, y2))
    narrowest = None
    for step in range(SLANT_POINTS + 1):
        x = x1 + (x2 - x1) * step / SLANT_POINTS
        y = y1 + (y2 - y1) * step / SLANT_POINTS
        sides = [min(box[2] - box[0], box[3] - box[1]) for box in boxes if inside(x, y, box)]
        if not sides:
            return None
        narrowest = max(sides) if narrowest is None else min(narrowest, max(sides))
    return narrowest


# -----------------------------------------------------------------------------
# Currents
# -----------------------------------------------------------------------------

def read_currents(path):
    if not path.is_file():
        raise CannotRun(f"current file {path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CannotRun(f"{path}:1: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line: {','.join(row)}")
    if not rows:
        raise CannotRun(f"{path} holds no grid elements")
    return rows


def in_cell_pin(shapes, net, layer, x, y):
    return any(inside(x, y, box) for box in Shapes.near(shapes.cell_pins[net, layer], x, y, x, y))


def judge(net, rows, shapes, limits, cuts, scale):
    """Each element's share of its limit as (share, layer, text), the elements
    that match no shape, and the currents of those inside cells' own pins."""
    results = []
    unmatched = []
    in_cells = []
    via_rows = collections.defaultdict(list)

    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 == layer1:
            width = wire_width(shapes, net, layer0, x0, y0, x1, y1)
            if width is None or width <= 0:
                # The solver also models the supply pins inside each cell,
                # which are the cell's and not the grid's.
                if in_cell_pin(shapes, net, layer0, x0, y0) and in_cell_pin(shapes, net, layer0, x1, y1):
                    in_cells.append(amperes)
                else:
                    unmatched.append(f"{net} {layer0} wire ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            density = scale * amperes * 1e3 / width
            share = density / limits[layer0]
            results.append((share, layer0, f"{net} {layer0} wire ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), "
                                           f"{amperes * 1e3:.4g} mA over {width:g} um, {density:.4g} mA/um "
                                           f"of {limits[layer0]:g}"))
            continue
        cut = cuts.get(frozenset((layer0, layer1)))
        if cut is None:
            unmatched.append(f"{net} element from {layer0} to {layer1}, which are not adjacent layers")
            continue
        candidates = [(min(distance(x0, y0, entry[0]), distance(x1, y1, entry[0])), index, entry)
                      for index, entry in enumerate(Shapes.near(shapes.vias[net, cut], x0, y0, x1, y1))]
        candidates = [candidate for candidate in candidates if candidate[0] <= VIA_REACH_UM]
        if not candidates:
            unmatched.append(f"{net} {cut} via ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
            continue
        via = min(candidates)[2]
        via_rows[id(via)].append((via, cut, x0, y0, amperes))

    # The solver splits a via array into several resistors, each standing for
    # an equal share of its cuts.
    for elements in via_rows.values():
        via, cut = elements[0][0], elements[0][1]
        cuts_each = via[1] / len(elements)
        for _, _, x, y, amperes in elements:
            density = scale * amperes * 1e3 / cuts_each
            share = density / limits[cut]
            results.append((share, cut, f"{net} {cut} via at ({x:g}, {y:g}), {amperes * 1e3:.4g} mA over "
                                        f"{cuts_each:g} of {via[1]} cuts, {density:.4g} mA per cut of {limits[cut]:g}"))
    return results, unmatched, in_cells


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--shapes", type=Path, required=True)
    parser.add_argument("--currents", type=Path, required=True, help="folder with NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=0.70)
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    lines = [f"Grid electromigration at {options.scale:g} times the currents in {options.currents}",
             f"Limit {100 * options.limit:.0f}% of DCCURRENTDENSITY in {options.lef}", ""]
    label = f" ({options.label})" if options.label else ""
    try:
        stack = read_limits(options.lef)
        limits = {layer["name"]: layer["limit"] for layer in stack}
        cuts = cut_between(stack)
        shapes = Shapes(options.shapes)
        results, unmatched, in_cells, counts = [], [], [], {}
        for net in options.nets:
            if net not in shapes.nets:
                raise CannotRun(f"the database has no shapes of {net}")
            rows = read_currents(options.currents / f"{net}.current.csv")
            missing = sorted({layer for row in rows for layer in (row[0], row[3])
                              if limits.get(layer) is None} |
                             {cuts[pair] for pair in {frozenset((row[0], row[3])) for row in rows if row[0] != row[3]}
                              if pair in cuts and limits.get(cuts[pair]) is None})
            if missing:
                raise CannotRun(f"no DCCURRENTDENSITY for {', '.join(missing)}")
            found, lost, cell_rows = judge(net, rows, shapes, limits, cuts, options.scale)
            results += found
            unmatched += lost
            in_cells += cell_rows
            counts[net] = len(rows)
        if not results:
            raise CannotRun("no element of the grid could be judged")
    except CannotRun as reason:
        lines.append(f"cannot run: {reason}")
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text("\n".join(lines) + "\n")
        print(f"check em: fail{label}, {reason}")
        return 1

    results.sort(key=lambda entry: entry[0], reverse=True)
    over = [entry for entry in results if entry[0] >= options.limit]
    worst_by_layer = {}
    for share, layer, text in results:
        worst_by_layer.setdefault(layer, (share, text))

    lines.append("Elements by net: " + ", ".join(f"{net} {count}" for net, count in counts.items()))
    if in_cells:
        lines.append(f"Not judged: {len(in_cells)} pieces inside the cells' own supply pins, "
                     f"at most {1e3 * max(in_cells):.4g} mA")
    lines.append("")
    lines.append(f"{'Layer':<12} {'Worst share':>12}")
    for layer in [entry["name"] for entry in stack]:
        if layer in worst_by_layer:
            lines.append(f"{layer:<12} {100 * worst_by_layer[layer][0]:>11.1f}%")
    lines.append("")
    lines.append(f"Worst {options.worst} elements")
    for share, _, text in results[:options.worst]:
        lines.append(f"  {100 * share:6.1f}%  {text}")
    if unmatched:
        lines.append("")
        lines.append(f"{len(unmatched)} elements match no shape of the database, first ones")
        lines += [f"  {text}" for text in unmatched[:options.worst]]
    if over:
        lines.append("")
        lines.append(f"{len(over)} elements at or over {100 * options.limit:.0f}% of their limit")

    for line in lines[3:]:
        print(line)

    worst_share, _, worst_text = results[0]
    figure = f"worst {100 * worst_share:.1f}% of the DC limit ({worst_text})"
    if unmatched:
        summary = (f"check em: fail{label}, {len(unmatched)} element{'s' * (len(unmatched) != 1)} with no matching "
                   f"supply shape, {figure}")
    elif over:
        summary = (f"check em: fail{label}, {len(over)} element{'s' * (len(over) != 1)} over "
                   f"{100 * options.limit:.0f}%, {figure}")
    else:
        summary = f"check em: pass{label}, {figure}"
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines + ["", summary]) + "\n")
    print(summary)
    return 1 if unmatched or over else 0


if __name__ == "__main__":
    sys.exit(main())
