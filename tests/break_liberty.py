#!/usr/bin/env python3
# =============================================================================
# break_liberty.py   Shift one check of one pin in a timing model
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(\.\d*)?(e-?\d+)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", required=True, help="timing_type of the group, such as setup_rising")
    parser.add_argument("--add-ns", type=float, required=True)
    parser.add_argument("model", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    lines = options.model.read_text().splitlines()
    pin_line = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{options.pin}") {{'), None)
    if pin_line is None:
        sys.exit(f"{options.model} has no pin {options.pin}")

    # The timing group that holds the check, found by its braces
    depth = 0
    group_start = None
    changed = 0
    for index in range(pin_line, len(lines)):
        line = lines[index]
        if line.strip() == "timing() {":
            group_start = index
            group_depth = depth
        if group_start is not None and f"timing_type : {options.check};" in line:
            changed = shift_group(lines, group_start, options.add_ns)
            break
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth <= group_depth:
            group_start = None
        if depth <= 0 and index > pin_line:
            break
    if not changed:
        sys.exit(f"{options.model}: pin {options.pin} has no {options.check} check")
    options.output.write_text("\n".join(lines) + "\n")
    print(f"break_liberty: {changed} values of {options.pin} {options.check} moved by {options.add_ns:g} ns")


def shift_group(lines, start, add):
    """Add to every value of the group's tables; the count of changed values."""
    changed = 0

    def move(match):
        nonlocal changed
        changed += 1
        return f"{float(match.group(0)) + add:.5f}"

    depth = 0
    in_values = False
    for index in range(start, len(lines)):
        line = lines[index]
        in_values = in_values or "values(" in line
        if in_values:
            lines[index] = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(move, quoted.group(0)), line)
            in_values = ");" not in line
        depth += line.count("{") - line.count("}")
        if depth <= 0 and index > start:
            break
    return changed


if __name__ == "__main__":
    main()
