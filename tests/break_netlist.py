#!/usr/bin/env python3
# =============================================================================
# break_netlist.py   Tie one pin of one instance in a netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# An instance in a netlist from synthesis or layout: cell, name, connections.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True, help="regular expression on the plain instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tie", choices=["0", "1"], required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    text = options.netlist.read_text()
    pattern = re.compile(options.instance)
    hits = [match for match in INSTANCE.finditer(text)
            if pattern.fullmatch(match.group(2).lstrip("\\"))]
    if len(hits) != 1:
        names = ", ".join(match.group(2) for match in hits[:5])
        sys.exit(f"{options.instance} matches {len(hits)} instances in {options.netlist}{': ' + names if names else ''}")
    match = hits[0]

    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(options.pin))
    body, count = connection.subn(f".{options.pin}(1'b{options.tie})", match.group(3))
    if count != 1:
        sys.exit(f"instance {match.group(2)} has no connection of pin {options.pin}")

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text[:match.start(3)] + body + text[match.end(3):])
    print(f"{options.output}: {match.group(1)} {match.group(2).lstrip(chr(92))} pin {options.pin} tied to {options.tie}")


if __name__ == "__main__":
    main()
