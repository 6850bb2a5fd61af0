#!/usr/bin/env python3
# =============================================================================
# derive_sdc.py   One mode's constraints in one file, commands left out
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, root, drop_commands, drop_options, lines, seen):
    """Append the lines of an SDC, with the project's own sourced files in place."""
    if path in seen:
        raise ValueError(f"{path} sources itself")
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    seen = seen | {path}
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and not Path(match.group(1)).is_absolute():
            inline(root / match.group(1), root, drop_commands, drop_options, lines, seen)
            continue
        words = line.split()
        if words and words[0] in drop_commands:
            if line.rstrip().endswith("\\"):
                raise ValueError(f"{path}: {words[0]} continues on the next line")
            continue
        for option in drop_options:
            line = re.sub(rf"\s{re.escape(option)}(?=\s|$)", "", line)
        lines.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that sourced paths count from")
    parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
    parser.add_argument("--drop-option", action="append", default=[], help="option taken off every line")
    parser.add_argument("--title", required=True, help="text of the first line")
    parser.add_argument("sdc", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    lines = [f"# {options.title}"]
    try:
        inline(options.root / options.sdc, options.root, set(options.drop), options.drop_option, lines, set())
    except ValueError as reason:
        print(f"derive_sdc: {reason}", file=sys.stderr)
        return 1

    # A dropped command that is still named, in brackets or after another
    # word, is used in a way that this filter does not follow.
    for command in options.drop:
        if any(re.search(rf"\b{command}\b", line.split("#", 1)[0]) for line in lines):
            print(f"derive_sdc: {command} is still used in {options.sdc}", file=sys.stderr)
            return 1

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
