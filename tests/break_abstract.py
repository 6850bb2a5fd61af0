#!/usr/bin/env python3
# =============================================================================
# break_abstract.py   Move every shape of one pin in an abstract
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True, help="pin whose shapes move")
    parser.add_argument("--shift-um", type=float, required=True, help="distance along x")
    parser.add_argument("lef", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    lines = options.lef.read_text().splitlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", options.net]:
            inside = True
        elif words[:2] == ["END", options.net]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT {x0 + options.shift_um:g} {y0:g} {x1 + options.shift_um:g} {y1:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"{options.lef} has no shape of pin {options.net}")
    options.output.write_text("\n".join(lines) + "\n")
    print(f"break_abstract: moved {moved} shapes of {options.net} by {options.shift_um:g} um")


if __name__ == "__main__":
    main()
