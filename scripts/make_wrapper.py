#!/usr/bin/env python3
# =============================================================================
# make_wrapper.py   Top module around one instance of the block
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;")


def read_ports(path, module):
    """[(direction, range text, name, [bit names])] of the module's header."""
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{module}\b", line):
                inside = True
            elif inside and re.match(r"^\s*(wire|endmodule)\b", line):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    direction, width, high, low, name = match.groups()
                    if width:
                        step = 1 if int(high) >= int(low) else -1
                        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
                    else:
                        bits = [name]
                    ports.append((direction, width, name, bits))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", default="demod")
    parser.add_argument("--wrapper", default="demod_wrapper")
    parser.add_argument("--spef", type=Path, required=True, help="parasitics of the wrapper's own nets")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.module)
    if not ports:
        print(f"make_wrapper: no ports of {options.module} in {options.netlist}", file=sys.stderr)
        return 1
    instance = f"u_{options.module}"

    names = [name for _, _, name, _ in ports]
    lines = [f"module {options.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name, _ in ports]
    lines.append(f"  {options.module} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule"]
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(lines) + "\n")

    # Each wrapper net joins its port to the instance's pin through a
    # resistor of 1 mohm. Without it, the block's parasitics read for the
    # instance do not reach the drivers outside it, and their port nets lose
    # their wire delay.
    spef = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{options.wrapper}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for direction, _, _, bits in ports:
        outer, inner = ("I", "I") if direction == "input" else ("O", "O")
        for bit in bits:
            spef += [f"*D_NET {bit} 0", "*CONN", f"*P {bit} {outer}", f"*I {instance}:{bit} {inner}",
                     "*RES", f"1 {bit} {instance}:{bit} 0.001", "*END", ""]
    options.spef.write_text("\n".join(spef) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
