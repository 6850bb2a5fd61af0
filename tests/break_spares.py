#!/usr/bin/env python3
# =============================================================================
# break_spares.py   Move one spare cell pin onto a functional net in a DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True, help="regular expression on the instance name without escapes")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="the functional net that takes the pin")
    parser.add_argument("layout", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    text = options.layout.read_text()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"{options.layout} has no COMPONENTS or NETS section")

    pattern = re.compile(options.instance)
    names = [name for name in re.findall(r"^\s*- (\S+) ", components.group(1), re.M)
             if pattern.fullmatch(name.replace("\\", ""))]
    if len(names) != 1:
        sys.exit(f"{options.instance} matches {len(names)} instances in {options.layout}: {', '.join(names[:5])}")
    connection = f"( {names[0]} {options.pin} )"

    # The pin leaves its own net, if it has one, and joins the given net
    # right after the net's name.
    body = nets.group(1)
    body, removed = re.subn(r" ?" + re.escape(connection), "", body, count=1)
    target = re.compile(rf"^(\s*- {re.escape(options.net)})( |\n)", re.M)
    body, added = target.subn(rf"\1 {connection}\2", body, count=1)
    if not added:
        sys.exit(f"{options.layout} has no net {options.net}")

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text[:nets.start(1)] + body + text[nets.end(1):])
    print(f"{options.output}: {names[0]} pin {options.pin} moved {'from its net ' if removed else ''}"
          f"onto the net {options.net}")


if __name__ == "__main__":
    main()
