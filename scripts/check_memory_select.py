#!/usr/bin/env python3
# =============================================================================
# check_memory_select.py   Hold cells ahead of the memories' test selection,
#                          and the scan observation of the memories' pins
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_"
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}
FUNCTIONAL_PIN = re.compile(r"^(A|B)_(MEN|WEN|REN|ADDR|DIN|BM)$")
HOLD_NAME = re.compile(r"(^|\.)hold\d+$")
SEQUENCER_PREFIX = "u_bist."
OBSERVE = ".u_observe_"
OBSERVED_REGISTER = re.compile(r"\.u_observe_[^.]+\.observed(_q)?(\$|$)")
CHAIN_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(path):
    """Output pins of each cell, and the cells with a flip-flop or latch."""
    outputs = {}
    sequential = set()
    cell = None
    token = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)|\b(ff|latch|statetable)\s*\(')
    for match in token.finditer(path.read_text()):
        if match.group(1):
            cell = match.group(1)
            outputs.setdefault(cell, set())
        elif match.group(2) and cell:
            if re.search(r'direction\s*:\s*"?output', match.group(3)):
                outputs[cell].add(match.group(2))
        elif match.group(4) and cell:
            sequential.add(cell)
    return outputs, sequential


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path, outputs):
    """Drivers of each net, and the input connections and cell of each instance."""
    text = path.read_text()
    drivers = {}
    inputs = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        pins = []
        for connection in CONNECTION.finditer(body):
            pin, nets = connection.groups()
            if nets.startswith("{"):
                bits = [net.strip() for net in nets[1:-1].split(",")]
                pairs = [(pin, net) for net in bits]
            else:
                pairs = [(pin, nets.strip())]
            for pin_name, net in pairs:
                if not net:
                    continue
                net = net.lstrip("\\").strip()
                if cell.startswith(MACRO_PREFIX):
                    is_output = pin_name in MACRO_OUTPUTS
                else:
                    is_output = pin_name in outputs.get(cell, set())
                if is_output:
                    drivers[net] = (name, cell)
                else:
                    pins.append((pin_name, net))
        inputs[name] = pins
    for match in ASSIGN.finditer(text):
        target, source = (side.lstrip("\\") for side in match.groups())
        drivers[target] = (f"assign {target}", "assign")
        inputs[f"assign {target}"] = [("A", source)]
        cells[f"assign {target}"] = "assign"
    return drivers, inputs, cells


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def behind_selection(drivers, inputs, cells, sequential):
    """Return a function telling whether a net depends on a sequencer output."""
    known = {}

    def combinational(name):
        cell = cells[name]
        return cell == "assign" or (cell not in sequential and not cell.startswith(MACRO_PREFIX))

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in known and not expanded:
                continue
            driver = drivers.get(current)
            if driver is None:
                known[current] = False
                continue
            name = driver[0]
            if name.startswith(SEQUENCER_PREFIX):
                known[current] = True
                continue
            if not combinational(name):
                known[current] = False
                continue
            sources = [source for _, source in inputs[name]]
            if expanded:
                known[current] = any(known.get(source, False) for source in sources)
            else:
                known[current] = False
                stack.append((current, True))
                stack.extend((source, False) for source in sources if source not in known)
        return known[net]

    return visit, combinational


def kind_of(cell):
    if "512x64" in cell:
        return "bank"
    if "2P" in cell:
        return "energy"
    return "gain"


def classify(name, cell):
    if HOLD_NAME.search(name) or "dlygate" in cell:
        return "hold"
    if "tie" in cell:
        return "tie"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffer"
    return "logic"


def constant(net, drivers, inputs):
    """Whether a chain of buffers and inverters from a tie cell drives the net."""
    driver = drivers.get(net)
    while driver and CHAIN_CELL.match(driver[1]):
        net = inputs[driver[0]][0][1]
        driver = drivers.get(net)
    return bool(driver) and "tie" in driver[1]


