#!/usr/bin/env python3
# =============================================================================
# move_macro.py   Turn or move one macro of a placed DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True, help="instance name, without the DEF's escapes")
    parser.add_argument("--orient", help="new orientation, such as FS")
    parser.add_argument("--shift-um", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"))
    parser.add_argument("def_file", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    text = options.def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M).end()
    end = text.index("END COMPONENTS", start)
    placement = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*)"
                           r"(-?\d+)\s+(-?\d+)(\s*\)\s*)(\S+)", re.M)

    found = [match for match in placement.finditer(text, start, end)
             if match.group(2).replace("\\", "") == options.instance]
    if len(found) != 1:
        sys.exit(f"move_macro: {len(found)} placed components named {options.instance}")
    match = found[0]
    x = int(match.group(3)) + round(options.shift_um[0] * units)
    y = int(match.group(4)) + round(options.shift_um[1] * units)
    orient = options.orient or match.group(6)
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(5)}{orient}" + text[match.end():]
    options.output.write_text(text)
    print(f"move_macro: {options.instance} {match.group(6)} at ({match.group(3)}, {match.group(4)}) "
          f"is now {orient} at ({x}, {y})")


if __name__ == "__main__":
    main()
