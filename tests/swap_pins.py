#!/usr/bin/env python3
# =============================================================================
# swap_pins.py   Swap the places of two neighbouring pins
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from pin_order import edge_rows, read_def_pins, read_pins  # noqa: E402


def lef_shapes(text, name):
    found = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^(\s*PORT\s*$.*?^\s*END\s*$)", text, re.M | re.S)
    if not found:
        sys.exit(f"swap_pins: pin {name} has no PORT")
    return found.span(1)


def def_shapes(text, name):
    section = re.search(r"^PINS\s+\d+\s*;", text, re.M)
    found = re.compile(rf"^\s*-\s+{re.escape(name)}\s+\+[^;]*?(\+\s*PORT\b[^;]*?|\+\s*LAYER\b[^;]*?)\s*;", re.M)
    match = found.search(text, section.end())
    if not match:
        sys.exit(f"swap_pins: pin {name} has no shape")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edge", default="west", choices=("west", "south", "east", "north"))
    parser.add_argument("--position", type=int, default=0, help="the first of the two pins along the edge")
    parser.add_argument("layout", type=Path, help="LEF abstract or placed DEF")
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    text = options.layout.read_text()
    is_def = re.search(r"^\s*DIEAREA\b", text, re.M) is not None
    rows = edge_rows(*(read_def_pins if is_def else read_pins)(str(options.layout)))
    names = [row[1] for row in rows if row[0] == options.edge]
    if options.position + 1 >= len(names):
        sys.exit(f"swap_pins: the {options.edge} edge has {len(names)} pins")
    first, second = names[options.position], names[options.position + 1]

    # The shapes and places are exchanged, so each pin keeps its own net.
    shapes = def_shapes if is_def else lef_shapes
    spans = sorted([shapes(text, first), shapes(text, second)])
    (a1, a2), (b1, b2) = spans
    text = text[:a1] + text[b1:b2] + text[a2:b1] + text[a1:a2] + text[b2:]
    options.output.write_text(text)
    print(f"swap_pins: {first} and {second} on the {options.edge} edge exchanged places in {options.output}")


if __name__ == "__main__":
    main()