def observation(macros, drivers, inputs, cells):
    """Observed pins and the pins whose net carries fewer parity inputs than pins."""
    loads = {}
    for name, pins in inputs.items():
        for pin, net in pins:
            loads.setdefault(net, []).append((name, pin))
    driven = {}
    for net, driver in drivers.items():
        driven.setdefault(driver[0], []).append(net)
    observed = 0
    constants = 0
    untapped = []
    for macro in macros:
        wrapper = macro.rsplit(".u_macro", 1)[0]
        pins_on_net = Counter()
        for pin, net in inputs[macro]:
            if not FUNCTIONAL_PIN.match(pin):
                continue
            if constant(net, drivers, inputs):
                constants += 1
                continue
            observed += 1
            pins_on_net[net] += 1
        def is_tap(name, pin, inverted=False):
            # A parity input, or the head of a chain of cells that carries
            # only it, such as the delay cells of its register's hold repair.
            if name.startswith(wrapper + OBSERVE):
                return not inverted and (not OBSERVED_REGISTER.search(name) or pin == "D")
            if not CHAIN_CELL.match(cells[name]):
                return False
            below = driven.get(name, [])
            if len(below) != 1 or len(loads.get(below[0], [])) != 1:
                return False
            return is_tap(*loads[below[0]][0], inverted != cells[name].startswith("sg13g2_inv"))

        for net, count in pins_on_net.items():
            taps = sum(1 for name, pin in loads.get(net, []) if is_tap(name, pin))
            if taps < count:
                untapped.append(f"{macro} net {net}: {count} pins, {taps} parity inputs")
    return observed, constants, untapped


def main():
    parser = argparse.ArgumentParser(description="Hold cells ahead of the memories' test selection, "
                                                 "and the scan observation of the memories' pins")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()

    lines = [f"check memory_select: {options.label or options.netlist}"]
    problems = []
    for path in (options.netlist, options.liberty):
        if not path.is_file():
            problems.append(f"{path} is missing")
    if problems:
        return finish(options.report, lines, problems, Counter())

    outputs, sequential = read_liberty(options.liberty)
    drivers, inputs, cells = read_netlist(options.netlist, outputs)
    behind, combinational = behind_selection(drivers, inputs, cells, sequential)

    macros = [name for name, cell in cells.items() if cell.startswith(MACRO_PREFIX)]
    sequencer = [name for name in cells if name.startswith(SEQUENCER_PREFIX)]
    if len(macros) != 13:
        problems.append(f"{len(macros)} memories found, 13 expected")
    if not sequencer:
        problems.append("no BIST sequencer cells found")

    counts = Counter()
    pins = 0
    for macro in macros:
        kind = kind_of(cells[macro])
        seen = set()
        for pin, net in inputs[macro]:
            if not FUNCTIONAL_PIN.match(pin):
                continue
            pins += 1
            stack = [net]
            while stack:
                current = stack.pop()
                driver = drivers.get(current)
                if driver is None or driver[0] in seen:
                    continue
                name, cell = driver
                if not combinational(name):
                    continue
                seen.add(name)
                side = "behind" if behind(current) else "ahead"
                counts[(kind, side, classify(name, cell))] += 1
                if side == "ahead" and classify(name, cell) == "hold":
                    problems.append(f"{name} ({cell}) ahead of the selection on {macro} pin {pin}")
                stack.extend(source for _, source in inputs[name])
    if pins == 0:
        problems.append("no functional memory pins found")
    lines.append(f"memories {len(macros)}, functional pin bits {pins}, sequencer cells {len(sequencer)}")

    # Every pin that is not tied carries a parity input of its wrapper's
    # observation registers on its own net, behind every buffer.
    observed, constants, untapped = observation(macros, drivers, inputs, cells)
    lines.append(f"observed pin bits {observed}, tied pin bits {constants}, "
                 f"nets short of parity inputs {len(untapped)}")
    if observed == 0:
        problems.append("no observed memory pins found")
    problems += [f"{entry} (observation ahead of the pin)" for entry in untapped]
    return finish(options.report, lines, problems, counts)


def finish(report, lines, problems, counts):
    lines.append("cells in the functional pins' cones (memory, side of the selection, class)")
    for key in sorted(counts):
        lines.append(f"  {key[0]:7s} {key[1]:7s} {key[2]:7s} {counts[key]}")
    for problem in problems[:20]:
        lines.append(f"  {problem}")
    if len(problems) > 20:
        lines.append(f"  and {len(problems) - 20} more")
    ahead_holds = sum(count for key, count in counts.items() if key[1] == "ahead" and key[2] == "hold")
    verdict = "pass" if not problems else "fail"
    lines.append(f"check memory_select: {verdict}, {ahead_holds} hold cells ahead of the selection, "
                 f"{sum('observation ahead' in problem for problem in problems)} memory pin nets without "
                 f"their parity inputs")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
