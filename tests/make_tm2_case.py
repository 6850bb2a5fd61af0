#!/usr/bin/env python3
# =============================================================================
# make_tm2_case.py   Small GDS cases for the TopMetal2 spacing check
# =============================================================================

import argparse
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)
METAL1 = (8, 0)

# Pairs of lines as (width, length, spacing, x offset) in um. Only the first
# pair breaks TM2.bR: the others are far enough apart, run side by side for
# less than 50 um, or are no wider than 5 um.
CLOSE_PAIR = (10.0, 100.0, 3.0, 0.0)
LEGAL_PAIRS = [
    (10.0, 100.0, 6.0, 200.0),
    (10.0, 40.0, 3.0, 400.0),
    (4.0, 100.0, 3.0, 600.0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["close", "legal"], required=True)
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    top_metal2 = layout.layer(*TOP_METAL2)
    metal1 = layout.layer(*METAL1)

    pairs = LEGAL_PAIRS + ([CLOSE_PAIR] if options.case == "close" else [])
    for width, length, spacing, offset in pairs:
        for x in (offset, offset + width + spacing):
            top.shapes(top_metal2).insert(db.DBox(x, 0.0, x + width, length))

    # Some lower metal, as a real block has
    top.shapes(metal1).insert(db.DBox(0.0, -20.0, 700.0, -10.0))

    options.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(options.output))
    print(f"wrote {options.output} with {len(pairs)} pairs of TopMetal2 lines")


if __name__ == "__main__":
    main()
