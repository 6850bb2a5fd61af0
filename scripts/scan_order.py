#!/usr/bin/env python3
# =============================================================================
# scan_order.py   Scan chain order traced through a netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
OUTPUTS    = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER    = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER  = re.compile(r"sg13g2_inv_")
LOCKUP    = re.compile(r"sg13g2_dllrq_")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class ChainError(Exception):
    pass


def read_netlist(path):
    cells = {}
    pins = {}
    drivers = {}
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUTS:
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return cells, pins, drivers


# The scan flop or port that feeds a net through buffers, delay cells,
# inverters and lockup latches, with the number of inversions on the way.
def source_of(net, cells, pins, drivers):
    inversions = 0
    latches = 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"the scan path through {net} is a loop")
        seen.add(net)
        if net not in drivers:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return net, inversions % 2, latches
            raise ChainError(f"net {net} has no driver")
        name, pin = drivers[net]
        cell = cells[name]
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            return name, (inversions + (pin == "Q_N")) % 2, latches
        if BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = pins[name].get("A")
        elif LOCKUP.match(cell):
            latches += 1
            net = pins[name].get("D")
        else:
            raise ChainError(f"the scan path through {net} passes {cell} {name}")
        if net is None:
            raise ChainError(f"{cell} {name} on a scan path has no input")


def read_report(path, chain_count):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:2] != ["chain", "length"]:
        raise ChainError(f"{path}:1: expected a header starting 'chain length'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            rows[int(words[0])] = (int(words[1]), plain(words[4]), plain(words[5]))
        except (IndexError, ValueError):
            raise ChainError(f"{path}:{number}: unparsed line: {line}")
    if sorted(rows) != list(range(chain_count)):
        raise ChainError(f"{path} lists chains {sorted(rows)}, not 0 to {chain_count - 1}")
    return rows


# Chains as lists of (flop, inverted from scan_in, inverted to scan_out)
def trace_chains(cells, pins, drivers, chain_count, report=None):
    flops = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell))
    if not flops:
        raise ChainError("the netlist holds no scan flop")

    # Link every scan flop to the flop or port ahead of it
    following = {}
    for flop in flops:
        net = pins[flop].get("SCD")
        if net is None or net.startswith(("1'b", "{")):
            raise ChainError(f"scan flop {flop} has no scan data net")
        source, inverted, latches = source_of(net, cells, pins, drivers)
        if source in following:
            raise ChainError(f"{source} feeds the scan data of both {following[source][0]} and {flop}")
        following[source] = (flop, inverted, latches)

    chains = []
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if port not in following:
            raise ChainError(f"{port} feeds no scan flop")
        order = []
        parity = 0
        latches = 0
        source = port
        while source in following:
            flop, inverted, crossed = following[source]
            parity ^= inverted
            latches += crossed
            order.append((flop, parity))
            source = flop
            if len(order) > len(flops):
                raise ChainError(f"chain {chain} does not end")

        out_net = f"scan_out[{chain}]"
        last, inverted, crossed = source_of(out_net, cells, pins, drivers)
        if last != order[-1][0]:
            raise ChainError(f"{out_net} is driven from {last}, but chain {chain} ends on {order[-1][0]}")
        out_parity = parity ^ inverted
        latches += crossed

        if report:
            length, first, final = report[chain]
            if (len(order), order[0][0], order[-1][0]) != (length, first, final):
                raise ChainError(f"chain {chain} traced as {len(order)} flops from {order[0][0]} to {order[-1][0]}, "
                                 f"the stitching report has {length} from {first} to {final}")
        chains.append([(flop, parity, parity ^ out_parity) for flop, parity in order])
        print(f"chain {chain}: {len(order)} flops, {latches} lockup latches, "
              f"{sum(parity for _, parity in order)} inverted from scan_in")

    placed = sum(len(chain) for chain in chains)
    if placed != len(flops):
        raise ChainError(f"{len(flops)} scan flops in the netlist, {placed} of them in chains")
    return chains


def write_order(chains, path):
    rows = ["chain\tposition\tload_inverted\tunload_inverted\tinstance"]
    for index, chain in enumerate(chains):
        for position, (flop, load_inverted, unload_inverted) in enumerate(chain):
            rows.append(f"{index}\t{position}\t{load_inverted}\t{unload_inverted}\t{flop}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, help="stitching report to agree with")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()
    if not options.netlist.is_file():
        sys.exit(f"scan order: netlist {options.netlist} is missing")
    if options.report and not options.report.is_file():
        sys.exit(f"scan order: stitching report {options.report} is missing")
    try:
        cells, pins, drivers = read_netlist(options.netlist)
        report = read_report(options.report, options.chains) if options.report else None
        chains = trace_chains(cells, pins, drivers, options.chains, report)
    except ChainError as error:
        sys.exit(f"scan order: {error}")
    write_order(chains, options.output)
    print(f"{options.output}: {sum(map(len, chains))} scan flops in {options.chains} chains")


if __name__ == "__main__":
    main()
