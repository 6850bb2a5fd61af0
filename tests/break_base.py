#!/usr/bin/env python3
# =============================================================================
# break_base.py   Move one placed cell of a DEF by whole sites
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

PLACED = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) .*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True, help="regular expression on the instance name without escapes")
    parser.add_argument("--sites", type=int, default=1)
    parser.add_argument("layout", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    if not options.layout.is_file():
        sys.exit(f"{options.layout} is missing")
    pattern = re.compile(options.instance)
    rows = []
    moved = []
    section = None

    # The site width is the step of the row under the cell, or of the first
    # row where none is under it (a macro).
    options.output.parent.mkdir(parents=True, exist_ok=True)
    with options.layout.open() as layout, options.output.open("w") as output:
        for line in layout:
            if line.startswith("ROW "):
                found = ROW.match(line)
                if found:
                    x, y, count, step = map(int, found.groups())
                    rows.append((y, x, x + count * step, step))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section:
                found = PLACED.match(line.rstrip("\n"))
                if found and pattern.fullmatch(found.group(2).replace("\\", "")):
                    x, y = int(found.group(3)), int(found.group(4))
                    steps = [step for row_y, x_min, x_max, step in rows if row_y == y and x_min <= x < x_max]
                    if not rows:
                        sys.exit(f"{options.layout} has no ROW lines ahead of its components")
                    width = (steps or [rows[0][3]])[0]
                    moved.append((found.group(2), x, x + options.sites * width))
                    if len(moved) == 1:
                        line = f"{found.group(1)}{x + options.sites * width} {y}{found.group(5)}\n"
            output.write(line)

    if len(moved) != 1:
        options.output.unlink()
        names = ", ".join(name for name, _, _ in moved[:5])
        sys.exit(f"{options.instance} matches {len(moved)} placed instances in {options.layout}: {names}")
    name, before, after = moved[0]
    print(f"{options.output}: {name} moved from x {before} to {after} in database units")


if __name__ == "__main__":
    main()
