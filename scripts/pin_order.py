#!/usr/bin/env python3
# =============================================================================
# pin_order.py   Pin order along each edge of a block
# =============================================================================

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_pins(path):
    """Signal pins of the abstract: name, layer, rectangle, and the block size."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"pin_order: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not shape:
            raise SystemExit(f"pin_order: pin {name} of {path} has no rectangle")
        layer = shape.group(1)
        x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
        pins.append((name, layer, x1, y1, x2, y2))
    if not pins:
        raise SystemExit(f"pin_order: no signal pins in {path}")
    return width, height, pins


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}


def read_def_pins(path):
    """Signal pins of a placed DEF in the form of read_pins, with the block's
    origin at the lower left corner of its DIEAREA."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"pin_order: no UNITS, rectangular DIEAREA or PINS in {path}")
    scale = float(units.group(1))
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())
    pins = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        shape = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                          r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not shape or not place:
            raise SystemExit(f"pin_order: pin {name} of {path} is not placed or has no layer")
        if place.group(3) not in ORIENTATIONS:
            raise SystemExit(f"pin_order: pin {name} of {path} has orientation {place.group(3)}")
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(int(shape.group(2)), int(shape.group(3))), turn(int(shape.group(4)), int(shape.group(5)))]
        x, y = int(place.group(1)) - die_x1, int(place.group(2)) - die_y1
        x1, x2 = sorted(x + corner[0] for corner in corners)
        y1, y2 = sorted(y + corner[1] for corner in corners)
        pins.append((name, shape.group(1), x1 / scale, y1 / scale, x2 / scale, y2 / scale))
    if not pins:
        raise SystemExit(f"pin_order: no signal pins in {path}")
    return (die_x2 - die_x1) / scale, (die_y2 - die_y1) / scale, pins


def block_size(path):
    """Width and height of the abstract's block."""
    return read_pins(path)[:2]


def edge_rows(width, height, pins, tolerance=1.0):
    """Pins by edge, in order along it (up the west and east edges, east along
    the south and north edges)."""
    rows = []
    for name, layer, x1, y1, x2, y2 in pins:
        if x1 <= tolerance:
            edge, centre, extent, depth = "west", (y1 + y2) / 2, y2 - y1, x2 - x1
        elif x2 >= width - tolerance:
            edge, centre, extent, depth = "east", (y1 + y2) / 2, y2 - y1, x2 - x1
        elif y1 <= tolerance:
            edge, centre, extent, depth = "south", (x1 + x2) / 2, x2 - x1, y2 - y1
        elif y2 >= height - tolerance:
            edge, centre, extent, depth = "north", (x1 + x2) / 2, x2 - x1, y2 - y1
        else:
            raise SystemExit(f"pin_order: pin {name} lies on no edge")
        rows.append((edge, name, layer, centre, extent, depth))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[3]))
    return rows


def compare(rows, name, other, other_name):
    """1 where the pins of some edge differ in order or layer, else 0."""
    failed = 0
    for edge in EDGES:
        mine = [(pin, layer) for row_edge, pin, layer, *_ in rows if row_edge == edge]
        theirs = [(pin, layer) for row_edge, pin, layer, *_ in other if row_edge == edge]
        if mine == theirs:
            print(f"pin_order: {edge:5s} {len(mine):3d} pins in the same order and on the same layers")
            continue
        failed = 1
        print(f"pin_order: {edge:5s} differs: {len(mine)} pins in {name}, {len(theirs)} in {other_name}")
        for index, (a, b) in enumerate(zip(mine, theirs)):
            if a != b:
                print(f"pin_order:   first difference at position {index}: {a[0]} ({a[1]}) against {b[0]} ({b[1]})")
                break
    return failed


def main():
    parser = argparse.ArgumentParser(description="Order of the signal pins along each edge")
    parser.add_argument("abstract", help="the LEF abstract whose order is read")
    parser.add_argument("--out", help="write the order table here")
    parser.add_argument("--compare", help="another abstract, whose order along each edge must equal this one's")
    parser.add_argument("--def", dest="def_file", help="a placed DEF, whose order along each edge must equal this one's")
    args = parser.parse_args()

    rows = edge_rows(*read_pins(args.abstract))
    if args.out:
        with open(args.out, "w") as table:
            table.write(f"# Pin order along each edge of {args.abstract}, written by scripts/pin_order.py\n")
            table.write("# edge\tpin\tlayer\tcentre_um\textent_um\tdepth_um, after the block's size\n")
            width, height = block_size(args.abstract)
            table.write(f"size\t{width:.3f}\t{height:.3f}\n")
            for edge, name, layer, centre, extent, depth in rows:
                table.write(f"{edge}\t{name}\t{layer}\t{centre:.3f}\t{extent:.3f}\t{depth:.3f}\n")
        print(f"pin_order: {len(rows)} pins of {args.abstract} written to {args.out}")

    failed = 0
    if args.compare:
        failed |= compare(rows, args.abstract, edge_rows(*read_pins(args.compare)), args.compare)
    if args.def_file:
        failed |= compare(rows, args.abstract, edge_rows(*read_def_pins(args.def_file)), args.def_file)
    if args.compare or args.def_file:
        print("pin_order: FAIL" if failed else "pin_order: PASS")
        sys.exit(failed)


if __name__ == "__main__":
    main()
