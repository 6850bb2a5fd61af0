#!/usr/bin/env python3
# =============================================================================
# insert_buffer.py   Put a buffer on one pin of one instance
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
    parser.add_argument("--pin", required=True, help="output pin whose net the buffer drives")
    parser.add_argument("--input", action="store_true",
                        help="the pin is an input, which the buffer drives from the pin's net")
    parser.add_argument("--name", required=True, help="name of the new buffer")
    parser.add_argument("--cell", default="sg13g2_buf_1")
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
    found = connection.search(match.group(3))
    if not found or not found.group(1).strip():
        sys.exit(f"instance {match.group(2)} has no connection of pin {options.pin}")
    net = found.group(1).strip()
    inner = f"{options.name}_in"
    body = match.group(3)[:found.start(1)] + inner + match.group(3)[found.end(1):]

    # The instance now drives a new net, and the buffer drives the old one;
    # or, for an input, the buffer drives the pin from the old net.
    if options.input:
        buffer = f"\n {options.cell} {options.name} (.A({net}),\n    .X({inner}));\n"
    else:
        buffer = f"\n {options.cell} {options.name} (.A({inner}),\n    .X({net}));\n"
    text = text[:match.start(3)] + body + text[match.end(3):match.end()] + buffer + text[match.end():]
    text = re.sub(r"(\bmodule\b[^;]*;)", lambda head: head.group(1) + f"\n wire {inner};", text, count=1)

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)
    print(f"{options.output}: {options.cell} {options.name} on {match.group(2).lstrip(chr(92))} pin {options.pin}")


if __name__ == "__main__":
    main()
