#!/usr/bin/env python3
# =============================================================================
# break_base.py   Move one cell, strap or wire of a DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

PLACED = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) .*)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
TRACKS = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;")
STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) [1-9]\d* \+ SHAPE STRIPE )"
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)(.*)$")
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) )\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)(.*)$")
NET = re.compile(r"^\s*- (\S+) ")


def shifted(found, pitches, count):
    """A two point segment moved across its direction by whole tracks."""
    prefix, layer, x1, y1, x2, y2, rest = found.groups()
    horizontal = y2 == "*" or y2 == y1
    pitch = pitches.get((layer, "Y" if horizontal else "X"))
    if not pitch:
        sys.exit(f"no TRACKS of {layer} ahead of the wiring")
    step = count * pitch
    if horizontal:
        change = f"on {layer} from y {y1} to {int(y1) + step}"
        y1 = str(int(y1) + step)
        y2 = y2 if y2 == "*" else str(int(y2) + step)
    else:
        change = f"on {layer} from x {x1} to {int(x1) + step}"
        x1 = str(int(x1) + step)
        x2 = x2 if x2 == "*" else str(int(x2) + step)
    return f"{prefix}( {x1} {y1} ) ( {x2} {y2} ){rest}\n", change


def main():
    parser = argparse.ArgumentParser()
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="regular expression on the instance name without escapes")
    target.add_argument("--strap", help="special net whose first stripe on --layer is moved")
    target.add_argument("--wire", help="regular expression on the net name without escapes")
    parser.add_argument("--layer", help="layer of the strap or wire")
    parser.add_argument("--sites", type=int, default=1)
    parser.add_argument("--tracks", type=int, default=1)
    parser.add_argument("layout", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    if not options.layout.is_file():
        sys.exit(f"{options.layout} is missing")
    if (options.strap or options.wire) and not options.layer:
        parser.error("--strap and --wire need --layer")
    if options.instance:
        pattern = re.compile(options.instance)
        wanted = "components"
    elif options.strap:
        pattern = re.compile(re.escape(options.strap))
        wanted = "specialnets"
    else:
        pattern = re.compile(options.wire)
        wanted = "nets"
    rows = []
    pitches = {}
    moved = []
    section = None
    net = None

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
            elif line.startswith("TRACKS "):
                found = TRACKS.match(line)
                if found:
                    pitches.setdefault((found.group(3), found.group(1)), int(found.group(2)))
            elif line.startswith(("COMPONENTS ", "SPECIALNETS ", "NETS ")):
                section = line.split()[0].lower()
            elif line.startswith("END "):
                section = None
            elif section != wanted:
                pass
            elif section == "components":
                found = PLACED.match(line.rstrip("\n"))
                if found and pattern.fullmatch(found.group(2).replace("\\", "")):
                    x, y = int(found.group(3)), int(found.group(4))
                    steps = [step for row_y, x_min, x_max, step in rows if row_y == y and x_min <= x < x_max]
                    if not rows:
                        sys.exit(f"{options.layout} has no ROW lines ahead of its components")
                    width = (steps or [rows[0][3]])[0]
                    moved.append((found.group(2), f"from x {x} to {x + options.sites * width}"))
                    if len(moved) == 1:
                        line = f"{found.group(1)}{x + options.sites * width} {y}{found.group(5)}\n"
            else:
                named = NET.match(line)
                if named:
                    name = named.group(1).replace("\\", "")
                    net = name if pattern.fullmatch(name) else None
                found = (STRAP if section == "specialnets" else WIRE).match(line.rstrip("\n"))
                if net and found and found.group(2) == options.layer:
                    changed, change = shifted(found, pitches, options.tracks)
                    moved.append((net, change))
                    if len(moved) == 1:
                        line = changed
                    net = None
            output.write(line)

    if len(moved) != 1:
        options.output.unlink()
        names = ", ".join(name for name, _ in moved[:5])
        sys.exit(f"{options.instance or options.strap or options.wire} matches {len(moved)} "
                 f"{'placed instances' if options.instance else 'nets with a segment on ' + options.layer} "
                 f"in {options.layout}: {names}")
    name, change = moved[0]
    print(f"{options.output}: {name} moved {change} in database units")


if __name__ == "__main__":
    main()
