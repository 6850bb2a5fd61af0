#!/usr/bin/env python3
# =============================================================================
# plant_select_fault.py   Stuck-at ahead of a memory's test selection
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_order import OUTPUTS, ChainError, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dll|slgcp|lgcp)|RM_IHPSG13_")
CONSTANT   = re.compile(r"sg13g2_tie")
PASSING    = re.compile(r"sg13g2_(buf|inv|dlygate)")


class PlantError(Exception):
    pass


def bus_bit(connection, bit):
    nets = [net.strip().lstrip("\\") for net in connection.strip("{}").split(",")] \
        if connection.startswith("{") else [connection]
    if not 0 <= bit < len(nets):
        raise PlantError(f"no bit {bit} in a bus of {len(nets)}")
    return nets[len(nets) - 1 - bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True, help="regular expression on the macro instance name")
    parser.add_argument("--pin", required=True, help="functional input bus of the macro, such as A_ADDR")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--tie", choices=["0", "1"], required=True)
    parser.add_argument("--test-side", default=r"u_bist\.",
                        help="regular expression on the registers that drive the test position of the selection")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    text = options.netlist.read_text()
    cells, pins, drivers = read_netlist(options.netlist)
    loads = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    macro_pattern = re.compile(options.macro)
    macros = [name for name, cell in cells.items() if cell.startswith("RM_IHPSG13_") and macro_pattern.fullmatch(name)]
    if len(macros) != 1:
        raise PlantError(f"{options.macro} matches {len(macros)} macros")
    if options.pin not in pins[macros[0]]:
        raise PlantError(f"{macros[0]} has no connection of {options.pin}")
    pin_net = bus_bit(pins[macros[0]][options.pin], options.bit)

    # Registers behind every net of the pin's input cone
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    support = {}

    def registers_of(net):
        if net in support:
            return support[net]
        support[net] = frozenset()
        found = set()
        if net in drivers:
            name, _ = drivers[net]
            if SEQUENTIAL.match(cells[name]):
                found.add(name)
            elif not CONSTANT.match(cells[name]):
                for pin, source in pins[name].items():
                    if pin not in OUTPUTS:
                        found |= registers_of(source)
        support[net] = frozenset(found)
        return support[net]

    registers_of(pin_net)
    test_side = re.compile(options.test_side)

    def tested(net):
        return any(test_side.match(register) for register in support.get(net, ()))

    # Nets reached from a net through buffers, delay cells and inverters
    def passed_to(net):
        found = [net]
        for current in found:
            for load, _ in loads.get(current, ()):
                if PASSING.match(cells[load]):
                    found.extend(load_net for pin, load_net in pins[load].items() if pin in OUTPUTS)
        return found

    def register_driven(name):
        for pin, net in pins[name].items():
            while pin not in OUTPUTS and net in drivers and PASSING.match(cells[drivers[net][0]]):
                net = pins[drivers[net][0]].get("A", "")
            if pin not in OUTPUTS and net in drivers and SEQUENTIAL.match(cells[drivers[net][0]]):
                return True
        return False

    # A candidate is a logic cell whose own cone holds no test register and
    # which feeds a cell whose cone does: it stands just ahead of the
    # selection. Cells driven straight from a register come first.
    candidates = []
    for net in sorted(support):
        if net not in drivers or tested(net) or not support[net]:
            continue
        name, _ = drivers[net]
        if SEQUENTIAL.match(cells[name]) or PASSING.match(cells[name]):
            continue
        if any(tested(load_net) for passed in passed_to(net) for load, _ in loads.get(passed, ())
               if not PASSING.match(cells[load]) for pin, load_net in pins[load].items() if pin in OUTPUTS):
            candidates.append((not register_driven(name), name, net))
    candidates = [(name, net) for _, name, net in sorted(candidates)]
    if not candidates:
        raise PlantError(f"no logic cell ahead of the test selection of {macros[0]} {options.pin}[{options.bit}]")

    # The fault must reach no register but the observation registers, so
    # that only they can see it.
    def reached_registers(net):
        seen = set()
        reached = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, _ in loads.get(current, ()):
                if SEQUENTIAL.match(cells[load]):
                    reached.add(load)
                else:
                    pending.extend(load_net for pin, load_net in pins[load].items() if pin in OUTPUTS)
        return reached

    for name, net in candidates:
        reached = reached_registers(net)
        flops = [register for register in reached if not cells[register].startswith("RM_IHPSG13_")]
        if flops and all(".u_observe_" in flop for flop in flops):
            break
    else:
        raise PlantError(f"every logic cell ahead of the test selection of {macros[0]} reaches other registers")

    pin, source = next((pin, net) for pin, net in sorted(pins[name].items())
                       if pin not in OUTPUTS and not net.startswith("1'b"))
    match = next(match for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
                 if match.group(2).lstrip("\\") == name)
    body, count = re.subn(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), f".{pin}(1'b{options.tie})", match.group(3))
    if count != 1:
        raise PlantError(f"instance {name} has no connection of pin {pin}")
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text[:match.start(3)] + body + text[match.end(3):])
    print(f"{options.output}: {cells[name]} {name} pin {pin} ({source}) tied to {options.tie}, ahead of the "
          f"test selection of {macros[0]} {options.pin}[{options.bit}], seen by {len(flops)} observation registers")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, PlantError) as error:
        sys.exit(f"plant_select_fault: {error}")
